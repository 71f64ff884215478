Seventh pass: clock wires fitted to the extraction, slow drivers mended in the ECO
===================================================================================

The sixth pass (``runs/sixth_pass.rst``) left setup 1.057 ns short at the slow corner, every
failing endpoint over 0.5 ns inside the allocator's groups, and the tree stage working on a
clock estimate 0.97 ns longer than the extraction. This pass carries two changes made from
that pass's routed database:

- ae41950: the flow estimates clock wires at 0.52 ohm/um, where the estimated mean insertion of
  the routed tree meets the extracted one (it was 3.25 ohm/um).
- e5b1766: the routed ECO mends every driver on a failing path whose extracted slew passes
  0.5 ns at the slow corner, sizing it up or buffering it as the nets over their limits are
  mended. Cells in one size only drove the table's read mux with up to 1.4 ns of slew under the
  library's limit, and one ``nor3_1`` took 1.13 ns of the allocator's chase. On the sixth
  pass's routed database the ECO then ended at -1.015 ns and TNS -17.5 ns, against -1.057 and
  -31.4 ns.

This is the third attempt after the RTL change of 1f690cc, the second being the synthesis
restructuring that the sixth pass's record describes.

How it ran
----------

``make signoff STAGE_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8`` on a clean clone of ae41950
with an empty build folder, from 16:26. At 17:15, while the clock tree ran, the clone was moved
on to bc02b05, whose only change to a stage's inputs is the ECO's mending (e5b1766). The stages
up to detailed routing therefore ran with the same inputs as at bc02b05, and the ECO and every
later stage and item ran at bc02b05.

Stages
------

Figures are each stage's own report at the slow corner in ``func``.

==================  ====================  =====================
Stage               Sixth pass (cb3c32e)  Seventh pass
==================  ====================  =====================
placement repair    -0.722 / -19.5        -0.722 / -19.5
detailed placement  -0.695 / -12.6        -0.695 / -12.6
clock tree          -0.917 / -17.8        -0.881 / -16.8
global routing      -1.330 / -94.2        -1.125 / -73.3
ECO, extracted      -1.274 to -1.057      -1.021 to -0.535
sign-off            -1.057 / -31.4        -0.535 / -13.3
==================  ====================  =====================

The clock tree stage reads its own clocks on the new wire estimate, so its figures are not
measured on the same wires as the sixth pass's.

The tree stage's slack and the global routes were both better than the sixth pass's, by 0.04
and 0.21 ns, but the detailed routes came to -1.021 ns on the ECO's extraction, as the sixth
pass's did (-1.274 ns). The ECO then mended 55 slow drivers and 57 nets over their limits,
added 85 cells, resized 33 and rerouted 320 nets in 18 minutes, and took setup to -0.535 ns
and TNS from -32.7 to -13.3 ns, with hold at +0.051 ns fast and +0.092 ns slow and no slew or
capacitance miss. Its estimate before routing had read -0.460 ns. The sign-off's own extraction
gave -0.535 ns on 68 of 25,877 endpoints (TNS -13.3 ns), against -1.057 ns on 104 in the sixth
pass and -0.979 ns on 292 in release 1.0.

``scripts/unit_slack.tcl`` on the final database with the sign-off's SPEF:

=============================  =============================  =========  ===========  =====
Start                          End                            Endpoints  Worst (ns)   Cells
=============================  =============================  =========  ===========  =====
lane ``state``                 lane ``window``                34         -0.535       38
lane ``head``                  ``alloc_need``                 4          -0.446       48
lane ``head``                  allocator ``scope``            15         -0.385       51
table ``has_spare``            ``alloc_need``                 1          -0.354       40
lane ``state``                 lane ``decoder`` registers     9          -0.138       39
lane ``decoder.head``          lane ``window``, ``head``      3          -0.073       48
allocator ``grant_empty``      lane ``live``, ``head_first``  2          -0.036       43
=============================  =============================  =========  ===========  =====

The allocator's chase gained 0.63 ns and the lanes' requests 0.67 ns against the sixth pass,
almost all of it from the mended drivers. The lane's window loop (``state`` to ``window``,
-0.507 ns in the sixth pass) is now the worst group.

A second round
--------------

The same ``flow/eco.tcl`` run again on this pass's ECO database, in a build folder of its own at
4 threads, took setup from -0.535 to -0.313 ns and TNS from -13.3 to -4.5 ns on its own
extraction (10 slow drivers mended, 9 cells added, 10 resized, 106 nets rerouted, 27 minutes),
with hold unchanged at +0.051 ns fast. That database is not the release's: it was made outside
the pass, and no sign-off run has read it. A third round on that database ended at -0.355 ns and TNS
-4.8 ns, worse than its input, so a keep rule would have dropped it. A second round gains here,
where the rounds tried on the sixth pass's database gained 0.02 ns. Running the ECO in rounds,
each kept only when its extraction is better, is the next change to the flow.

Sign-off
--------

The whole run ended with ``SIGNOFF OPEN dvdec (not signed off): 28 passed; open: slack``, and
of the project's items only the clock report failed, on ``clk`` skew of 0.366 ns at the slow
corner (0.184 ns fast, within its limit). ``runs/release_1.1.rst`` gives the verdicts and
figures.

Tried and not taken
-------------------

The ECO was also tried in rounds on the sixth pass's routed database, each round in a session
of its own on the best database so far and kept only when its own extraction timed better with
hold, slew and capacitance still met. Rounds of the earlier ECO with a slow-driver step took
setup from -1.274 to -1.036 ns (TNS -27.2 ns, 41 minutes at 4 threads) and then to -1.014 ns
(TNS -18.9 ns, 26 minutes). A third round read -0.927 ns on its estimate before routing and
-1.102 ns once extracted, so it was discarded. A single round with the mending of e5b1766 came
to -1.015 ns and TNS -17.5 ns, so the rounds were not taken into the flow. Each round's
estimate before routing was 0.18 to 0.30 ns better than its extraction, because the buffers
that it adds are timed without wire until they are routed. ``global_route -end_incremental``
left guides that miss a pin for 13 of 543 changed nets in the first round and 3 of 78 in the
second. Detailed routing still routed them with no violation, and ``RSZ-0074`` stopped setup
buffering once more in the third round on a net whose guides reached every pin.

Not done
--------

The ECO keeps its one round whatever the extraction after it shows. It did not end worse than
its input in this pass, but nothing stops it from doing so. The lane's request to the
allocator (``head`` to ``scope``) and the allocator's chase still need logic or placement
that this pass does not change. Keeping each lane, and the table with the allocator, on one
branch of the tree was not tried.
