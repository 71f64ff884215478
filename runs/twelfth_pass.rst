Twelfth pass: timing-driven placement, a tree for the port strip, diodes on free sites
======================================================================================

This pass lays out the tenth pass's RTL (e5472f4) with the flow of 7f18822. It answers two
faults of the eleventh pass: its SRAM pin diodes made global routing slower, and its layout
timed worse than release 1.2. Every SRAM input and SRAM-driven input keeps a diode or driver
within reach, and ``make antenna-strict`` with its bad cases is unchanged.

Why the placement lost against release 1.2
------------------------------------------

``flow/place.tcl`` called ``global_placement -skip_io``, and ``-skip_io`` turns the placer's
timing-driven mode off. The option that the flow offered for that mode had therefore never
taken effect, and placement weighed every net by its length alone. The lanes' decoder loop,
about 35 cells from ``decoder.head`` to ``window`` and ``k``, has little slack at any placement,
so where the placer happened to put its cells decided the figure at detailed placement: +0.052
ns for the RTL of release 1.2, -0.316 ns for the ninth pass's RTL and -0.187 ns for the tenth's,
which differ from it by a few flops of the register block (``runs/tenth_pass.rst``). With the
ports' nets taken in and the timing-driven mode on, the same netlist gave:

=====================================================  ==================  ==================
Global placement (tenth pass's netlist)                Placement repair    Detailed placement
=====================================================  ==================  ==================
``-skip_io`` (the tenth and eleventh passes)           -0.805 / -14.2      -0.187 / -0.2
``-timing_driven``, weight 1.9 on critical nets        -0.204 / -0.6       +0.019 / 0.0
``-timing_driven -timing_driven_net_weight_max 4``     +0.101 / 0.0        +0.071 / 0.0
=====================================================  ==================  ==================

The first row is the eleventh pass (``make gds`` at 899a923), the last this pass's ``make
dplace`` at 65a7a82, which a run of the same stages by hand in a worktree had given to the
digit, and the middle row ran the stages of 10359eb by hand in a worktree. These stages run on
four threads whatever ``STAGE_THREADS`` says (``flow/common.tcl``). The flow now places with a
weight of 4 (65a7a82). Placement repair on the middle row first stopped on ``EST-0104``,
because ``mend_slow_drivers`` called ``insert_buffer`` after ``replace_cell`` without a new
estimate; it now estimates again and retries when that happens (10359eb).

Why the tenth pass's record did not come back
---------------------------------------------

No file of the repository that any stage reads differs between 4a5adcc, where the tenth pass
ran, and 290d4de (``git diff``). Here the flow repeats itself: global routing without the diode
steps on the eleventh pass's tree database ended at -0.860 ns (TNS -142.8 ns) in this pass's
run too, the figure of both earlier reruns, and the placement stages, the tree and global
routing of this pass gave the same reports when run again by hand beside it. The tenth pass ran on an earlier machine, whose build folder
and logs were not kept, so its tree database cannot be compared with the eleventh pass's, which
matched it in every figure of its report. The difference therefore lies in something that the
stage hashes did not hold: the tool builds, the kit files, the thread counts or the settings
taken from the environment. Which of them it was could not be traced.

The hashes now hold all four (10359eb): each stage's hash takes the versions that ``openroad
-version``, ``yosys -V`` and ``klayout -v`` print, a hash of the kit and platform files that the
stages read (the technology and cell LEFs and Liberty, the SRAMs' views, ``setRC.tcl``,
``config.mk``, the layer map and the extraction rules), ``STAGE_THREADS``, ``ROUTE_THREADS``,
``VIEW_THREADS``, ``PLACE_DENSITY`` and ``CTS_REPAIR_TNS``, and each stage's log begins with
them. The tree stage's hash takes ``flow/backend.tcl``, which it sources. The router's default
is now 14 threads, the count of the tenth and eleventh passes and of this one, where it was 12,
so a plain ``make gds`` from a clean checkout runs what the records ran.

The SRAM pin diodes at global routing
-------------------------------------

The eleventh pass placed each new diode at the nearest site that no fixed cell covered, and
locked it. Most such sites held a movable cell, so the legalizer then moved 1,666 cells by up
to 30.4 um, 119 flops among them, and lengthened the estimated wire by 1.4%. Each diode now goes
on the free site nearest its pin, with the distance measured from the pin, and legalizing moves
no other cell. A pin with no free site within reach takes the site in reach whose row has free
space nearest, so that the legalizer pushes as few cells as it can.

On the eleventh pass's tree database (stage scripts run by hand at ``STAGE_THREADS=8``):

=====================================================  =====================  ===================
Diode placement before global routing                  Cells moved            Global routing
=====================================================  =====================  ===================
none (the diode steps taken out of the stage)          0                      -0.860 / -142.8
at sites that fixed cells leave (eleventh pass)        1,666, up to 30.4 um   -1.126 / -117.5
on free sites, 22 pushed (10359eb)                     169, up to 16.3 um     -0.676 / -64.3
=====================================================  =====================  ===================

On this pass's tree database every one of the 674 diodes found a free site within reach, and
legalizing moved no cell (total displacement 0.0 um). Global routing then ended at -0.015 ns
(TNS -0.015 ns) with the diodes, in ``make gds`` at 7f18822, and at -0.025 ns (TNS -0.025 ns)
without them, in the same stage of 7f18822 with its three diode lines taken out, run by hand
beside it at ``STAGE_THREADS=8``. Release 1.2 read -0.738 ns there. The three figures of the
first table were measured before 7f18822 added the resizing after slew repair, which mends most
of the loss of the stages after setup repair: without it the stage of 96445c3 read -0.843 ns
on this tree database without the diodes.

A port strip tree
-----------------

On the eleventh pass's routed database the latest ``clk`` registers were the port registers in
the strip under the tile buffers, at up to 3.150 ns against a mean of 2.729 ns, where the tree's
estimate had put them at 2.634 ns. Their branch nets ran from drivers north of the tile buffers
to leaves south of them, and no vertical route crosses an SRAM, whose obstructions reach Metal4:
``clknet_8_32__leaf_clk_regs`` was routed at 1,528 um for a half-perimeter of 489 um, and four
more branch nets at three to four times theirs. The SRAM taps had the same fault: tile buffer B's
clock net ran 1,298 um for 670.

The tree stage now takes the 1,417 registers under the bottom row of macros off their clock
nets before the tree builder runs. Each clock net's share (1,196 of the core clock and 221 of the
inverse transform's bank gate) gets a ``buf_16`` in the clear column nearest its mean place and
a tree built along the strip in runs of eight. Once the main trees are built, a feed buffer at
a tap of the net's own tree drives the wire down the column, and the tap is chosen for an
arrival that brings the strip's registers to the core mean, corrected by measurement. SRAM taps
now measure their wire round any macro in the way, and each SRAM tries new taps until it comes
within 0.1 ns of its target and ends on the best one it tried (96445c3).

The tree builder was tried first with the strip buffers on their clock nets: it balanced them
by delaying the whole register tree, and the core insertion rose from 2.60 to 3.17 ns. A second
call of the builder for the strip alone stopped on ``CTS-0065``. A global route of the tree
database read ``clk`` skew of 0.466 ns on its estimate for the eleventh pass's tree and 0.264 ns
for the strip tree on the same placement (the tree stage of 9bfc0d6 before its return to each
SRAM's best tap; the global route and its reading were scripts outside the repository).

How it ran
----------

The layout was made in a clean clone with an empty build folder, the clone pulled forward as
the flow changed. ``make dplace`` ran at 10359eb and again at 65a7a82, which changed only the
placer's weight, so synthesis, the floorplan and the power grid were found up to date and the
stages from placement ran again. ``make gds`` at 9bfc0d6 built the tree and was stopped in
global routing: that tree left tile buffer B's SRAM lead at 0.742 ns on the placement estimate
(0.701 ns on a global route of the same tree in a worktree), over the report's 0.65 ns, and
96445c3 mended the SRAM taps. ``make gds`` at 96445c3 built the tree again and was stopped in
global routing, because the same stage without its diode steps, run beside it on its tree
database, ended at -0.843 ns although its setup repair had left -0.128 ns. 7f18822 added the
resizing after slew repair, and ``make gds`` at 7f18822, which changes no input of the stages up
to the tree, ran from global routing on. All stages ran at the defaults, ``STAGE_THREADS=8`` and
``ROUTE_THREADS=14``. The items of ``make signoff`` then ran in the same clone as two ``make
signoff`` runs side by side, one with ``build`` and ``signoff-run`` (``SIGNOFF_JOBS=10``) and one
with the other items (``ANTENNA_THREADS=4``), at 7f18822; the sign-off run was stopped once its
slack item had found nothing failing under the pending row for setup, and ran again at a450de0,
which takes that row out and changes no input of any stage.

Stages
------

Figures are each stage's own report at the slow corner in ``func`` (WNS / TNS in ns).

==================  =====================  ====================  =======================  ======================
Stage               Release 1.2 (87c1781)  Tenth pass (4a5adcc)  Eleventh pass (899a923)  Twelfth pass (7f18822)
==================  =====================  ====================  =======================  ======================
placement repair    -0.543 / -10.0         -0.805 / -14.2        -0.805 / -14.2           +0.101 / 0.0
detailed placement  +0.052 / 0.0           -0.187 / -0.2         -0.187 / -0.2            +0.071 / 0.0
clock tree          -0.057 / -0.1          -0.334 / -0.3         -0.334 / -0.3            +0.014 / 0.0
global routing      -0.738 / -41.2         -0.765 / -148.1       -1.126 / -117.5          -0.015 / -0.0
routed, extracted   -0.962 / -12.5         -0.568 / -64.4        -0.760 / -43.0           -0.035 / -0.1
ECO, extracted      -0.280 / -3.1          -0.732 / -38.4        -0.455 / -12.3           +0.044 / 0.0
==================  =====================  ====================  =======================  ======================

Every stage reads better than release 1.2's. Global routing's setup repair left -0.128 ns, and
the resizing after slew repair -0.015 ns, which hold repair kept. Global and detailed routing
ended with no overflow, no router violation and no antenna violation that ``check_antennas``
counts (two rounds of antenna repair in detailed routing). The routed database read -0.035 ns
(TNS -0.1 ns) on the ECO's extraction, with hold -0.004 ns at the fast corner and no slew or
load miss. The ECO's first round mended four slow drivers on failing paths (one sized, three
buffered), sized the setup paths to +0.044 ns
and repaired hold to +0.048 ns (fast) and +0.166 ns (slow); it added 49 cells, resized one and
routed 89 nets again with no violation. With every check met, the round driver ran no second
round. The finished database has 89,540 cells (1,686,911 um2 of cells, 60.4% of the core), and
every one of the 1,756 SRAM inputs and SRAM-driven inputs has a diode or its own driver within
reach (670 diodes at those pins).

Sign-off
--------

``make signoff-run`` (``SIGNOFF_JOBS=10``) at a450de0 ended ``SIGNOFF PASS dvdec: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`` in 3,423 seconds, of which DRC took
3,411 (the kit's main deck and its extra rules, no marker). The pass is signed off. Setup is
+0.044 ns at the slow corner in ``func`` (every endpoint met), +1.930 ns at the typical corner,
+2.667 ns at the fast corner, and +1.434 ns in ``shift`` at the slow corner. Hold is +0.048 ns
(fast), +0.104 ns (typical) and +0.166 ns (slow), with no slew, capacitance or fanout miss
(``electrical``, 19 of 19). LVS, the antenna item, gate-level simulation (22 of 22),
equivalence, the RTL comparison and IR drop (0.10% on ``VDD``, 1.14 mV, and 0.09% on ``VSS``,
1.07 mV) pass. Coverage and the mutants are as before (99.6% of lines, 98.8% of branches, 27 of
30 and 18 of 20). The workload power is 142.5 mW at the typical corner (an estimate: activity
without cell delays), and register clock pin slew 62.0 ps at the worst pin, against 150 ps.
The design has 89,540 cells (1,686,911 um2, 60.4%) with 842 antenna diodes, 5.99 m of wire and
726,133 vias. The run wrote ``runs/signoff.csv``.

The project's clock report failed on one figure. ``clk`` skew is 0.276 ns at the slow corner and
0.169 ns at the fast corner, within 0.30 and 0.20 ns, with insertion from 2.459 to 2.735 ns at
the slow corner (mean 2.599 ns). ``segment_buffer[1]``'s SRAM leads its flops by 0.677 ns at the
slow corner, over the upper limit of 0.65 ns; the other five lead by 0.456 to 0.627 ns, and all
six by 0.174 to 0.297 ns at the fast corner. ``axi_clk`` skew is 0.053 ns and its mean 0.052 ns
ahead of ``clk``'s at the slow corner, within 0.10 ns. ``make antenna-strict`` ran in 1,352
seconds on 4 threads and found no marker in its 31 rules. ``views`` passed (364 setup and hold
values of each model equal to the routed STA, clock-to-output within 17.3 ps slow and 6.5 ps
fast, and the check failed on each of 14 spoiled copies; the fifteenth, metal in the pin gaps,
is not made because the views draw none there), and ``reset-check``, ``scan-shift-final`` (8
chains, 12,582 flops, 10 of 10 checks) and ``floorplan-check-final`` passed.

==================================  ===============  ===============  ===============  ==================
Figure                              Release 1.2      Tenth pass       Eleventh pass    Twelfth pass
==================================  ===============  ===============  ===============  ==================
setup, sign-off, slow (ns)          -0.280           -0.732           -0.455           +0.044
detailed placement (ns)             +0.052           -0.187           -0.187           +0.071
global routing (ns)                 -0.738           -0.765           -1.126           -0.015
``clk`` skew, slow / fast (ns)      0.457 / 0.278    0.476 / 0.214    0.557 / 0.265    0.276 / 0.169
SRAM leads                          within           within           one under        one over (0.677)
strict antenna check, gates over    not run          not run          4                0
sign-off verdict                    OPEN (slack)     OPEN (slack)     OPEN (slack)     PASS
==================================  ===============  ===============  ===============  ==================

Not run
-------

The SRAM taps and the strip tree's taps are chosen on the placement estimate, and a tap is kept
within 0.1 ns of its target; the extracted wires then moved ``segment_buffer[1]``'s lead from
0.611 to 0.677 ns, over the report's 0.65 ns. A narrower band for the taps, or a trim of that
SRAM's clock buffer on the routed database, was not tried. The bank gate's strip tree ended
0.076 ns ahead of the core mean on the estimate, the nearest of the taps it tried. No stage
gives a diode to the gates that the strict check flags. A second ``make gds`` from a clean
checkout was not run. The stages up to detailed placement had run by hand in a worktree with
the same placement command (identical reports), and the tree and global routing ran again by
hand at ``STAGE_THREADS=8`` on the pass's detailed placement, beside it (identical reports).
