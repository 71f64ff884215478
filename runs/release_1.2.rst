Release 1.2
===========

Release 1.2 of ``dvdec`` is commit 8d1c420, which adds documents and a trial script to acf272f.
It is made from the routed database of the eighth pass (``runs/eighth_pass.rst``),
which lays out the RTL with the mends of ``runs/release_1.2_defects.rst``. Its figures are in
``runs/signoff.csv`` (acf272f). The block is **not signed off**: setup at the slow corner and
the project's clock report are open, and the release bars fail on the first. Release 1.2
replaces release 1.1 (68948aa) as the best routed database.

How it was made
---------------

1. ``make gds STAGE_THREADS=8 ROUTE_THREADS=12`` on a clean clone of 87c1781 with an empty build
   folder (5 h 48 min).
2. The items of ``make signoff`` at a490947 in the same clone, where ``build`` found all 12
   stages up to date. Every item ended except the sign-off run, whose DRC had not ended when
   the session closed.
3. ``make signoff-run SIGNOFF_JOBS=12`` at 818d05b in the same clone (no input of any stage
   differs), about 6,020 seconds. It wrote ``runs/signoff.csv``, committed as acf272f.
4. ``make release SIGNOFF_JOBS=12`` at acf272f on the same build folder, about 31 minutes.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Run
     - Seconds
     - Verdict
   * - ``make signoff-run`` at 818d05b
     - about 6,020
     - ``SIGNOFF OPEN dvdec (not signed off): 28 passed; open: slack; not applicable: frozen,
       rebuilt, levels, faults, record``
   * - ``make release`` at acf272f
     - about 1,850
     - ``SIGNOFF FAIL dvdec (not signed off): 29 passed; failed: slack; not applicable: frozen,
       rebuilt, levels, faults``
   * - other items of ``make signoff`` at a490947
     - see README
     - ``views``, ``reset-check``, ``scan-shift-final`` and ``floorplan-check-final`` pass;
       ``clock-report`` fails and is open in ``signoff/pending``

Under the release bars an open item fails, so ``slack`` fails there although it stands in
``signoff/pending``. The recorded run's DRC ran the kit's main deck and its extra rules in
6,019 seconds and the release run the main deck alone in 1,826 seconds, both with no marker
counted. Neither checked density, and the GDS carries no fill (``doc/integration.rst``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure (sign-off run at 818d05b)
     - Release 1.2
     - Release 1.1
   * - Setup WNS, slow corner, ``func``
     - -0.280 ns, 33 of 25,889 endpoints, TNS -3.1 ns
     - -0.535 ns, 68 of 25,877 endpoints, TNS -13.3 ns
   * - Setup WNS, typical and fast corners, ``func``
     - +1.693 ns, +2.435 ns
     - +1.681 ns, +2.433 ns
   * - Setup WNS, slow corner, ``shift``
     - +0.718 ns
     - +0.901 ns
   * - Hold WNS, fast and slow corners
     - +0.050 ns, +0.051 ns
     - +0.051 ns, +0.092 ns
   * - Slew or capacitance over the limit
     - none
     - none
   * - Register clock pin slew, typical corner
     - 48.2 ps at the worst pin (limit 150 ps)
     - 42.0 ps
   * - Clock insertion, ``clk`` and ``axi_clk``, slow corner (mean)
     - 2.509 ns and 2.490 ns
     - 2.514 ns and 2.495 ns
   * - ``clk`` skew, project's clock report, extracted, slow and fast
     - 0.457 ns and 0.278 ns (at a490947)
     - 0.366 ns and 0.184 ns
   * - Static drop, worse rail
     - 0.144%
     - 0.150%
   * - Power on the workload, typical corner
     - 145.0 mW, an estimate without glitch power
     - 144.5 mW
   * - Cycles per segment (workload), spill hop
     - 581, 1
     - 577, 1
   * - Line and branch coverage
     - 99.6%, 98.8%
     - not read
   * - Cells, cell area, utilization
     - 88,591, 1,715,581 um2, 61.2%
     - 87,685, 1,707,245 um2, 61.0%
   * - Wire length, vias
     - 6.44 m, 737,263
     - 6.32 m, 726,842
   * - DRC, LVS, antennas
     - 0 markers, match, pass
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
     - -0.280 ns (this release)
     - lane 2 from ``state`` to ``window``, the lane's decoder from ``head`` to
       ``escape_amplitude``, the allocator's need and grant and the segment writer's block
       header; a trial of useful clock skew (``make skew-trial``, before routing, an
       estimate) took TNS to -0.7 ns but WNS only to -0.265 ns, at the decoder's
       ``escape_amplitude``, which has no launch slack
   * - ``clk`` skew, project's clock report
     - 0.457 ns at the slow corner on the extracted wires (this release)
     - spread on the routed wires, which the tree database does not show (0.226 ns); cause
       not pinned

The views of the release (GDS, LEF, netlist, Liberty and SPEF at the slow and fast corners, SDC
for both modes) were made in step 2 and pass their check. No view is committed.
