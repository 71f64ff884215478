Release 1.0
===========

Release 1.0 of ``dvdec`` is commit 773bf63. It is b7e0dc8 with the
figures of that commit's whole run written to ``runs/signoff.csv`` by ``--record``. The block
is **not signed off**: setup at the slow corner and the slew at two SRAM read enables are open,
and the release bars fail on them. The release is made from the routed database of the fourth
pass (``runs/fourth_pass.rst``).

How it was made
---------------

1. ``make signoff STAGE_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8`` on a clean clone of b7e0dc8
   with an empty build folder, from 20:01 to 23:20 (11,943 s). It built every stage to GDS and
   ran the views, ``signoff run signoff/dvdec.toml --record`` and the project's own checks.
2. ``make release SIGNOFF_JOBS=6`` in the same clone at b7e0dc8, beside the recorded run, once
   the GDS was written (1,230 s). Its ``record`` check failed, because ``runs/signoff.csv`` of
   b7e0dc8 still held the figures of 35f81fb.
3. The ``runs/signoff.csv`` that step 1 wrote was committed as 773bf63. ``make gds`` at
   773bf63 reported every stage from synthesis to GDS up to date, since no stage's inputs
   differ from b7e0dc8.
4. ``make release SIGNOFF_JOBS=12`` at 773bf63 on the same build folder (789 s).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Run
     - Seconds
     - Verdict
   * - ``make signoff`` at b7e0dc8, sign-off item
     - 2,650
     - ``SIGNOFF OPEN dvdec (not signed off): 27 passed; open: slack, electrical; not
       applicable: frozen, rebuilt, levels, faults, record``
   * - ``make signoff`` at b7e0dc8, all items
     - 11,943
     - 6 of 7 items pass; ``clock-report`` fails and is open in ``signoff/pending``
   * - ``make release`` at b7e0dc8
     - 1,230
     - ``SIGNOFF FAIL dvdec (not signed off): 27 passed; failed: slack, electrical, record``
   * - ``make release`` at 773bf63
     - 789
     - ``SIGNOFF FAIL dvdec (not signed off): 28 passed; failed: slack, electrical; not
       applicable: frozen, rebuilt, levels, faults``

Under the release bars an open item fails, so ``slack`` and ``electrical`` fail there although
both stand in ``signoff/pending``. The release run's DRC ran the kit's main deck in 13 minutes
with no marker. It leaves out the kit's extra rules for a release of over 10,000 cells, which
the recorded run of step 1 ran, 862 rules in 44 minutes, also with no marker. Neither run
checked density, and the GDS carries no fill.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure (``make release`` at 773bf63)
     - Value
   * - Setup WNS, slow corner, ``func``
     - -0.979 ns, 292 of 25,805 endpoints, TNS -71.8 ns
   * - Setup WNS, typical and fast corners, ``func``
     - +2.024 ns, +2.452 ns
   * - Setup WNS, slow corner, ``shift``
     - +1.662 ns
   * - Hold WNS, fast and slow corners
     - +0.052 ns, +0.063 ns
   * - Slew over the limit
     - 2 SRAM read enables at the slow corner, 1 at the typical corner
   * - Register clock pin slew, typical corner
     - 43.0 ps at the worst pin (limit 150 ps)
   * - Clock insertion, ``clk`` and ``axi_clk``, slow corner
     - 2.543 ns and 2.437 ns (mean)
   * - Static drop, ``VDD`` and ``VSS``
     - 0.099% and 0.151%
   * - Power on the workload, typical corner
     - 144.3 mW, an estimate without glitch power
   * - Cycles per segment, spill hop
     - 577 (at most 1,024), 1 (at most 1)
   * - Gate-level simulation of the routed netlist
     - 22 of 22 items pass
   * - Cells, cell area, utilization
     - 88,055, 1,715,642 um2, 61.2%
   * - Wire length, vias
     - 6.32 m, 728,760
   * - DRC, LVS, antennas
     - 0 markers, match, pass

Open misses
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Miss
     - Best figure
     - Cause
   * - setup, slow corner
     - -0.979 ns (this release)
     - lane 1's logic from ``head`` to its write-back select, 30 cells deep, and an
       ``o21ai_1`` that the ECO's one round left on a rerouted net
   * - slew at SRAM read enables
     - 0.90 and 0.70 ns against 0.595 ns (this release); 0 misses on a copy of its routed
       database with the ECO of 392ebe9
     - each enable is driven by a ``nor2_1`` across a long net, and the release's ECO judged
       nets by their Steiner estimate
   * - ``clk`` skew, project's clock report
     - 0.230 ns slow at 35f81fb, 0.376 ns in this release
     - the port registers in the strip under the raised tile buffers are reached last

The views of the release (GDS, LEF, netlist, Liberty and SPEF at the slow and fast corners, SDC
for both modes) were made by step 1 and pass their check. No view is committed, and ``make
views`` at 773bf63 makes them again.
