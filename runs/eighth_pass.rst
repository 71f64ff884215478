Eighth pass: the release 1.2 RTL, the ECO in rounds and views on the flow's extraction
========================================================================================

This pass lays out the RTL with the release 1.2 mends (``runs/release_1.2_defects.rst``): the
lane's read address across the stream wrap, the last donor's cursor write, ``seg_done`` and
busy on ``fs_``, the register block's reset and write strobe, and requests topped up to 48
bits. The flow differs from the seventh pass in two places. The routed ECO runs in up to three
rounds, each kept only when its extraction times better than its input with hold, slew and
load met (fc20071), and the hand-off views copy the extract stage's SPEF of each corner
(bc158ec).

How it ran
----------

``make gds STAGE_THREADS=8 ROUTE_THREADS=12`` on a clean clone of 87c1781 with an empty build
folder, from 03:40. The later commits change no input of any stage up to GDS (only the views'
scripts, the benches and the documents), so ``make signoff STAGE_THREADS=8 ROUTE_THREADS=12
SIGNOFF_JOBS=12`` was then run in the same clone at a490947, where the build item found every
stage up to date.

Stages
------

Figures are each stage's own report at the slow corner in ``func`` (WNS / TNS in ns).

==================  ======================  =====================
Stage               Seventh pass (bc02b05)  Eighth pass
==================  ======================  =====================
placement repair    -0.722 / -19.5          -0.543 / -10.0
detailed placement  -0.695 / -12.6          +0.052 / 0.0
clock tree          -0.881 / -16.8          -0.057 / -0.1
global routing      -1.125 / -73.3          -0.738 / -41.2
ECO, extracted      -1.021 to -0.535        -0.962 to -0.280
==================  ======================  =====================

Synthesis gave 68,285 cells (67,876 in the seventh pass), and the floorplan's utilization is
53.0%. Every stage up to global routing came out better than in the seventh pass, by 0.18 to
0.82 ns. The RTL changes are small (a few hundred cells, mostly in the lanes), and the pass
does not separate their effect from the placer's spread between two netlists, so no cause is
claimed for the gain. Global routing read -3.024 ns before its repair, with the inverse
transform's ``even_part`` and ``minus`` registers worst, and its repair left -1.310 ns there
before the incremental routes.

After global routing, ``scripts/unit_slack.tcl`` on the global-routing estimate lists these
groups below 0 ns (first rows):

=============================================  =========  ==========
End registers                                  Endpoints  Worst (ns)
=============================================  =========  ==========
``stage2.alloc_need``                          6          -0.738
allocator ``grant_left``                       5          -0.704
lane ``window``                                77         -0.412
lane ``state``                                 2          -0.372
lane decoder ``escape_amplitude``, ``head``    23         -0.365
lane ``fill``                                  9          -0.361
segment writer ``block_header``                72         -0.352
=============================================  =========  ==========

Timing budget bar
-----------------

The plan's bar is +0.6 ns of ideal-clock slack at detailed placement for every path group and
no negative slack at the end of global routing. This pass misses both. At detailed placement
the worst endpoint has +0.052 ns, and 2,043 endpoints in 85 register groups lie under +0.6 ns
(``UNIT_SLACK=0.6 scripts/unit_slack.tcl`` on ``detail_place.odb``), led by the lanes'
write-back store, head and window, the table's split, index and spare fields, and the
allocator. Setup repair at placement closes paths to 0 ns, not to the bar, and the groups are
not closed in the RTL or the floorplan as the plan asks. After global routing the worst is
-0.738 ns, in the allocator's need and grant.

Routed ECO
----------

