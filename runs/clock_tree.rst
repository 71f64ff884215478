Clock tree targets, AXI clock and insertion
===========================================

The full pass of aabe9bc failed the project's clock report on ``clk`` skew (0.412 ns against
0.30 ns at the slow corner) and on the ``axi_clk`` offset (0.186 ns early at the fast corner
against 0.08 ns), and sign-off found one register clock pin at 162.6 ps of slew at the typical
corner against 150 ps.

Causes
------

The tree builder leaves a cluster of a single register unbuffered on the branch net that feeds
the cluster buffers. On the placed start of these runs 41 registers hung that way, a level
above the other registers of their trees, and they were the earliest clock pins (2.78 to
2.96 ns against a mean of 3.02 ns at the slow corner). The pin that failed sign-off was one of them::

   stage3.deshuffle.mask_high_reg/CLK   net clknet_8_32__leaf_clk_regs
   driver clkbuf_8_32__f_clk_regs (buf_16), 290 um away, 5 cluster buffers on the same net
   typical slew: 88.7 ps placement estimate, 162.6 ps extracted (OpenRCX, routed aabe9bc)

Over all 12,521 register clock pins of that database the extracted typical slew was 0.99 times
the estimate at the median and 1.06 times at the 99th percentile. Only the registers on branch
nets went past that (up to 1.83 times), so the tree's 180 ps target at the slow corner never saw
this pin. The figures come from ``scripts/clock_slew_extracted.tcl`` on the final database of
the aabe9bc full pass.

The rest of the skew came from the inverse transform's bank gate, whose 1,024 registers arrived
0.11 ns ahead of the mean. The ``axi_clk`` delay was 16 buf_4 stacked in one place with no wire.
The core tree's delay is partly wire, whose estimate is the same at both corners, so a delay of
cells alone that matched at the slow corner fell 0.17 to 0.19 ns short at the fast one.

Changes
-------

- Each register on a branch net gets a buf_8 leaf of its own.
- The tree is built to 200 ps of clock slew at the slow corner, which is 150 ps at the typical
  corner through the buffers' slow to typical slew ratio (at least 1.40 at clock-net loads)
  less 6% for extraction.
- A clock gate whose registers arrive 0.06 ns or more ahead of the core mean gets one buf_4
  stage at its clock pin (13 gates here, the bank gate among them).
- ``axi_clk`` is delayed by a copy of the core clock path to ``format[7]_reg``, the ungated
  register nearest the AXI block within 20 ps of the mean. Each copy stands at its original,
  moved aside where its wire needs a detour to reach the original's wire delay, and its size
  follows the load ratio. Eleven copies and the AXI tree's two levels replace the model's 14
  stages.
- Setup repair in the tree stage takes buf_2 and buf_4 on failing paths to buf_8, as the
  placement stages do, and after hold repair a round of sizing alone and a second hold repair
  follow.

Runs
----

Every run starts from the same detailed placement of the full pass (build folder ``flow-s6``)
and runs ``openroad -exit flow/cts.tcl`` at ``STAGE_THREADS=3`` from a copy of the commit named. Clock figures are ``make clock-report`` (``func`` mode), setup and hold
those of ``cts.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - ``clk`` skew, slow / fast (ns)
     - ``axi_clk`` offset, slow / fast (ns)
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold, slow / fast (ns)
     - Cells
   * - d80948f, the flow of the full pass
     - 0.357 / 0.171
     - +0.093 / -0.171
     - -0.309
     - -8.8
     - +0.053 / +0.042
     - 86,160
   * - ff7fdc0, leaf buffers, gate stages, sized copy
     - 0.161 / 0.125
     - +0.023 / -0.141
     - -0.345
     - -10.3
     - +0.053 / +0.042
     - 86,188
   * - a9a94f0, copy with matched wire delays
     - 0.161 / 0.125
     - +0.016 / +0.056
     - -0.385
     - -10.9
     - +0.053 / +0.042
     - 86,163
   * - 5bfd90c, sizing round after hold repair
     - 0.161 / 0.125
     - +0.016 / +0.056
     - -0.328
     - -8.87
     - +0.053 / +0.042
     - 86,156

