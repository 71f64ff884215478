First full pass to GDS
======================

The frozen RTL (3d48a44) through every stage at the flow of commit 6a67750, then the whole
sign-off run and the project's own checks on the finished database::

   make -f flow/flow.mk -f flow/backend.mk gds views
   signoff run signoff/dvdec.toml --record
   make clock-report reset-check scan-shift-final floorplan-check-final

The router and the tree and routing stages ran at 8 threads. Detailed routing took 87 minutes
including two rounds of antenna repair, the tree 15 and global routing 22.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Other
   * - detailed placement (ideal clocks)
     - 79,968
     - -1.886
     - -783
     - -0.212
     - utilization 0.567
   * - clock tree
     - 82,988
     - -2.045
     - -1,018
     - 0.042
     - ``clk`` skew 0.437 ns at the slow corner
   * - global routing
     - 83,214
     - -2.459
     - -1,124
     - 0.032
     - no overflow (35.7% of resources used), no antenna violation
   * - detailed routing
     - 83,253
     - not timed by the flow
     -
     -
     - 0 router violations, 0 antenna violations after two rounds
   * - sign-off, extracted
     - 83,253
     - -2.655
     - -2,141
     - met
     - utilization 0.593 without fill

Sign-off
--------

``signoff run signoff/dvdec.toml --record`` at commit 0c0b2db, on the database above:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure or reason
   * - lock, design, size, placement, bench, coverage, mutants, gatesim
     - pass
     - 577 cycles a segment, hop gap 1, lines 99.5%, branches 98.7%, mutants 26/30 and 16/20,
       the bench on both netlists
   * - grid, antenna, macros, parasitics, routing, corners, equiv
     - pass
     - no open or short, no antenna violation, final netlist equal to the synthesized one
   * - sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - static drop 0.07% on VDD and 0.06% on VSS with ideal supplies at the TopMetal1 pins
   * - lvs
     - pass
     - 11 of 11 items, SRAMs as black boxes
   * - slack
     - fail
     - setup -2.655 ns at the slow corner in ``func``
   * - electrical
     - fail
     - 29 slew and 3 capacitance misses at the slow corner
   * - clocks
     - fail
     - one clock pin at 154 ps of slew against 150 ps, typical corner
   * - rtl
     - fail
     - 5 outputs, 1,260 register next states and 120 SRAM inputs unmatched
   * - structure, crossings
     - fail
     - configuration: unlisted constant outputs and unread inputs, a reset entry that matched
       nothing; both pass with the entries added at f9be0fd
       (``signoff run signoff/dvdec.toml --only structure,crossings``)
   * - drc
     - fail
     - 2,530 M5.b; density not checked; 83 minutes
   * - frozen, rebuilt
     - not applicable
     - nothing frozen, no rebuilt view listed

Setup fails only at the slow corner in ``func`` mode (2,829 of 25,808 endpoints). Hold,
recovery and removal pass at every corner in both modes, and setup passes at the typical
corner. The worst path runs from the inverse DCT's row flag to the deshuffler's pixel register
through a buf_2 tree on 280 to 300 fF and an a21oi_1 on 238 fF at 3.0 ns of slew: routed
nets that the global-route estimate did not show as long. The same nets make the slew and
capacitance misses of ``electrical``. One clock pin (``stage3.deshuffle.tb_addr[1]_reg``) has
a slew of 154 ps at the typical corner against 150 ps.

The DRC check counts 2,530 M5.b markers (Metal5 closer than 0.21 um), at the Metal5 straps
where the macro grid over the north SRAMs meets the core grid, about 0.18 um apart. The straps
must end clear of each other. The deck's raw output also holds 130 NW.b1 markers (1.8 um of
PWell wanted between NWell regions of different nets) and 1,298 M2.b markers along the two
segment-buffer SRAMs, which stand back to back at the west edge. The check leaves those to the
SRAMs, which it treats as black boxes, but a gap between the stacked SRAMs would remove them.

The run ends ``SIGNOFF FAIL dvdec (not signed off): 22 passed; failed: rtl, structure,
crossings, drc, slack, clocks, electrical``, with 140.7 mW of power on the workload at 7.0 ns
and the smallest hold slack 3.7 ps. Its figures are in ``runs/signoff.csv``.

``structure`` fails on 14 constant outputs and 28 unread inputs (AXI address bits 1:0 and the
protection inputs among them, and unused read-data bits) that are constant or unread by design
and were not yet listed under ``[[allow]]``. ``crossings`` fails because its second reset entry
(the clear synchronizers) finds no crossing that the first has not taken. Both are faults of
the configuration, not of the netlist. ``rtl`` fails: the comparison with the RTL leaves 5
read-data outputs, 1,260 register next states and 120 SRAM inputs unmatched, while the bench
passes on the synthesized and the final netlists (``gatesim``) and the final netlist equals the
synthesized one (``equiv``). The cause is not yet known; synthesis re-encoding state machines
and removing constant registers (179 RTL registers have no partner) are the first suspects.

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-final`` (all eight chains of ``final.odb``)
     - pass: chains of 1,565 and 1,566 flops, all 12,521 flops in chains, 10 of 10 items
   * - ``make floorplan-check-final``
     - pass: utilization 0.593 without fill, pins, macros, fence and routing layers
   * - ``make reset-check`` (four-state Icarus on the RTL)
     - pass: 213 samples, no unknown control output; the bad copy fails with 201
   * - ``make clock-report``, slow corner, ``func``
     - fail: ``clk`` skew 0.437 ns over 0.300, ``axi_clk`` mean 0.106 ns off over 0.100,
       SRAM lead 0.546 ns
   * - ``make clock-report``, fast corner, ``func`` and ``shift``
     - fail: ``clk`` skew 0.199 ns within 0.200, ``axi_clk`` mean 0.173 ns early over 0.080
   * - ``make views``
     - pass: nine views, LEF size equal to the die, both models carry the clocks and resets

The ``axi_clk`` tree is brought to the ``clk`` tree's mean by a chain of sixteen buffers at
the slow corner. A buffer chain scales differently across corners from a wire-heavy tree, so
the chain that matches at the slow corner is 0.17 ns early at the fast one.

ECO
---

``flow/eco.tcl`` extracts the routed wires, repairs slew, load and setup by sizing, and routes
the touched nets again. Its first run found setup at -2.118 ns on its own extraction, touched
4,621 nets, and then stopped in detailed routing on wires that the router could not read
(``DRT-1010 Unsupported non-orthogonal wire``, 35 nets). It is a make target of its own, not yet
in the chain to ``finish``, and the sign-off figures above are from the database without it.
