Eleventh pass: antenna diodes at the SRAM pins
==============================================

Measured on the GDS with a driver or diode counted only from the metal layer that joins it to
the gate, and with the SRAMs' own metal and gates, the tenth pass breaks the kit's antenna rule
(SG13G2 Layout Rules, Antenna Rules, Ant.b) on one net. That measurement was made outside the
project's flow, and the tenth pass's GDS was not kept to repeat it: ``tile_buffer[1]``'s ``A_ADDR[7]``
(net ``net4978``) reads 246 on Metal3 against 200. ``check_antennas`` and the sign-off's antenna
item passed it, because they count neither the metal nor the gates inside a macro, and the kit's
own deck passes it, because it lets any diode on a net protect the whole net. This pass lays out
the tenth pass's RTL (e5472f4) with diodes at the SRAM pins, and adds a check of the GDS that
measures antennas the strict way.

The diodes
----------

``flow/diodes.tcl`` gives every SRAM input a diode (``sg13g2_antennanp``) or a driver of its
own, most often its tie cell, within 40 um beyond the 40 um halo, and every cell input that an
SRAM output drives a diode within 40 um. Before global routing the diodes go on free sites next
to their pins and are locked, together with the drivers that stand in for them, while the
legalizer moves the cells around them. After global routing's repairs and in each ECO round
they are topped up the same way, where a new buffer split such a net or legalizing moved a new
driver away. The first stage that placed them reports the figures below::

   Pin diodes: 654 pin diodes added (0 without a free site in reach), 1102 pins had a diode or driver beside them
   Pin diodes: 1756 SRAM inputs and SRAM-driven cell inputs on 1544 nets with 654 diodes; 0 without a diode or driver beside them; farthest 79.9 um

Legalizing around the locked diodes moved cells by up to 30.4 um and lengthened the estimated
wire by 1.4% (HPWL 5.553 to 5.630 m).

Three tries stopped before this one. Placed at their pins' spots and left to the legalizer, the
diodes of 500 pins landed more than 20 um beyond the halo, because the rows beyond the SRAM
edges are full of tie cells and port registers (ab48a3e, global routing stopped). With locked
diodes 10 pins were still beyond 20 um after the repairs of global routing (b6bcade), all within
36 um, so the reach became 40 um and the top-ups were locked too (fc989fe). That pass's first ECO
round stopped on ``DPL-0033``, because the top-up had locked new buffers not yet on a site
(a1489ef released them). Its second try left 12 byte-mask pins without a diode after
legalizing, and the top-up runs again after it (899a923, this pass).

The strict check
----------------

``make antenna-strict`` (``scripts/antenna_strict.sh``) copies the kit's antenna deck at run
time into the build folder with three edits: no net counts as protected as a whole, a diode is
read on each layer's net, and a layer's metal counts against a gate only while no diode or
driver is joined to it through that layer and those below. It runs the copy on ``final.gds``
and fails on any marker, on an edit that did not apply, or on a missing or incomplete report.
``make antenna-strict-bad`` (in ``make ci``) runs it on three small layouts from
``tests/cases/antenna_gds.py``. It flags a gate under 100 um of Metal3 without a diode (319.2
on Metal3) and a gate under 100 um of Metal2 whose diode only a Metal3 bridge joins (315.4 on
Metal2), which the kit's unedited deck passes, and it passes the gate with its diode joined on
Metal1. It also fails on a missing GDS, a cut report and a report without a rule.

On a GDS of this pass's detailed routing (written from ``droute.odb`` outside the flow, without
fill) the check ran in 1,266 seconds on 6 threads. No SRAM pin was flagged. Two gates of
``fanout9745`` (``sg13g2_buf_2``), on net ``stage3.bank.write_cw[61]``, read 200.3 on Metal4::

   gate at (2234.83, 791.03) um: 4 markers, first Ant.b_Metal4, ratio 200.3 there, worst 200.3
   gate at (2234.83, 792.65) um: 4 markers, first Ant.b_Metal4, ratio 200.3 there, worst 200.3

``check_antennas -net`` on that net applies the tech LEF's cumulative limit with diffusion
(12,648) at Metal4, because the net has a driver, although the driver joins the gates only
through Metal5. ``repair_antennas -ratio_margin 10`` added no diode on that database, so
margins cannot mend this class of net.

How it ran
----------

``make cts STAGE_THREADS=8`` ran in a clone of 290d4de, whose stages up to the clock tree have
the same inputs as the tenth pass's, and gave the tenth pass's figures to the digit up to there.
The clone was then checked out at 899a923 with no uncommitted change, and ``make gds
STAGE_THREADS=8 ROUTE_THREADS=14`` found those stages up to date by their content hashes.
Global and detailed routing had run at fc989fe, whose inputs to those stages are 899a923's, so
only the ECO, the finish and the GDS ran there. The items of ``make signoff``
then ran in the same clone as two ``make signoff`` runs side by side, one with ``build`` and
``signoff-run`` (``SIGNOFF_JOBS=10``) and one with the other items (``ANTENNA_THREADS=4``).

Stages
------

Figures are each stage's own report at the slow corner in ``func`` (WNS / TNS in ns).