The clock report's limits are 0.30 / 0.20 ns of skew and 0.10 / 0.08 ns of offset. The shift
mode at the fast corner gave the same clock figures as ``func`` for ff7fdc0, a9a94f0 and
5bfd90c.

Before setup repair the three trees gave the worst lane path -0.463, -0.476 and -0.474 ns. The
launch register's clock came 10 ps later on the new trees, from the loads added to the trunk,
and the capture clock was unchanged. The rest of the difference in setup is the repair's: it
ends on different paths of the same lane (``head`` to ``wb_select`` and ``wb_cursor_value``)
whose clock arrivals are the same in all runs. On the tree of a9a94f0 setup repair reached
-0.339 ns and hold and slew repair then took it to -0.385 ns. The sizing round of 5bfd90c
after hold repair brought it to -0.328 ns, still 19 ps short of the current flow's -0.309 ns,
with TNS 0.04 ns short. On copies of the a9a94f0 database, that round gave -0.332 ns, and a
full second repair round with buffering and cloning -0.320 ns before hold repair.

The estimated clock slew at register clock pins is at most 56 ps at the slow corner on the new
tree, against 86 ps on the old one (tree step only, before repair).

Not run or not met
------------------

- Setup at the slow corner stays 19 ps worse than the current flow on this start (-0.328
  against -0.309 ns). The difference lies on paths whose clocks did not change, so it is the
  repair's, and one run of each flow cannot separate it from run-to-run variation.
- No run has been routed or extracted. The fixes for clock slew (leaf buffers, 200 ps target)
  and the copy's tracking rest on placement estimates. The router put the old trunk mostly on
  Metal4 and Metal5, and whether it does the same for the copy's long nets is unchecked.
  Sign-off's extraction of aabe9bc put ``axi_clk`` 0.21 ns late at the slow corner, where the
  estimate had it 0.07 ns late, so the offset must be read again on a routed database.
- The tree study with fewer levels and the copy experiments were run on the tree step alone,
  or on copies of the databases above, and are not in the flow.

AXI clock across the die
------------------------

The full pass of 35f81fb failed the clock report at the tree stage on ``axi_clk`` alone. The
``clk`` tree, the SRAM leads and the fanout limit were within limits::

   slow  axi_clk flops 56 insertion_min_ns 3.339 insertion_mean_ns 3.408 insertion_max_ns 3.742 skew_ns 0.404
   slow  axi_clk_offset_ns -0.248
   fast  axi_clk flops 56 insertion_min_ns 1.830 insertion_mean_ns 1.867 insertion_max_ns 2.050 skew_ns 0.219

Causes
~~~~~~

Placement now moves the AXI port registers to their pins on the east edge (51 flops at x 2375
to 2392 um, y 590 to 940 um). The reset and clear synchronizers of the AXI domain
(``regs.axi_reset_sync.stage[*]``, ``regs.axi_clear_sync.stage[*]``) and ``_55645_`` stay by
the register block in the west, at x 447 to 552 um, about 1,900 um away. The tree builder put
those five on one leaf cluster with ``irq_reg`` and ``s_axi_rvalid_reg``, driven by
``clkbuf_3_0_0_axi_clk`` at (1682, 533) um, so they arrived at 3.74 ns and the two east flops at
3.57 ns, against 3.34 to 3.39 ns for the rest. That is the skew.

Most of the offset came from legalization. The copy's detour put ``axi_clk_copy_2`` at
(1212.5, 1500.7) um, in the 80 um gap between ``event_store[0]`` and ``event_store[1]``, where
the macro halos cut the rows. The ``legalize`` after the copy moved it to (1212.5, 1330.6) um,
which took about 340 um of wire out of the copy. On the tree step alone from the same detailed
placement, the AXI mean at the slow corner was 3.649 ns against a core mean of 3.687 ns just
before that legalization, and 3.424 ns after it.

Changes
~~~~~~~

- The tree stage takes the builder's ``axi_clk`` tree apart (18 buffers, the port's wire
  buffer among them) and gathers the AXI registers into groups whose members lie within
  300 um of one another. Here that gives the 51 east flops and the 5 west flops.
- Each group copies the clock path of the nearest ungated core register within 20 ps of the
  core mean, ``stage3.idct.transform.input_data[17]_reg`` (258 um away) for the east and
  ``stage3.tag_macroblock[1]_reg`` (11 um away) for the west. The copies of the first three
  stages, which both models share, serve both groups.