The routed database came to -0.962 ns (TNS -12.5 ns) on the ECO's extraction, against -1.021
ns (TNS -32.7 ns) in the seventh pass, with hold at -0.013 ns fast and one slew miss. The
rounds ran as follows (figures on each round's own extraction):

=====  ========================  ========================  ===============  =========
Round  Setup before, WNS / TNS   Setup after, WNS / TNS    Hold fast, slow  Kept
=====  ========================  ========================  ===============  =========
1      -0.962 / -12.5            -0.280 / -3.1             +0.050, +0.051   yes
2      -0.280 / -3.1             -0.472 / -3.3             +0.051, +0.051   no
=====  ========================  ========================  ===============  =========

Round 1 mended 55 slow drivers and 56 nets over their limits (9 sized, 47 buffered), added 79
cells, resized 32 and rerouted 302 nets in 30.5 minutes of routing (48.3 minutes in all).
Round 2 mended 7 more slow drivers, added 9 cells, resized 35 and rerouted 176 nets, and its
extraction timed 0.19 ns worse than its input, so the driver dropped it, handed on round 1's
database and ran no third round. In the seventh pass, one round on the routed database and a
second outside the pass had given -0.535 and -0.313 ns.

Sign-off
--------

The first sign-off run, at a490947 beside the other items of ``make signoff``, had not ended
its DRC (the kit's deck and its extra rules) after 65 minutes when the session closed, so it
wrote no verdict. ``make signoff-run SIGNOFF_JOBS=12`` then ran again in the same clone at
818d05b, where no input of any stage differs, and ended ``SIGNOFF OPEN dvdec (not signed off):
28 passed; open: slack`` in about 6,020 seconds, of which DRC took 6,019 (the main deck's
front-end, back-end and well tables, and the six extra-rule scripts, one thread each; the
slowest extra-rule script took 5,118 seconds). It wrote ``runs/signoff.csv``.

Setup at the slow corner in ``func`` reads -0.280 ns on 33 of 25,889 endpoints (TNS -3.106 ns),
worst from lane 2's ``state`` to its ``window``, within 1 ps of the ECO's own extraction. Hold
is +0.050 ns (fast) and +0.051 ns (slow) in ``func``, with no slew, capacitance or fanout miss.
DRC ran 862 rules with no marker counted (density not checked, the SRAMs' insides not
checked), and LVS, antennas, gate-level simulation (22 of 22), equivalence, the RTL comparison
and IR drop (0.14% on each rail) pass. The well table's marker file holds 260 ``NW.b1`` markers,
all inside the outlines of the two 256x32 SRAMs, on NWell columns that the run's checked GDS
draws in the top cell in place of those black boxes; the run does not count them. The kit's
deck run here on the kit's own layout of that SRAM, alone and as the back-to-back pair 1.8 um
apart, found no ``NW.b1`` marker. Coverage is 99.6% of lines and 98.8% of branches, and
the mutants 27 of 30 and 18 of 20. The workload power is 145.0 mW at the typical corner
(an estimate: activity without cell delays). Register clock pin slew is 48.2 ps at the typical
corner at the worst pin, in the run and in ``make clock-slew`` on the flow's extraction.

The hand-off views copy the extract stage's SPEF (``*C_UNIT`` 1.12 PF at the slow corner and
0.88 PF at the fast one). Their check found the 364 setup and hold values of each model equal
to the routed STA on that SPEF, and the 252 clock-to-output values within 0.017 ns (slow) and
0.006 ns (fast). ``views_bad.sh`` failed the check on 14 spoiled copies, and could not make the
fifteenth (``gap_metal``), since no drawn metal lies in the pin gaps of this layout.

The project's clock report failed: ``clk`` skew is 0.457 ns at the slow corner (limit 0.30) and
0.278 ns at the fast corner (limit 0.20), with insertion from 2.497 to 2.954 ns at the slow
corner, where the tree database shows 0.226 and 0.139 ns. Release 1.1 read 0.366 and 0.184 ns.
The cause of the spread on the routed wires is not pinned. ``reset-check``,
``scan-shift-final`` (8 chains, 12,561 flops) and ``floorplan-check-final`` passed.

Not run
-------

The strict antenna deck was not run on this pass.
