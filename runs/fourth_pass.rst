Fourth pass to GDS
==================

The fourth pass takes two fixes of the third pass's misses to GDS and through the whole
sign-off: the tile buffers raised over a 150 um port strip (3275b81), which took global routing
from -1.911 to -0.985 ns in ``runs/third_pass.rst``, and an ``axi_clk`` copy for each group of
AXI registers (2e141b4, ``runs/clock_tree.rst``). It is the release 1.0 pass
(``runs/release_1.0.rst``).

The whole pass ran ``make signoff STAGE_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8`` on a clean
clone of b7e0dc8 with an empty build folder, from 20:01 to 23:20, 3 hours 19 minutes in all. ``make release
SIGNOFF_JOBS=6`` ran beside its sign-off item in the same clone once the GDS was written.

Stages
------

Up to the tree the stages matched the third pass's global-routing trial of the taller strip to
the last digit, since they had not changed and the thread counts were the same. Each row is
the stage's own report at the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, slow / fast (ns)
     - Utilization
     - Cells
     - Minutes
   * - placement repair
     - -0.902 (-5.074 before repair)
     - -219.6
     - -0.222 (fast, ideal clocks)
     - 0.577
     - 82,999
     - 17.1
   * - detailed placement
     - -0.424
     - -42.2
     - -0.223 (fast, ideal clocks)
     - 0.579
     - 83,454
     - 29.7
   * - clock tree
     - -0.530
     - -29.9
     - +0.026 / +0.044
     - 0.605
     - 86,569
     - 27.6
   * - global routing
     - -1.004 (-2.729 before repair)
     - -163.4
     - +0.018 / +0.023
     - 0.611
     - 87,961
     - 20.2
   * - detailed routing
     - not timed
     - not timed
     - not timed
     - 0.611
     - 88,020
     - 24.9
   * - routed ECO, extracted
     - -0.979 (-0.874 before)
     - -71.8 (-72.5 before)
     - +0.063 / +0.052
     - 0.612
     - 88,055
     - 18.7

Synthesis, floorplan, power grid and global placement took 3.1 minutes, finish and GDS 1.3,
and the whole build 2 hours 22 minutes against 3 hours at 35f81fb. Detailed routing ended with
no router violation and one antenna violation, which the ECO's antenna round removed.

Global routing
--------------

The taller strip did what the trial showed. The estimate on the global routes read -2.729 ns
before repair (-4.225 ns at 35f81fb), and ``make route-detours`` counted 36 detoured nets, 11
of them driven from the strip (161 and 80 at 35f81fb)::

   Global routing: before setup repair wns -2.729 ns, tns -898.0 ns
   Global routing: after setup repair wns -1.004 ns, tns -144.0 ns
   Route detours: 36 of 85184 routed signal nets, 11 of them driven from below y = 163.4 um

The worst path is no longer a detoured net. It is the logic of lane 1 from its ``head``
pointer to its write-back select, 30 cells deep, which read -0.53 ns at the tree::

   0.37    3.26 v stage2.g_lane[1].lane/head[2]_reg/Q (sg13g2_sdfrbpq_1)
   0.39    7.14 v stage2.g_lane[1].lane/_11141_/X (sg13g2_mux4_1)
   0.80    8.43 v stage2.g_lane[1].lane/_11145_/Y (sg13g2_o21ai_1)
   0.00   10.12 ^ stage2.g_lane[1].lane/wb_select[28]_reg/D (sg13g2_sdfrbpq_1)
          -1.00   slack (VIOLATED)

The ECO
-------

The ECO's own extraction of the routed database read -0.874 ns, 0.13 ns better than the global
routes' estimate. Its repairs reached -0.535 ns on an estimate in which every changed net has
no wire, but the extraction after routing read -0.979 ns on the same lane path, where the
rerouted ``o21ai_1`` now takes 1.30 ns. The ECO takes one round, so it could not see that.

.. list-table::
   :header-rows: 1

   * - Figure (``eco.rpt``)
     - Before the ECO
     - After the ECO
   * - setup WNS, slow, ``func`` (ns)
     - -0.874
     - -0.979
   * - setup TNS, slow, ``func`` (ns)
     - -72.5
     - -71.8
   * - hold WNS, fast / slow (ns)
     - +0.019 / -0.084
     - +0.052 / +0.063
   * - setup WNS, slow, ``shift`` (ns)
     - +1.656
     - +1.656
   * - pins over the slew limit
     - 2
     - 2
   * - pins over the capacitance limit
     - 1
     - 0

The two slew misses are SRAM read enables, each driven by a ``nor2_1`` across a long net::

   event_store[0].sram.macro/A_REN         0.60    0.90   -0.31 (VIOLATED)
   segment_buffer[0].sram.macro/A_REN      0.60    0.70   -0.11 (VIOLATED)

The ECO's ``repair_design`` judges nets by a Steiner estimate and left both.

A second ECO round
------------------

