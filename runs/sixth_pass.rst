Sixth pass: repeat of the held write-back, and trials on the allocator groups
==============================================================================

The sixth pass repeats the fifth at cb3c32e, which differs from 1f690cc in documents only, so
that its sign-off items could all finish and its stages could be compared. It ran
``make signoff STAGE_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8`` on a clean clone with an empty
build folder, from 14:44. Beside it, three changes were tried and judged at placement or at the
tree, and the one that held is in the seventh pass (``runs/seventh_pass.rst``).

Stages
------

Figures are each stage's own report at the slow corner in ``func``.

==================  ====================  ====================
Stage               Fifth pass (1f690cc)  Sixth pass (cb3c32e)
==================  ====================  ====================
placement repair    -0.722 / -19.5        -0.722 / -19.5
detailed placement  -0.695 / -12.6        -0.695 / -12.6
clock tree          -0.917 / -17.8        -0.917 / -17.8
global routing      -1.339 / -91.3        -1.330 / -94.2
ECO, extracted      -0.876 (ECO's own)    -1.274 before, -1.057 after
sign-off            -0.986 / -32.3        -1.057 / -31.4
==================  ====================  ====================

Every stage up to the clock tree matched the fifth pass to the last digit. Global routing is the
first stage that differs between two runs at the same thread counts, and the difference grows
through detailed routing and the ECO. Across the two passes the sign-off WNS spread is 0.07 ns
and the TNS spread 0.9 ns. The fourth pass and its repeat at b7e0dc8 (-0.979 and -1.123 ns)
spread by 0.14 ns the same way. The cause inside global routing was not found, so the spread is
stated instead: a figure of record is that of the release run itself.

Failing endpoints
-----------------

``scripts/unit_slack.tcl`` on the final database with the sign-off's slow-corner SPEF groups
the 104 failing endpoints by start and end register (cells counted with buffers):

=============================  =============================  =========  ===========  =====
Start                          End                            Endpoints  Worst (ns)   Cells
=============================  =============================  =========  ===========  =====
lane ``head``                  allocator ``scope``            15         -1.057       44
table ``has_spare``            ``alloc_need``                 4          -0.986       44
lane ``head``                  ``alloc_need``                 2          -0.865       43
lane ``head``                  allocator ``slots``            3          -0.854       44
table ``has_spare``            allocator ``grant_left``       3          -0.764       37
table ``has_spare``            allocator ``grant_length``     1          -0.663       40
lane ``state``                 lane ``window``                32         -0.507       38
lane ``head``                  allocator ``next_lane``        1          -0.304       44
lane ``decoder.head``          lane ``window``                11         -0.242       43
=============================  =============================  =========  ===========  =====

Twelve smaller groups, all in the lanes and above -0.25 ns, make up the rest. At detailed
placement only four groups failed, all into the allocator: the lane's request (``head`` to
``scope``, -0.695 ns, 31 cells) and the chase (``has_spare`` to ``alloc_need``, -0.227 ns).

On the routed database the chase loses most of its time in the table's read mux. Cells that the
library has in one size drive the mux's long wires across the fence::

   stage2.block_table/fanout2141/X (sg13g2_buf_2)     0.12 pF  0.45 ns
   stage2.block_table/_07478_/Y (sg13g2_nor3_1)       0.07 pF  1.13 ns  slew 1.38 ns
   stage2.block_table/_07502_/X (sg13g2_and4_1)       0.08 pF  0.55 ns
   stage2.block_table/_07503_/Y (sg13g2_nand3_1)      0.06 pF  0.58 ns
   slack                                                       -1.05 ns (before the ECO)

Their slews are under the library's limit, so neither the ECO's mending nor setup repair
touched them. The launch and capture clocks part at the tree's first branch, which runs through
the middle of the table's fence, and cost 0.30 ns less 0.08 ns of reconvergence credit.

Trials
------

Each trial was judged at placement or at the tree, against the sixth pass's own stage.

- Table read by priority (RTL, not taken). The allocator handed the table its search vector and
  the table read the first entry through a five-level tree of two-way choices, in place of the
  one-hot decode and the 30-way OR. The allocator and table alone, mapped as the flow maps them
  and timed at zero wire load with buffering, arrived at 3.20 ns against 3.09 ns, so the change
  gained nothing and was dropped.
- Allocator inside the table's fence (floorplan). With the allocator kept as a module and fenced
  with the table, placement repair ended at -1.233 ns against -0.722 ns. The grants to the lanes
  (``grant_region`` to ``tag_base``, -0.791 ns) and the lanes' own loops got worse, and the
  chase did not gain (-0.498 ns). The build was stopped at detailed placement.
- Logic restructured for delay in synthesis (5359828, reverted in 9d2b240). Five rounds of
  ``&syn2``, ``&if -g`` and ``&synch2`` before each ``&nf`` took 0.28 to 0.64 ns off the lane's
  registers at zero wire load, for 13% more cells (76,697 against 67,876) and 5.8% more area.
  Placed, it was worse: placement repair -1.303 ns and the first detailed-placement round
  -2.531 ns (against -0.722 and -0.885 ns), with the inverse transform failing too. This was the
  second attempt after the RTL change of 1f690cc.
- Clock wire estimate (ae41950). See below.

Clock wire estimate
-------------------

The tree stage estimated the clock wires at 3.25 ohm/um, the mean of the clock nets in an
earlier fit, which the short leaf nets' vias set. On the detailed-routed database of the sixth
pass the mean insertion of the ``clk`` registers at the slow corner was:

==================================  =============  =========
Wires                               Mean (ns)      Skew (ns)
==================================  =============  =========
estimate, 3.25 ohm/um               3.686          0.372
estimate, 2.0 ohm/um                3.242          0.257
estimate, 1.3 ohm/um                2.992          0.206
estimate, 1.0 ohm/um                2.884          0.194
estimate, 0.7 ohm/um                2.777          0.190
kit's extraction                    2.712          0.425
==================================  =============  =========

The estimate meets the extracted mean at 0.52 ohm/um, which the flow now uses (ae41950). The
tree on the same detailed placement, built again with the estimate at 2.0 ohm/um, had the same
insertion as the original tree when both were read at one setting (3.214 and 3.215 ns mean,
0.254 and 0.255 ns skew), so the wire setting changes what the tree stage's repairs see and
not the tree. No estimate shows the extracted skew: the latest registers are in the inverse
transform (3.03 ns) and the earliest in the lanes' read selects and the event writer (2.60 ns).

The project's clock report now judges the final database on the flow's extraction. On the
sixth pass it fails: ``clk`` skew is 0.425 ns slow and 0.209 ns fast (limits 0.30 and 0.20),
and ``tile_buffer[1]`` leads the registers by 0.336 ns slow and 0.149 ns fast (at least 0.35
and 0.15). The tree database read 0.371 and 0.291 ns of skew.

Sign-off
--------

The sign-off item of the sixth pass gave ``slack`` open at -1.057 ns (104 of 25,887 endpoints,
TNS -31.4 ns), worst from lane 0's ``head`` to the allocator's ``scope``.
