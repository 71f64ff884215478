Runs
====

Each row is a run that decided something. WNS and TNS are setup figures at the slow corner in
``func`` mode. Placement figures use placement parasitics and ideal clocks. A record of each
run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - first, four lanes
     - detailed placement
     - -15.24
     - -25,497
     - not run
     - not run
     - not run
     - 104,660
     - 1,553,451
     - first_placement.rst
   * - second, three lanes
     - detailed placement
     - -13.08
     - -19,174
     - not run
     - not run
     - not run
     - 96,694
     - 1,438,124
     - first_placement.rst
   * - re-pipelined RTL, timing repair (2f9d4ee)
     - detailed placement
     - -2.09
     - -2,004
     - -0.22 (ideal clocks)
     - not run
     - not run
     - 97,468
     - 1,539,190
     - placement_repair.rst
   * - first clock tree and routing (earlier netlist)
     - detailed routing, not written
     - -5.59 (global route)
     - not kept
     - -0.21 (fast, global route)
     - 0
     - 0 router violations
     - 100,120
     - 1,523,472
     - first_route.rst
   * - &nf mapping, buffer resizing, fence lifted, stage-2 fanout RTL (6a67750)
     - detailed placement
     - -1.89
     - -783
     - -0.21 (ideal clocks)
     - not run
     - not run
     - 79,968
     - 1,553,591
     - mapping_and_repair.rst
   * - first full pass, frozen RTL (flow 6a67750, sign-off 0c0b2db)
     - GDS, whole sign-off run
     - -2.66 (sign-off, extracted)
     - -2,141
     - met (fast, extracted)
     - 0
     - 0 router violations
     - 83,253
     - 1,645,485
     - first_full_pass.rst
   * - per-entry table compare, rebuffer chains removed (cfcbbb3)
     - detailed placement
     - -0.84
     - -191
     - -0.20 (ideal clocks)
     - not run
     - not run
     - 82,556
     - 1,576,859
     - allocator_loop.rst
   * - return read port, buffers resized after the last repair (aabe9bc)
     - detailed placement
     - -0.50
     - -17.6
     - -0.21 (ideal clocks)
     - not run
     - not run
     - 82,980
     - 1,579,123
     - allocator_loop.rst
   * - writer state kept, two repair rounds (cb16623)
     - detailed placement
     - -0.22
     - -3.1
     - -0.21 (ideal clocks)
     - not run
     - not run
     - 83,170
     - 1,578,288
     - allocator_loop.rst
   * - second pass to GDS (aabe9bc)
     - GDS, sign-off checks with ``--only``
     - -1.84 (sign-off, extracted)
     - -306
     - -0.20 (slow, extracted, 3 endpoints)
     - 0
     - 0 router violations; drc not finished
     - 86,176
     - 1,670,823
     - second_pass.rst
   * - routed-database ECO on the second pass (9ddb82c)
     - routed ECO database
     - -1.27 (ECO's extraction)
     - -117
     - 0.05 (fast, extracted)
     - not run
     - 0 router violations
     - 86,307
     - 1,680,430
     - routed_eco.rst
   * - clock tree with leaf buffers, gate stages and a matched ``axi_clk`` copy (5bfd90c)
     - clock tree
     - -0.33
     - -8.9
     - +0.04 (fast)
     - not run
     - not run
     - 86,156
     - 1,669,241
     - clock_tree.rst
   * - third pass to GDS with the ECO (35f81fb), ``make signoff``
     - GDS, whole sign-off run
     - -1.28 (sign-off, extracted)
     - -58.5
     - +0.049 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers
     - 88,106
     - 1,712,244
     - third_pass.rst
   * - global routing of the 35f81fb tree with Metal2 55% and Metal3 35% kept back
     - global routing, no repair
     - -3.29 (-3.98 with the flow's reserve)
     - -714
     - not run
     - 0
     - not run
     - 86,727
     - not kept
     - third_pass.rst
   * - ``axi_clk`` copy for each AXI group (2e141b4)
     - clock tree
     - -0.55
     - -22.8
     - +0.035 (fast)
     - not run
     - not run
     - 86,679
     - not kept
     - clock_tree.rst
   * - port strip 150 um instead of 100 um (dbbd85b)
     - global routing
     - -0.99 (global route)
     - -241
     - +0.032 (fast, global route)
     - 0
     - not run
     - 87,321
     - not kept
     - third_pass.rst
   * - slew and load mending in the routed ECO, on the 35f81fb routed database (666c4f6)
     - routed ECO database
     - -1.16 (ECO's extraction)
     - -53.2
     - +0.050 (fast, extracted)
     - not run
     - 0 router violations
     - 88,112
     - 1,712,226
     - eco_slew.rst
   * - fourth pass to GDS with the ECO (b7e0dc8), ``make signoff``, release 1.0
     - GDS, whole sign-off run
     - -0.98 (sign-off, extracted)
     - -71.8
     - +0.052 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers
     - 88,055
     - 1,715,642
     - fourth_pass.rst
   * - fifth pass, lane write-back from held registers (1f690cc), ``make signoff``
     - GDS, sign-off run not seen to end
     - -0.99 (sign-off, extracted)
     - -32.3
     - +0.045 (fast, tree stage)
     - 0
     - 0 router violations, DRC not seen
     - 87,731
     - not read
     - fifth_pass.rst
   * - sixth pass, repeat of the held write-back (cb3c32e), ``make signoff``
     - sign-off, every item
     - -1.06 (sign-off, extracted)
     - -31.4
     - +0.051 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers
     - 87,702
     - 1,708,698
     - sixth_pass.rst
   * - allocator fenced with the table (trial on cb3c32e, not kept)
     - placement repair
     - -1.23
     - -107.8
     - -0.210 (fast, ideal clocks)
     - not run
     - not run
     - 83,223
     - 1,591,387
     - sixth_pass.rst
   * - logic restructured for delay in synthesis (5359828, reverted)
     - detailed placement, first round
     - -2.53
     - -285.7
     - -0.217 (fast, ideal clocks, repair)
     - not run
     - not run
     - 76,697 synthesized
     - not read
     - sixth_pass.rst
   * - seventh pass, clock wires fitted and slow drivers mended (ae41950, bc02b05), ``make signoff``
     - sign-off, every item, release 1.1
     - -0.53 (sign-off, extracted)
     - -13.3
     - +0.051 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers
     - 87,685
     - 1,707,245
     - seventh_pass.rst
   * - eighth pass, release 1.2 RTL, ECO in rounds (87c1781, a490947, 818d05b), ``make gds`` and
       the items of ``make signoff``
     - sign-off, every item (sign-off run at 818d05b), release 1.2
     - -0.28 (sign-off, extracted)
     - -3.1
     - +0.050 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers
     - 88,591
     - 1,715,581
     - eighth_pass.rst
   * - ninth pass, the reset crossing mends (ab3e07f), ``make gds`` and the items of ``make
       signoff``
     - sign-off, every item, release 1.3
     - -0.32 (sign-off, extracted)
     - -2.5
     - +0.050 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers
     - 88,608
     - 1,720,703
     - ninth_pass.rst
   * - tenth pass, the AXI write decided after its capture (e5472f4) and slow drivers mended
       at placement (4a5adcc), ``make gds`` and the items of ``make signoff``
     - sign-off, every item, release 1.4
     - -0.73 (sign-off, extracted)
     - -38.4
     - +0.051 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers
     - 88,512
     - 1,726,897
     - tenth_pass.rst
   * - eleventh pass, antenna diodes at the SRAM pins (899a923), ``make gds`` and the items of
       ``make signoff``
     - sign-off, every item
     - -0.46 (sign-off, extracted)
     - -12.3
     - +0.049 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers, 4 gates over the strict antenna ratio
     - 88,948
     - 1,723,499
     - eleventh_pass.rst
   * - twelfth pass, timing-driven placement, a tree for the port strip and SRAM pin diodes on
       free sites (7f18822), ``make gds`` and the items of ``make signoff``
     - sign-off, every item
     - +0.04 (sign-off, extracted)
     - 0
     - +0.048 (fast, extracted)
     - 0
     - 0 router violations, 0 DRC markers, 0 gates over the strict antenna ratio; SIGNOFF PASS
     - 89,540
     - 1,686,911
     - twelfth_pass.rst
   * - slew and load mending in the routed ECO, on the b7e0dc8 routed database (392ebe9)
     - routed ECO database
     - -0.98 (ECO's extraction)
     - -71.7
     - +0.052 (fast, extracted)
     - not run
     - 0 router violations
     - 88,058
     - not kept
     - eco_slew.rst
   * - second ECO round on the ECO's own database of b7e0dc8 (392ebe9)
     - stopped in setup buffering (RSZ-0074)
     - -0.79 (estimate, before it stopped)
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - not kept
     - fourth_pass.rst
   * - late leaf drivers moved onto their leaves, on the b7e0dc8 placement (a1c729c, not kept)
     - global routing
     - -1.00 (global route)
     - -173.1
     - +0.031 (fast, global route)
     - 0
     - not run
     - 86,550 at the tree
     - not kept
     - clock_tree.rst