The ECO of 392ebe9 (``runs/eco_slew.rst``) was run again, at 2 threads in a build folder of its
own, on its own output from the fourth pass's routed database, to see whether a round on the
new extraction recovers the lane path. Its setup sizing reached -0.787 ns on the estimate, and
the buffering after it stopped the run::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'stage2.g_lane\[1\].lane/_11075_/Y' and net 'stage2.g_lane\[1\].lane/_04761_' at grid
   (630000, 982800): found route to 1 pins, expected 2

The net's global route no longer reaches one of its pins after the first round's edits, so a
second round needs the changed nets' guides made again first. It was not taken further.

Sign-off
--------

``make signoff`` ran every item on the finished database::

   PASS  build                    8551 s  gds: done in 13 s
   PASS  views                     428 s  views_bad: PASS, the views check failed on every spoiled copy as expected
   PASS  signoff-run              2650 s  SIGNOFF OPEN dvdec (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, reb
   FAIL  clock-report               54 s  open in signoff/pending: Clock report: FAIL: clk skew 0.376 ns over 0.300
   PASS  reset-check                12 s  reset_check_bad: PASS, the reset check failed on the bad copy as expected
   PASS  scan-shift-final          238 s  10 passed, 0 failed
   PASS  floorplan-check-final      10 s  Floorplan check: passed

The sign-off run ended ``SIGNOFF OPEN dvdec (not signed off): 27 passed; open: slack,
electrical``. Every failure is on the pending list. DRC ran the kit's deck in 44 minutes with no
marker and no waiver. LVS, antennas, IR drop, power, gate-level simulation, equivalence, the RTL
comparison on the routed netlist, coverage, mutants and the goals passed. The register clock
pins now all lie within 150 ps of slew at the typical corner (worst 43.0 ps, 7 pins over 150 ps
at 35f81fb), since each AXI group has leaves of its own. The open items::

   fail setup/func/slow_1p08V_125C: -0.97886 ns (at least 0), stage2.g_lane[1].lane/head[2]_reg/Q
   to stage2.g_lane[1].lane/wb_select[26]_reg/D; 292 of 25805 endpoints miss, by 71.84 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst event_store[0].sram.macro/A_REN 0.9006 ns
   (at most 0.5952), segment_buffer[0].sram.macro/A_REN 0.7003 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst event_store[0].sram.macro/A_REN 0.5057 ns
   (at most 0.476)

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 35f81fb
     - b7e0dc8
   * - setup WNS, slow, ``func`` (ns)
     - -1.277
     - -0.979
   * - endpoints missing setup, TNS (ns)
     - 190, -58.5
     - 292, -71.8
   * - hold WNS, fast / slow (ns)
     - +0.049 / +0.069
     - +0.052 / +0.063
   * - pins over the slew limit, slow / typical
     - 16 / 1
     - 2 / 1
   * - pins over the capacitance limit
     - 1
     - 0
   * - clock pins over 150 ps, typical
     - 7
     - 0
   * - DRC markers, minutes
     - 0, 65
     - 0, 44
   * - static drop, VDD / VSS (%)
     - 0.132 / 0.090
     - 0.099 / 0.151
   * - power on the workload, typical (mW)
     - 145.2
     - 144.3
   * - wire length (m), cells
     - 6.54, 88,106
     - 6.32, 88,055

The project's clock report on the tree database now finds ``axi_clk`` within its limits (skew
0.045 ns slow and 0.019 ns fast, offset -0.014 and +0.046 ns), and ``clk`` over them::

   clk flops 12463 insertion_min_ns 3.507 insertion_mean_ns 3.648 insertion_max_ns 3.883 skew_ns 0.376
   Clock report: FAIL: clk skew 0.376 ns over 0.300

At 35f81fb ``clk`` skew was 0.230 ns slow and 0.180 ns fast. The latest sinks are now the
frame-store and read-out registers in the port strip under the tile buffers (x 1,330 to 1,380
um, y 10 to 90 um), at 3.88 ns against a mean of 3.65 ns, and the earliest the register file
and format registers by the west edge at 3.51 ns. One percent of the sinks at each end spans
0.25 ns (3.564 to 3.818 ns). The taller strip put the tile buffers 50 um higher, so the strip's
leaves are reached through a longer channel under them, and the tree builder did not balance
that.

What failed or went unchecked
-----------------------------

- Setup misses by 0.979 ns, and the worst path is now logic in lane 1, not a detoured net.
- Two SRAM read enables miss their slew limit. The ECO step of 392ebe9 buffers both on a copy of
  this routed database, but that flow has not run a whole pass.
- The ECO made the worst path 0.10 ns worse, because it judges the nets that it changes without
  wire until the next extraction and takes one round.
- ``clk`` skew of the project's clock report misses on the tree database. It was not read on the
  routed database.
- ``scripts/clock_slew_extracted.tcl`` stops with ``STA-0107`` (``slow is not the name of a
  scene``) on this database, since it loads only the typical Liberty and then asks for the slow
  corner's wire settings. The sign-off's own clock slew item was read instead.