- The model's last two stages become a driver at the group's centre and one leaf for every 8
  registers, which gives 7 leaves in the east and 1 in the west.
- Copy wire lengths are corrected over five rounds, each legalized before it is measured.
  Each copy's input is matched to its original's arrival, each group's driver takes up the
  group's offset, and in the second round the copies are sized by the ratio of their loads
  to their originals'.
- A detour that would end on a macro's halo is turned to the other side of the last copy.
- A last trim resizes a group's own copies one step at a time while the offsets, weighed
  against the report's limits at both corners, improve.

Runs
~~~~

Both rows start from the detailed placement of the 35f81fb full pass. The first is that pass's
own tree stage. The second is ``FLOW_BUILD=<run> STAGE_THREADS=4 openroad -exit flow/cts.tcl``
with the flow of 2e141b4. Clock figures are ``make -f flow/flow.mk -f flow/backend.mk -o cts
clock-report`` in ``func`` mode, setup and hold those of ``cts.rpt``, and all are placement
estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - ``clk`` skew, slow / fast (ns)
     - ``axi_clk`` skew, slow / fast (ns)
     - ``axi_clk`` offset, slow / fast (ns)
     - Setup WNS / TNS, slow (ns)
     - Hold, slow / fast (ns)
     - Cells
   * - 35f81fb, full pass
     - 0.230 / 0.180
     - 0.404 / 0.219
     - -0.248 / -0.037
     - -0.551 / -22.8
     - +0.050 / +0.035
     - 86,727
   * - 2e141b4, one copy for each group
     - 0.230 / 0.180
     - 0.086 / 0.060
     - -0.019 / -0.019
     - -0.551 / -22.8
     - +0.050 / +0.035
     - 86,679

The limits are 0.30 / 0.20 ns of skew and 0.10 / 0.08 ns of offset. The ``clk`` means moved
by 1 ps (3.657 and 1.905 ns), the SRAM leads are unchanged (0.412 to 0.477 ns at the slow
corner, 0.192 to 0.231 ns at the fast one), and the widest clock net still drives 8 pins.
The shift mode at the fast corner gave the same clock figures as ``func``. The ``axi_clk`` tree
now has 31 buffers against 22, and 2,985 clock nets in all against 2,976.

The worst setup path is the same ``stage2.g_lane[1].lane`` path as before. The worst path from
``clk`` to ``axi_clk`` has 0.171 ns of slack at the slow corner against 0.398 ns before. It now
ends at ``regs.axi.write_enable[0]_reg`` instead of ``s_axi_rdata[9]_reg``, and its data path
is 0.46 ns longer through a net that repair left at 0.136 pF on ``_26773_``, while its capture
clock comes 0.26 ns later. The two slew violations on SRAM ``A_REN`` pins (0.73 and
0.71 ns against 0.60 ns) are in both runs.

Not run or not met
~~~~~~~~~~~~~~~~~~

- The correction rounds do not converge. The east group's offset at the slow corner went
  0.562, 0.220, 0.095, 0.393 and 0.172 ns over the five rounds, and the trim brought it to
  -0.024 ns. A placement that needs a larger trim could end outside the limits, so you should
  read the ``Clock tree: round`` lines of ``cts.log`` on each new placement.
- A variant that matched each stage's own delay rather than its arrival swung less, but ended
  at +0.040 / +0.053 ns on a trial of the tree step alone, so it was not taken.
- The rounds took about 12 minutes on a trial of the tree step, on a loaded machine.
- Nothing after the tree stage was run. Whether the router keeps the copies' long nets on the
  layers the estimate assumes, and the offset on extracted wires, are unchecked.

Port strip under the tile buffers
---------------------------------

The fourth pass raised the tile buffers over a 150 um port strip, and its tree stage then failed
the clock report on ``clk`` skew, 0.376 ns against 0.30 ns at the slow corner and 0.273 ns
against 0.20 ns at the fast one. At the previous placement the same flow gave 0.230 / 0.180 ns.

Cause
~~~~~

