Release 1.5
===========

Release 1.5 of ``dvdec`` is commit 0f9c1a3. It is made from the routed database of the twelfth
pass (``runs/twelfth_pass.rst``), which lays out the RTL of e5472f4, where an AXI write is
decided one ``axi_clk`` edge after the edge that captures it (design review, row S1), with the
flow of 7f18822: timing-driven placement, a clock tree for the port strip under the tile
buffers, and antenna diodes at the SRAM pins on free sites. Its figures are in
``runs/signoff.csv``. Its sign-off run ended ``SIGNOFF PASS``. The project's clock report fails
on one SRAM lead, and the plan's timing bar is missed; both stand in ``signoff/pending``.

How it was made
---------------

1. In a clean clone with an empty build folder, ``make dplace`` at 10359eb and at 65a7a82, and
   ``make gds`` at 96445c3 (to the tree) and 7f18822 (from global routing on), each finding the
   earlier stages up to date by their content hashes, at ``STAGE_THREADS=8`` and
   ``ROUTE_THREADS=14``.
2. The items of ``make signoff`` in the same clone at 7f18822, and the sign-off run again at
   a450de0, which takes the pending row for setup out and changes no input of any stage. That
   run took 3,423 seconds and wrote ``runs/signoff.csv``.
3. ``make release SIGNOFF_JOBS=12`` on the same build folder at 0f9c1a3, which commits the
   recorded figures and changes no input of any stage.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Run
     - Seconds
     - Verdict
   * - ``make signoff-run`` at a450de0
     - 3,423
     - ``SIGNOFF PASS dvdec: 29 passed; not applicable: frozen, rebuilt, levels, faults,
       record``
   * - ``make release`` at 0f9c1a3
     - about 1,010
     - ``SIGNOFF PASS dvdec: 30 passed; not applicable: frozen, rebuilt, levels,
       faults``
   * - other items of ``make signoff`` at 7f18822
     - see README
     - ``views``, ``reset-check``, ``scan-shift-final``, ``floorplan-check-final`` and
       ``antenna-strict`` pass; ``clock-report`` fails on ``segment_buffer[1]``'s lead and is
       open in ``signoff/pending``

``record`` passed against the committed figures. The recorded run's DRC ran the kit's main deck
and its extra rules in 3,411 seconds and the release run the main deck alone in 1,008 seconds
(the sign-off leaves the extra rules out of a release of over 10,000 cells), both with no
marker counted. Neither checked density, and the GDS carries no fill (``doc/integration.rst``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off run)
     - Release 1.5 (a450de0)
     - Release 1.4 (4a5adcc)
     - Release 1.2 (818d05b)
   * - Setup WNS, slow corner, ``func``
     - +0.044 ns, every endpoint met
     - -0.732 ns, 146 of 25,931 endpoints, TNS -38.4 ns
     - -0.280 ns, 33 endpoints, TNS -3.1 ns
   * - Setup WNS, typical and fast corners, ``func``
     - +1.930 ns, +2.667 ns
     - +1.868 ns, +2.474 ns
     - +1.693 ns, +2.435 ns
   * - Setup WNS, slow corner, ``shift``
     - +1.434 ns
     - +0.850 ns
     - +0.718 ns
   * - Hold WNS, fast and slow corners
     - +0.048 ns, +0.166 ns
     - +0.051 ns, +0.055 ns
     - +0.050 ns, +0.051 ns
   * - Slew or capacitance over the limit
     - none
     - none
     - none
   * - Register clock pin slew, typical corner
     - 62.0 ps
     - 44.3 ps
     - 48.2 ps
   * - ``clk`` skew, project's clock report, extracted, slow and fast
     - 0.276 ns and 0.169 ns
     - 0.476 ns and 0.214 ns
     - 0.457 ns and 0.278 ns
   * - SRAM leads, slow and fast
     - 0.456 to 0.677 ns (one over 0.65), 0.174 to 0.297 ns
     - 0.390 to 0.495 ns, 0.171 to 0.223 ns, within limits
     - within limits
   * - Static drop, worse rail
     - 0.095% (``VDD``)
     - 0.134%
     - 0.144%
   * - Power on the workload, typical corner (estimate)
     - 142.5 mW
     - 146.0 mW
     - 145.0 mW
   * - Line and branch coverage
     - 99.6%, 98.8%
     - 99.6%, 98.8%
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Cells, cell area, utilization
     - 89,540, 1,686,911 um2, 60.4%
     - 88,512, 1,726,897 um2, 61.5%
     - 88,591, 1,715,581 um2, 61.2%
   * - Wire length, vias
     - 5.99 m, 726,133
     - 6.51 m, 738,537
     - 6.44 m, 737,263
   * - Strict antenna check, gates over the ratio
     - 0
     - not run
     - not run

Release 1.5 replaces release 1.4. It carries the same RTL, and its GDS has a diode or the net's
own driver beside every SRAM input and SRAM-driven input, which release 1.4's lacks.
