Mapping, repair and legalization
================================

The design at commit 6a67750 (RTL of 3d48a44), from a clean build folder::

   make -f flow/flow.mk -f flow/backend.mk dplace

The run at 2f9d4ee (``placement_repair.rst``) left setup 2.09 ns short after detailed
placement. Reading its worst paths showed four causes, none of them in the logic depth that the
RTL had been re-pipelined for:

- ABC's ``dch``/``map`` script mapped adders as ripple chains and gave 82,000 cells without
  buffers. The inverse DCT's product and butterfly stages were 3.8 ns short at zero wire load.
- ``repair_design`` built every fanout tree from buf_1 and buf_2 cells, at 0.3 to 1.1 ns a
  level at the slow corner, and ``repair_timing`` upsized few of them. A path from the
  scheduler's phase register into the block-state table went through 14 such buffers.
- A few registers in stage 2 (each lane's tag-queue pop, the scheduler's phase decode, the
  table's read and write selects) fanned out to hundreds of loads.
- Inside the table's exclusive fence the detailed placer refilled the whole region after any
  change. Resizing 997 buffers moved 4,830 table cells by more than 20 um (up to 189 um) and
  cost 1.1 ns. With the fence lifted, the same legalization moved 3 cells that far and cost
  0.1 ns.

Changes
-------

- Synthesis maps with ABC's ``&nf`` and no ABC buffering (``flow/abc_delay.script``).
- Repair keeps buf_1 out of the trees and takes every buffer on a failing path to buf_8
  (``flow/repair.tcl``).
- Legalization lifts the fence, legalizes, and sets the fence again row by row around the
  cells inside it (``legalize`` in ``flow/backend.tcl``). Detailed placement repairs setup
  once more on the legal positions.
- Stage 2 replicates the high-fanout registers and registers the table's selects one-hot
  (3d48a44). Cycle behaviour is unchanged: the bench gives 577 cycles a segment and a spill
  hop gap of 1, and lock, design, bench, coverage and mutants pass.

What the tools said
-------------------

Synthesis::

   cells 65272, buffers 28, flops 12521, clock_gates 129, cell_area_um2 1203934

Repair, slow corner, placement parasitics, ideal clocks::

   Repair: before setup repair: wns -5.146 ns, tns -3508.9 ns, 79449 cells
   Repair: after setup repair: wns -1.184 ns, tns -1052.7 ns, 79966 cells
   Repair: after resizing 1293 buffers: wns -1.789 ns, tns -674.6 ns, 79966 cells

Detailed placement::

   cells 79968, cells_without_buffers 66198, utilization 0.567
   wns_slow_ns -1.886, tns_slow_ns -783.446
   hold_wns_fast_ns -0.212   (ideal clocks, before any hold repair)

Worst endpoints, one line per register group::

   stage2.block_table/spare_q           -1.886   (210 endpoints)
   stage2.allocator.grant_length        -1.876
   stage2.allocator.active              -1.808
   stage2.g_lane.lane/merge_pending     -1.781
   stage2.g_lane.lane/wb_cursor_value   -1.717
   stage2.g_lane.lane/k                 -1.093
   stage3.idct.transform.product        -0.744

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - WNS (ns)
     - TNS (ns)
   * - 2f9d4ee, dch/map, buf_1 trees
     - 97,468
     - -2.09
     - -2,004
   * - &nf with ABC buffers, buf_1 kept out, RTL of 2f9d4ee (experiment)
     - 78,230
     - -2.00
     - -2,027
   * - same, failing buffers to buf_8, fence lifted, RTL of 2f9d4ee (experiment)
     - 78,236
     - -1.78
     - -845
   * - 6a67750, all of the above and the stage-2 RTL
     - 79,968
     - -1.89
     - -783

The two experiments ran on copies of the placed database and are not reproduced by a make
target. Resizing buffers lowers the total negative slack by more than half but makes the worst
path a little worse, since a buf_8 loads its driver more than a buf_2.

What is left
------------

The worst paths are the spill allocator's loop through the table (the donor pick over the 30
entries' spare flags, the spare-count subtraction and the write back), about 1.9 ns short. The
table's entries are spread over its 620 um fence, and the donor pick's inputs cross it on
repeater chains (eleven buf_8 on one path). A few lane registers are 1.0 to 1.8 ns short. The
inverse DCT is within 0.75 ns. The bar of the trial netlist, placed setup within 0.35 ns, is
not met.
