Release 1.1
===========

Release 1.1 of ``dvdec`` is commit 68948aa, which writes the seventh pass's figures to
``runs/signoff.csv``. It is made from the routed database of the
seventh pass (``runs/seventh_pass.rst``). The block is **not signed off**: setup at the slow
corner and the project's clock report are open, and the release bars fail on the first.
Release 1.1 replaces release 1.0 (773bf63) as the best routed database.

How it was made
---------------

1. ``make signoff STAGE_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8`` on a clean clone of ae41950
   with an empty build folder, from 16:26. While its clock tree ran, the clone was moved on to
   bc02b05, which changes no input of any stage before the ECO. The ECO and everything after it
   ran at bc02b05. The build took 7,321 seconds and the whole run 11,043.
2. ``make release SIGNOFF_JOBS=6`` in the same clone at bc02b05, beside the recorded run, once
   the views were written.
3. The ``runs/signoff.csv`` that step 1 wrote was committed with this record and the documents
   as 68948aa, which changes no input of any stage: ``make gds`` at 68948aa reported all 12
   stages up to date on the same build folder.
4. ``make release SIGNOFF_JOBS=12`` at 68948aa on the same build folder (809 s).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Run
     - Seconds
     - Verdict
   * - ``make signoff``, sign-off item
     - 2,719
     - ``SIGNOFF OPEN dvdec (not signed off): 28 passed; open: slack; not applicable: frozen,
       rebuilt, levels, faults, record``
   * - ``make signoff``, all items
     - 11,043
     - 6 of 7 items pass; ``clock-report`` fails and is open in ``signoff/pending``
   * - ``make release`` at bc02b05
     - about 2,100
     - ``SIGNOFF FAIL dvdec (not signed off): 28 passed; failed: slack, record; not applicable:
       frozen, rebuilt, levels, faults``
   * - ``make release`` at 68948aa
     - 809
     - ``SIGNOFF FAIL dvdec (not signed off): 29 passed; failed: slack; not applicable: frozen,
       rebuilt, levels, faults``

Under the release bars an open item fails, so ``slack`` fails there although it stands in
``signoff/pending``. ``record`` failed because ``runs/signoff.csv`` at bc02b05 still held
release 1.0's figures (setup -0.979 ns recorded against -0.535 ns). The recorded run's DRC ran
the kit's main deck and its extra rules for a release of over 10,000 cells in 45 minutes with
no marker, and each release run the main deck alone in 13 to 16 minutes, also with no marker.
Neither checked density, and the GDS carries no fill (``doc/integration.rst``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure (``make release`` at 68948aa)
     - Release 1.1
     - Release 1.0
   * - Setup WNS, slow corner, ``func``
     - -0.535 ns, 68 of 25,877 endpoints, TNS -13.3 ns
     - -0.979 ns, 292 endpoints, TNS -71.8 ns
   * - Setup WNS, typical and fast corners, ``func``
     - +1.681 ns, +2.433 ns
     - +2.024 ns, +2.452 ns
   * - Setup WNS, slow corner, ``shift``
     - +0.901 ns
     - +1.662 ns
   * - Hold WNS, fast and slow corners
     - +0.051 ns, +0.092 ns
     - +0.052 ns, +0.063 ns
   * - Slew or capacitance over the limit
     - none
     - 2 SRAM read enables
   * - Register clock pin slew, typical corner
     - 42.0 ps at the worst pin (limit 150 ps)
     - 43.0 ps
   * - Clock insertion, ``clk`` and ``axi_clk``, slow corner (mean)
     - 2.514 ns and 2.495 ns
     - 2.543 ns and 2.437 ns
   * - ``clk`` skew, project's clock report, extracted, slow and fast
     - 0.366 ns and 0.184 ns
     - 0.376 and 0.273 ns on the tree database
   * - Static drop, worse rail
     - 0.150%
     - 0.151%
   * - Power on the workload, typical corner
     - 144.5 mW, an estimate without glitch power
     - 144.3 mW
   * - Cycles per segment, spill hop
     - 577, 1
     - 577, 1
   * - Cells, cell area, utilization
     - 87,685, 1,707,245 um2, 61.0%
     - 88,055, 1,715,642 um2, 61.2%
   * - Wire length, vias
     - 6.32 m, 726,842
     - 6.32 m, 728,760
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
     - -0.535 ns (this release); -0.313 ns after a second ECO round run apart from the pass
     - the lanes' requests to the allocator and its one-cycle chase through the table's read
       mux, and the lane's window loop, 38 to 44 cells deep on the routed database
   * - ``clk`` skew, project's clock report
     - 0.366 ns at the slow corner on the extracted wires (this release)
     - the inverse transform's registers are reached last and the lanes' read selects first,
       on the extracted tree

The views of the release (GDS, LEF, netlist, Liberty and SPEF at the slow and fast corners, SDC
for both modes) were made by step 1 and pass their check. No view is committed.