The late tail was the strip's registers (``fs_data``, ``fs_addr``, ``readout.queue_data``,
``out_skid.spare_data``) and those in the gap between the two tile buffers. The tree builder
moves a buffer that falls on a macro to the macro's nearest edge, so the last buffer of each of
those branches stood on the north edge of the SRAM halo, about 250 um from the leaves it drives,
and its net ran round the SRAM to them. The latest register of the slow corner shows it::

   fs_data[15]_reg/CLK at (1347, 11) um, 3.883 ns
   clkbuf_leaf_1131_clk_regs (buf_8) at (1367, 49)    in 3.643  out 3.881
   clkbuf_8_140__f_clk_regs (buf_16) at (1576, 325)   in 3.338  out 3.486   6 leaves, net 549 um
   clkbuf_7_70_0_clk_regs (buf_8) at (1558, 328)      in 3.169  out 3.333

The wire from that driver to the leaf took 0.157 ns, and the leaf, with the slow edge at its
input, took 0.238 ns against about 0.13 ns elsewhere. Seven drivers stood that way on the north
edge of the two halos (``clkbuf_8_10``, ``8_12``, ``8_14``, ``8_34``, ``8_38``, ``8_140`` and
``8_142``), with 35 to 46 registers each at 3.72 to 3.87 ns against a mean of 3.648 ns. The
early end (3.507 ns, ``regs.file.framing_errors`` by the register block) is an ordinary short
branch. The figures are placement estimates at the slow corner on ``cts.odb`` of the fourth
pass, read in an OpenROAD session outside the flow.

Change
~~~~~~

In the trial (a1c729c), after the clock gate stages, each buffer that drives leaf buffers is moved onto the centre of
its leaves when its registers' mean arrives more than 0.10 ns after the core mean at the slow
corner or more than 0.06 ns after it at the fast one. The long wire then lies on the parent's
net, which drives one input at its far end instead of six, and the leaves see a sharp edge. The
fast corner has the lower limit because wire, whose estimate hardly changes with the corner, is
a larger share of its delay.

Two other remedies were tried and not taken. They ran in OpenROAD sessions outside the flow
that changed the tree of the fourth pass's ``cts.odb`` in memory and measured every register's
arrival at both corners, without legalizing or repairing. Hanging
a late driver on its grandparent's net, one stage earlier, gave 0.269 / 0.234 ns after one
round. Further rounds loaded the upper nets and reached 0.568 ns at the slow corner. Swapping
the sizes of a moved driver and its smaller parent gave 0.283 / 0.218 ns against 0.283 / 0.216
for the move alone.

Run
~~~

The run is ``FLOW_BUILD=/var/cache/dvdec/skew4 STAGE_THREADS=8 openroad -exit flow/cts.tcl``
with the flow of a1c729c, on the detailed placement of the fourth pass at b7e0dc8. The row
before is that pass's own tree stage. Clock figures are ``scripts/clock_report.tcl`` in
``func`` mode with ``CLOCK_DB``, ``CLOCK_CORNER`` and ``CLOCK_MODE`` set as ``make clock-report``
sets them, and setup, hold and cells are those of ``cts.rpt``. All are placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Run
     - ``clk`` skew, slow / fast (ns)
     - ``clk`` insertion min / max, slow (ns)
     - ``clk`` insertion min / max, fast (ns)
     - ``axi_clk`` skew and offset, slow / fast (ns)
     - Setup WNS / TNS, slow (ns)
     - Hold, slow / fast (ns)
   * - b7e0dc8, fourth pass
     - 0.376 / 0.273
     - 3.507 / 3.883
     - 1.795 / 2.068
     - 0.045, -0.014 / 0.019, +0.046
     - -0.530 / -29.9
     - +0.026 / +0.044
   * - a1c729c, leaf drivers moved
     - 0.278 / 0.218
     - 3.526 / 3.804
     - 1.807 / 2.025
     - 0.026, -0.019 / 0.021, +0.044
     - -0.530 / -29.9
     - +0.026 / +0.044

