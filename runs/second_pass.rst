Second pass to GDS
==================

The RTL and flow of commit aabe9bc (the allocator's per-entry compare and return read port,
rebuffer chains removed, the Metal5 strap offset corrected, the segment-buffer SRAMs 1.8 um
apart) through every stage, from a clean build folder::

   make -f flow/flow.mk -f flow/backend.mk gds views

The tree, routing and router ran at 8 threads on a shared machine. The tree took 39 minutes,
global routing 25 and detailed routing 83, with one round of antenna repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS (ns)
     - Other
   * - detailed placement (ideal clocks)
     - 82,980
     - -0.498
     - -17.6
     - -0.208 (fast, before hold repair)
     - utilization 0.574
   * - clock tree
     - 85,902
     - -0.358
     - -21.8
     - 0.026 (slow), 0.039 (fast)
     - ``clk`` skew 0.412 ns at the slow corner
   * - global routing
     - 86,145
     - -0.782
     - -124.0
     - -0.128 (slow), -0.044 (fast), one endpoint
     - no overflow (37.3% of resources used), no antenna violation
   * - detailed routing
     - 86,176
     - not timed by the flow
     -
     -
     - 0 router violations, 0 antenna violations after one round
   * - finished
     - 86,176
     -
     -
     -
     - utilization 0.600 without fill

Against the first full pass (``first_full_pass.rst``), setup after the tree went from -2.045 to
-0.358 ns and after global routing from -2.459 to -0.782 ns.

The one hold miss at global routing is an SRAM data input: ``repair_design`` put a repeater on
the net after the hold repair, which made the path faster::

   stage3.deshuffle.data[5]_reg/Q                     1.22
   wire17794/X (sg13g2_buf_4)                         1.30
   tile_buffer[1].sram.macro/A_DIN[5]                 1.30   hold -0.04 (fast)

From 5e565e1 global routing repairs hold once more after that repair. This pass does not have
it, nor the synthesis change of a7c1bac or the second repair round of cb16623.

Clock report (``make clock-report``, slow and fast corners in ``func``)::

   clk flops 12465 insertion_mean_ns 3.005 skew_ns 0.412       (slow)
   axi_clk_offset_ns 0.073 (slow), -0.186 (fast)
   sram_lead_mean_ns 0.567 (slow), 0.259 (fast)

Sign-off
--------

No whole run was made. Two runs of ``signoff run signoff/dvdec.toml --only`` at aabe9bc, on
the database above, ran side by side: one with every check that reads the layout or the final
netlist except ``drc``, and one with ``drc`` alone. Lock, bench, coverage and mutants were run
on the newer RTL instead (``runs/allocator_loop.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - First full pass (0c0b2db)
   * - slack
     - setup -1.841 ns at slow/func, 962 of 25,809 endpoints, TNS -306 ns; hold -0.196 ns
       (slow), -0.091 ns (fast) on 3 endpoints at SRAM data inputs
     - setup -2.655 ns, 2,829 endpoints, TNS -2,141 ns; hold met
   * - electrical
     - 26 slew and 8 capacitance pins over at the slow corner
     - 29 slew, 3 capacitance
   * - clocks
     - one clock pin, ``stage3.deshuffle.mask_high_reg/CLK``, 162.6 ps at the typical corner
       against 150 ps
     - one pin, 154 ps
   * - design, size, placement, structure, grid, antenna, macros, crossings, equiv, parasitics,
       corners, gatesim, exceptions, constrained, sdc, power, ir, routing
     - pass
     - pass (structure and crossings after a configuration fix)
   * - rtl
     - failed as before (5 outputs, 1,115 next states, 120 SRAM inputs), since this netlist
       predates the synthesis change of a7c1bac
     - failed
   * - lvs
     - pass
     - pass
   * - drc
     - not finished when this record was written (the deck ran past the time left for the run)
     - 2,530 M5.b

The worst setup path now runs from the allocator's need register through the table's
per-entry compare to the grant registers. Its routed nets are much longer than placement
estimated, and one-fold gates drive them::

   stage2.alloc_need[3]_reg/Q                               3.385
   stage2.block_table/_07141_/Y (nor3_1, 96 fF)    1.565    6.832
   stage2.block_table/_07954_/Y (nor3_1, 77 fF)    1.325    9.417
   stage2.block_table/_07999_/Y (nand3_1, 58 fF)   1.319   10.736
   stage2.allocator.grant_left[1]_reg/D                    10.746   slack -1.841

The flow repairs setup after the tree but not after global routing, and the ECO on the routed
database does not yet run through, so these weak drivers reach sign-off. The capacitance misses
are the ``fs_data`` output registers on their nets to the south pins (354 fF against 300 fF).

The rtl check was also run alone at cb16623 (``signoff run signoff/dvdec.toml --only rtl``),
with the placed database of that commit standing in for the final one: every output, register
next state, clock and reset and macro input matched the RTL (six of six items), and its only
failure was the request to remove the pending row, which is removed. It has not been run on a
routed database of that flow.
