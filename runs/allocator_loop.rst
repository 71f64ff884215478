Allocator loop and repair chains
================================

Placement at the flow of 6a67750 (RTL of 3d48a44) left setup 1.89 ns short at the slow corner
(``mapping_and_repair.rst``). Reading its worst paths and the repaired netlist showed two causes.

The spill allocator's hop loop held the donor search, the table's 30-entry read mux, a 7-bit
compare and subtract and the table's write mux in series::

   stage2.block_table/has_spare[13]_reg/Q      0.46
   ... donor search, macroblock then block     2.77
   stage2.block_table/_3815_/X (or3_2)         4.29   read mux
   _45875_/X (a21o_2)                          6.58   compare and subtract
   stage2.block_table/spare_q[81]_reg/D        8.31   slack -1.89

``repair_timing`` had also left 26 chains of rebuffers in series, up to 48 long, each inside a
few tens of microns. On one lane path 50 buf_8 in a row took 5 ns of an 8.2 ns arrival. Removing
every chain member but the first, on a copy of the placed database, changed WNS from -1.886 to
-1.870 ns and TNS from -783 to -735 ns. A sizing repair and legalization after that gave -1.908
and -451 ns.

Changes
-------

- RTL (e18422d): each table entry compares its own spare-bit count with the request's need
  while the allocator searches, and the donor writes the count that it worked out. The loop is
  the search, a one-hot select and the write strobe.
- RTL (aabe9bc): a return reads the count that it adds to through its own one-hot select. On
  the shared port, the donor search stood ahead of the return's adder in every timing path,
  though a hop and a return never meet in one cycle.
- Flow: rebuffer chains of three or more are removed after each setup repair (repair, detailed
  placement, clock tree), and detailed placement takes buf_2 and buf_4 on failing paths to
  buf_8 as repair does. From cb16623 detailed placement repairs twice.
- Floorplan (cfcbbb3): the die stays at the frozen 2,419.20 by 1,512.00 um. The first netlist
  with the new compare would have grown it to 2,437.44 by 1,523.34 um.

The bench gives 577 cycles a segment and a hop gap of 1 on each RTL, and the unit benches, lock,
design, bench, coverage and mutants pass.

Runs
----

Each run is ``make -f flow/flow.mk dplace`` in a build folder of its own, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - 6a67750
     - 65,272
     - 79,968
     - -1.886
     - -783
     - allocator loop
   * - cfcbbb3, per-entry compare, chains removed
     - 67,634
     - 82,556
     - -0.837
     - -191
     - donor search into the return's adder
   * - aabe9bc, return read port, buffers resized after the last repair
     - 67,723
     - 82,980
     - -0.498
     - -17.6
     - lane codeword loop
   * - a7c1bac, no buf_2 in repair's trees (reverted)
     - 67,719
     - not placed
     - -13.2 before setup repair
     - -52,801 before setup repair
     - repair_design grew the area by 12.2% instead of 7.1%
   * - aabe9bc database, second repair round (copy)
     - 67,723
     - 83,059
     - -0.442
     - -15.3
     - lane codeword loop
   * - cb16623, writer state kept in synthesis, two repair rounds
     - 67,719
     - 83,170
     - -0.215
     - -3.1
     - lane codeword loop

The run at cb16623 meets the trial netlist's bar of -0.35 ns at the slow corner in ``func``,
with scan flops, clock gates, 5% derates and 0.21 ns of uncertainty, on placement parasitics and
ideal clocks. Its first repair round gave -0.269 ns and the second -0.232 ns before the last
legalization. The netlist of cb16623 differs from that of aabe9bc only in the segment writer's
state encoding, which synthesis now keeps so that sign-off's comparison with the RTL finds the
writer's two state flops (with the one-hot encoding it failed on 5 outputs, 1,260 register next
states and 120 SRAM inputs). Part of the 0.28 ns between the two runs is therefore placement's
response to a different netlist rather than the second round, which gained 0.056 ns on the
database of aabe9bc.

The detailed placement report::

   cells 83170, buffers 14526, utilization 0.574
   wns_slow_ns -0.215, tns_slow_ns -3.132
   hold_wns_fast_ns -0.208   (ideal clocks, before any hold repair)

What is left
------------

The worst paths are each lane's codeword loop: the window's top bits, the code-length decode,
the fit and position compares, the fire decision and the select of the 64-bit window. On the
database of aabe9bc the fire decision drove 87 loads through a buffer tree up to eight deep,
about 1 ns. Removing such trees and letting ``repair_timing`` rebuild them, on a copy, made the
path worse (-0.82 ns), and ``repair_design`` on the bare nets removed 3,000 buffers elsewhere,
so neither is in the flow.