The ``clk`` mean stayed at 3.648 ns slow and moved from 1.899 to 1.897 ns fast. The SRAM leads
are unchanged (mean 0.493 ns slow, 0.242 ns fast), the widest clock net still drives 8 pins in
2,985 clock nets, and the stage ends with 86,550 cells against 86,569. Shift mode at the fast
corner gave the same clock figures as ``func``. The tree stage moved 74 drivers, 11 of the core
tree, 9 of the transform bank's tree and 54 entry buffers of the coefficient bank, whose moves
were of a few microns::

   Clock tree: clkbuf_8_140__f_clk_regs, 46 registers at 3.905 ns slow, 2.079 ns fast, moved onto its 6 leaves
   Clock tree: clkbuf_8_38__f_clk_regs, 46 registers at 3.887 ns slow, 2.062 ns fast, moved onto its 6 leaves
   Clock tree: clkbuf_5_10__f_stage3.idct.bank.bank_clk, 35 registers at 3.844 ns slow, 2.075 ns fast, moved onto its 5 leaves
   Clock tree: 74 leaf drivers moved

The ``axi_clk`` copies settled as before, after five rounds that did not converge, and 13 trims
against 12::

   Clock tree: round 4, 51 axi_clk registers, offset 0.343 ns slow, 0.153 ns fast
   Clock tree: 5 axi_clk registers, 11 copies, offset -0.012 ns slow, 0.025 ns fast
   Clock tree: 51 axi_clk registers, 17 copies, offset -0.019 ns slow, 0.046 ns fast

Setup repair started from the same worst path in both runs (-0.619 ns on
``stage2.g_lane[1].lane/wb_select[14]_reg/D``, TNS -350.0 against -350.2 ns).

Not run or not met
~~~~~~~~~~~~~~~~~~

- The fast corner still fails, at 0.218 ns against 0.20 ns. The latest register is now
  ``stage3.idct.bank.entry[540]_reg`` at 2.025 ns, in the north-west corner of the transform
  bank's gated tree, whose path carries the gate's delay stage and branch nets of 250 to 400 um. The strip's registers now arrive at 1.99 to 2.00 ns. The earliest is
  ``stage3.idct.transform.product[54]_reg`` at 1.807 ns. A remedy for the bank's far corner
  was not found within the time of this study.
- The slow corner passes with 22 ps to spare. Only one tree run was made on this placement.
- The tree was then taken through global routing, below, where the move did not hold.
- The ``event_store[0]`` read enable still misses slew at this stage (0.71 ns against 0.60 ns),
  as in the fourth pass's own tree stage.


Judged at global routing
~~~~~~~~~~~~~~~~~~~~~~~~

The tree of a1c729c was taken through the global-routing stage of the flow in the same build
folder (``FLOW_BUILD=<folder> STAGE_THREADS=8 openroad -exit flow/groute.tcl``), and the clock
report was read on both global-routed databases (``CLOCK_DB=<folder>/groute.odb``), where it
estimates the wires from the global routes. The fourth pass's own ``groute.odb`` is the
reference.

.. list-table::
   :header-rows: 1

   * - Global routes
     - ``clk`` skew, slow / fast (ns)
     - ``clk`` insertion max, slow (ns)
     - Setup WNS / TNS, slow (ns)
     - Hold, slow / fast (ns)
   * - fourth pass (b7e0dc8)
     - 0.349 / 0.185
     - 3.091
     - -1.004 / -163.4
     - +0.018 / +0.023
   * - leaf drivers moved (a1c729c)
     - 0.457 / 0.208
     - 3.204
     - -1.002 / -173.1
     - +0.034 / +0.031

::

   clk flops 12463 insertion_min_ns 2.747 insertion_mean_ns 2.868 insertion_max_ns 3.204 skew_ns 0.457
   Clock report: FAIL: clk skew 0.457 ns over 0.300

On the global routes the move makes the skew worse by 0.11 ns at the slow corner. The moved
drivers stand on the leaves' side of the tile buffers, so the net from their parents now runs
round the SRAM instead, and the placement estimate, which draws a straight line across the
SRAM, does not see it. The move was taken out of the flow again, and the tree of b7e0dc8 stands.

On the same global routes the report also reads the ``axi_clk`` mean 0.166 ns early of the
``clk`` mean at the slow corner and ``tile_buffer[1]`` leading by 0.33 ns, both outside their
limits, where the tree-stage report passes them. The project's clock report reads the tree
database, as its limits were set on the placement estimate, so these figures are not judged.