==================  ======================  ======================
Stage               Tenth pass (4a5adcc)    Eleventh pass (899a923)
==================  ======================  ======================
placement repair    -0.805 / -14.2          -0.805 / -14.2
detailed placement  -0.187 / -0.2           -0.187 / -0.2
clock tree          -0.334 / -0.3           -0.334 / -0.3
global routing      -0.765 / -148.1         -1.126 / -117.5
routed, extracted   -0.568 / -64.4          -0.760 / -43.0
ECO, extracted      -0.732 / -38.4          -0.455 / -12.3
==================  ======================  ======================

Global routing's worst path now runs in stage 3's inverse transform, from
``transform.even_part[7]`` to ``transform.plus[19]``, and then in lane 1's decoder loop. Global
and detailed routing ended with no overflow, no router violation and no antenna violation that
``check_antennas`` counts. The routed database read 12 slew and one load miss and hold -0.008
ns at the fast corner. The ECO's first round mended them all and was kept (-0.455 ns, hold
+0.049 ns fast and +0.130 ns slow). Its second round ended at -0.566 ns and was dropped, and
the round driver stopped there.

Sign-off
--------

``make signoff-run`` (``SIGNOFF_JOBS=10``) ended ``SIGNOFF OPEN dvdec (not signed off): 28
passed; open: slack`` in 3,001 seconds, of which DRC took 2,992 (the kit's main deck and its
extra rules, no marker counted). Its antenna item, LVS, gate-level simulation (22 of 22),
equivalence, the RTL comparison and IR drop (0.12% on ``VSS``, 1.45 mV, and 0.09% on ``VDD``)
pass. It wrote ``runs/signoff.csv``::

   fail setup/func/slow_1p08V_125C: -0.45517 ns (at least 0),
   stage2.g_lane[1].lane/decoder.head[15]_reg/Q to stage2.g_lane[1].lane/window[13]_reg/D;
   133 of 25931 endpoints miss, by 12.32 ns in all

The launch clock of that path arrives at 2.824 ns and the capture clock at 2.505 ns (0.169 ns
of it given back as reconvergence pessimism). The next failing paths end in the same lane's
``k[6:4]``, and then the allocator's ``grant_region[3]`` to lane 0's ``tag_base``. Setup is
+1.797 ns at the typical corner and +2.470 ns at the fast corner, and +1.057 ns in ``shift`` at
the slow corner. Hold is +0.049 ns (fast) and +0.130 ns (slow), with no slew, capacitance or
fanout miss. Coverage and the mutants are as in the tenth pass (99.6% of lines, 98.8% of
branches, 27 of 30 and 18 of 20). The workload power is 145.9 mW at the typical corner (an
estimate: activity without cell delays), and register clock pin slew 44.7 ps at the worst pin.
The design has 88,948 cells (1,723,499 um2, 61.4%) with 917 antenna diodes, 6.51 m of wire and
739,226 vias.

The project's clock report failed: ``clk`` skew is 0.557 ns at the slow corner (limit 0.30)
and 0.265 ns at the fast corner (limit 0.20), with insertion from 2.593 to 3.150 ns at the
slow corner. ``tile_buffer[1]``'s SRAM leads its flops by 0.337 ns at the slow corner and 0.143
ns at the fast corner, under the lower limits of 0.35 and 0.15 ns, and the other five SRAMs
lead by 0.386 to 0.546 ns and 0.186 to 0.242 ns. The tenth pass read 0.476 and 0.214 ns with
every lead within limits. The diodes are placed after the tree, and locking them moved cells by
up to 30 um. How much of the loss that explains was not traced. ``views`` passed, and
``reset-check``, ``scan-shift-final`` (8 chains, 12,582 flops, 10 of 10 checks) and
``floorplan-check-final`` passed.

``make antenna-strict`` ran in 1,287 seconds on 4 threads and failed on the same two gates of
``fanout9745`` as the detailed routing's GDS, and on two gates of ``fanout3513`` in lane 0
(``sg13g2_buf_2``, net ``stage2.g_lane[0].lane/net17132``)::

   gate at (1519.15, 991.50) um: 4 markers, first Ant.b_Metal4, ratio 200.5 there, worst 200.5
   gate at (1519.15, 993.13) um: 4 markers, first Ant.b_Metal4, ratio 200.5 there, worst 200.5
   gate at (2234.83, 791.03) um: 4 markers, first Ant.b_Metal4, ratio 200.3 there, worst 200.3
   gate at (2234.83, 792.65) um: 4 markers, first Ant.b_Metal4, ratio 200.3 there, worst 200.3
   antenna-strict: FAIL: 16 markers in 4 rules, on 4 gates

No SRAM input and no SRAM-driven input is flagged. The two nets stand in ``signoff/pending``.

==================================  ===============  ===================
Figure                              Tenth pass       Eleventh pass
==================================  ===============  ===================
setup, sign-off, slow (ns)          -0.732           -0.455
global routing (ns)                 -0.765           -1.126
``clk`` skew, slow / fast (ns)      0.476 / 0.214    0.557 / 0.265
SRAM leads                          within           one under its limit
strict antenna check, gates over    not run          4 (2 nets, none at an SRAM)
==================================  ===============  ===================

Not run
-------

No stage gives a diode to the gates that the strict check flags. Placing the SRAM pin diodes before the clock tree was not
tried. The diode top-up after global routing's hold repair locks the drivers that stand in for
diodes, which may be new buffers not yet on a site; the ECO releases them, and global routing
did not meet the case here. Global routing was not run twice on the same input.
