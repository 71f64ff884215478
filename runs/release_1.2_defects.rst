Release 1.2 defects: lane, read-out, register block, rate and views
====================================================================

A port-level reading of release 1.1 (bf5ae01) found six RTL defects and one in the hand-off
views. Each was mended at its cause, and each RTL defect has a run that fails on bf5ae01 and
passes on the mended RTL. The figures below come from ``tb/run.sh`` (``make bench``),
``make unit`` and ``make reset-cone-check`` at the commits named, on this machine.

Defects and their runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Defect
     - Cause and mend
     - Run
     - bf5ae01, mended
   * - Pass 3 past 1,024 spare bits decodes from the wrong bits
     - The lane's 10-bit stream positions wrap at 1,024, while a fragment's base is a 12-bit
       buffer address taken against the wrapped end. The read address now subtracts 1,024
       while the fetch position lies above the fragment's end (0c6672d).
     - ``pass3_long`` (16 segments, pass 3 of 1,150 to 2,048 bits), unit runs
       ``stage2_wrap_three`` and ``stage2_wrap_six``
     - 15 of 16 segments differ (first at ``fs_`` word 224), CODEWORD_ERRORS 9 for 0. Exact.
   * - A donor's event cursor is lost when a job ends with no region under the head
     - The cursor write took the tail. It now takes the last donor in which the lane started
       a codeword, else the tail (a6f36b9).
     - ``lane_cursor`` (``LANES`` = 6), unit segment ``donor_cursor``
     - ``fs_`` words 80 to 87 differ (block 10 without its k = 49 coefficient). Exact.
   * - SEGMENTS, INT_STATUS.done and STATUS.busy do not follow ``fs_``
     - ``seg_done`` pulsed when the last word entered the output buffer. A last-word flag now
       travels with the word, and busy covers the writer's reception and the buffer (00ad9f6).
     - ``done_hold``
     - 5 errors (done, SEGMENTS and ``irq`` early, busy low). Passes.
   * - AXI ready outputs still high after the registers entered an ``rst_n`` reset
     - The ready was gated by the clear synchronizer, which rises at the same edge as the
       registers' clear. The registers now take their reset two ``clk`` cycles after the AXI
       side stops accepting (d05e13e).
     - ``reset_handshake`` (28 phases of ``rst_n`` for a read and for a write)
     - 14 of 28 trials taken at or after the reset, each kind. Passes, reset at ``clk`` edge 5.
   * - ``axi_rst_n`` can tear a register write
     - The write strobes took ``write_ready``, which ``axi_rst_n`` clears asynchronously. They
       now take a copy of it cleared through D (eec851c).
     - ``make reset-cone-check`` and ``tests/cases/reset_cone_bad.sh``
     - Fails on ``regs.axi.write_enable``. Passes.
   * - The sustained rate misses 1,024 cycles a segment at ``LANES`` = 3
     - A lane decoding short codes asked for 3 to 6 bits at a time, each fragment held one of
       its four tags, and the lane then waited for bits. It now tops its granted bits up to 48
       (87c1781).
     - ``pass3_rate`` (32 segments, pass 3 of 966 to 984 bits in 3-bit codes)
     - 1,035 cycles a segment (RTL of 635a5d6, corrected measurement). 923.
   * - Hand-off SPEF and Liberty not extracted as the flow and the sign-off
     - ``flow/views_corner.tcl`` extracted with its own via values and no corner scaling. The
       views now copy the extract stage's SPEF of each corner, and the check compares them
       with it (bc158ec).
     - ``make views`` and ``tests/cases/views_bad.sh``
     - Views of the eighth pass: each SPEF view is the extraction (``*C_UNIT`` 1.12 and 0.88 PF),
       and the models meet the routed STA on it within 0.017 ns (slow) and 0.006 ns (fast).

The bench's rate figure was measured from the first ``fs_`` word of segment 9 to the last word
of the last segment, which counts one segment's output time against one period and reads low
by (period - output time) / (segments - 8). On the content of ``pass3_rate`` it read 1,002 while
the steady period was 1,036. It now spans the last words of segment 8 and of the last segment,
and on the RTL of 635a5d6 the workload's figure moved from 577 to 583 cycles.

Rate attempts
-------------

Steady periods are from a stage-2 probe on the top-level bench over segments 9 to 40, at
``LANES`` = 3 (not committed). The first three attempts were made in turn on bf5ae01 with the
lane fixes not yet in. The last row is the change taken, on the RTL with the lane fixes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Content of ``pass3_rate``
     - Spare bits only in pass 3
     - ``workload``
   * - None (bf5ae01)
     - 1,036.5
     - 1,051
     - 577
   * - 1. Pass 3 started early on the leading macroblocks, no pass-2 job for a macroblock
       without spare bits
     - 890.1
     - not measured
     - 577
   * - 2. As 1, with a running early job widened as macroblocks finish pass 2
     - 873.9
     - not measured
     - 577
   * - 3. As 2, with requests topped up to 48 bits
     - 750.4
     - not measured
     - 576
   * - Requests topped up to 48 bits alone (87c1781)
     - 922.4
     - 907
     - 581 (bench, corrected measurement)

Attempts 1 and 2 add scheduler terms, a second load of the lane's scope and a new scope input
to the allocator, on the paths from the lanes to the allocator that miss setup, and they add job
ends inside pass 3, where the donor-cursor defect lived. The constant alone meets the rate with
about 100 cycles to spare, so only it was taken.

What was not run
----------------

- A random run at ``LANES`` = 6 large enough to show the donor-cursor defect (about one segment
  in 6,000) was not made. ``lanes_random`` runs 96 segments and shows only that random spill
  content decodes exactly.
- With requests topped up to 48 bits, the ``donor_cursor`` segment of the defect report no
  longer reaches a cursor write with no region under the head, so ``lane_cursor`` passes on a
  copy of the RTL with the donor mend reverted and now checks only the decode. A segment found
  by a random search aimed at that shape (``lane_cursor_busy`` at the top level,
  ``donor_cursor_busy`` in the unit bench, from ``model/gen_cases.py``) reaches it at
  ``LANES`` = 6 while the other lanes' pass-2 jobs hold the allocator. On the reverted copy it
  gives 8 of 240 words wrong, and on the RTL it passes. No such segment was found at
  ``LANES`` = 3 in about 44,000 tried, since the round robin serves a lane again after at most
  one other request.
- ``make reset-cone-check`` judges the RTL, not the netlist, and only the ``axi_clk`` flops
  that feed ``clk``. Run the other way (``--crossing clk:rst_n:axi_clk``), it finds 27 terms:
  the register file's event and status inputs come from core flops that ``rst_n`` clears
  asynchronously, so a read whose data is taken at the second ``clk`` edge after ``rst_n``
  falls can return a value caught as it clears. The design review's row S1 leaves this open.
