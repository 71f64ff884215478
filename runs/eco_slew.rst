Slew and load misses in the routed ECO
======================================

The routed-database ECO of dvdec (``flow/eco.tcl``) left the slow corner's 16 slew and 1
capacitance misses of the third pass exactly where they were. Its ``repair_design`` judges each
net by a Steiner estimate of its pins, and the nets that miss are short on that estimate and long
in the routes: congestion detours in the port strip and routes round an SRAM. The misses sat on
five nets, four from the read-out and deshuffler writes in the strip and one into an SRAM read
enable::

   _52677_/A2                              2.51    4.16   -1.65 (VIOLATED)
   _48004_/Y                               2.51    3.36   -0.86 (VIOLATED)
   segment_buffer[0].sram.macro/A_REN      0.60    0.70   -0.11 (VIOLATED)
   _52322_/Y                               0.60    0.60   -0.00 (VIOLATED)

The fix
-------

A step after ``repair_design`` and before the setup repair reads the slow corner's slew and
capacitance violators from the extracted parasitics that the session already holds
(``report_check_types -scenes slow -max_slew -max_capacitance -violators``) and takes each
violator's net. The driver is tried at each stronger size of its own family that is not in the
platform's dont-use list, and the first size that leaves every pin of the net 20% inside its
limits, the margin that ``repair_design`` keeps, is taken. Where the driver is already the
strongest of its family, or no size clears the margin, the driver keeps its size and
``insert_buffer`` puts a ``sg13g2_buf_16`` at its output. The nets and what was done to each go
to ``eco_electrical.rpt``, and the counts to ``eco.rpt``. Legalization, the rewiring of changed
nets and the incremental route that follow were left as they were.

``insert_buffer`` leaves the extracted wire on the net between the driver and the new buffer. The
driver then timed as if it still drove the whole route, and the setup repair would have chased the
read-out path at -1.08 ns, a path that meets once routed. The step drops that net's parasitics and
times the design again, so that both sides of each buffer carry no wire until the next extraction,
as every other net changed by the ECO does. The setup repair then began at -0.886 ns, where the
third pass's ECO began at -2.586 ns.

The run
-------

The flow of 666c4f6 ran on a copy of the routed database of the third pass (35f81fb,
``droute.odb``) in a build folder of its own::

   FLOW_BUILD=<build folder> STAGE_THREADS=4 ROUTE_THREADS=4 openroad -exit flow/eco.tcl

The step found the five nets. All five were buffered, four because their drivers were already
the strongest of their family and one because ``sg13g2_nor2_2`` brings the SRAM pin to 0.52 ns
on the same extraction (read in a separate session), inside its 0.60 ns limit but not inside the
margin::

   ECO: net _24403_, driver _52322_ sg13g2_a21oi_2, buffered with sg13g2_buf_16
   ECO: net stage3.deshuffle.tb_wdata[44], driver _48004_ sg13g2_nor2b_2, buffered with sg13g2_buf_16
   ECO: net stage3.deshuffle.tb_wdata[39], driver _53252_ sg13g2_nor2b_2, buffered with sg13g2_buf_16
   ECO: net stage3.deshuffle.tb_wdata[41], driver _48977_ sg13g2_nor2b_2, buffered with sg13g2_buf_16
   ECO: net segment_buffer[0].sram.read, driver _55029_ sg13g2_nor2_1, buffered with sg13g2_buf_16
   ECO: 5 nets over their slew or load limits, 0 sized, 5 buffered, 0 pins still over (6.1 min)

The incremental route left no violation. One antenna round added 4 diodes. The figures are each
from the ECO's own extraction (``eco.rpt``). The middle column is the third pass's ECO, which ran
the unchanged script on the same database at 8 and 12 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (35f81fb)
     - ECO of 35f81fb
     - ECO with the mending (666c4f6)
   * - setup WNS, slow, ``func`` (ns)
     - -2.586
     - -1.277
     - -1.155
   * - setup TNS, slow, ``func`` (ns)
     - -51.8
     - -58.5
     - -53.2
   * - hold WNS, fast / slow (ns)
     - -0.005 / -0.091
     - +0.049 / +0.069
     - +0.050 / +0.068
   * - setup WNS, slow, ``shift`` (ns)
     - +0.694
     - +1.154
     - +1.138
   * - pins over the slew limit, slow
     - 16
     - 16
     - 0
   * - pins over the capacitance limit, slow
     - 1
     - 1
     - 0
   * - cells added, resized
     -
     - 26, 148
     - 31, 138
   * - nets routed again
     -
     - 594
     - 591
   * - router and antenna violations
     -
     - 0 and 0
     - 0 and 0
   * - run time, of which routing (min)
     -
     - 31.9, 20.4 at 8 and 12 threads
     - 40.4, 29.2 at 4 threads

On the extraction after the ECO the four long nets carry 0.09 to 0.20 pF of wire where they carried
0.48 to 0.59 pF, and the worst slew at their loads is 0.25 ns. The new routes do not repeat the
detours, so the buffers and the fresh routes share the gain and the run does not tell them apart.
The SRAM read enable now reads 0.083 ns. The read-out register ``queue_data[179]``, where the worst
path ended before the ECO, meets by 0.39 ns. The worst path is still the one of the third pass,
from the inverse transform's ``result_row`` register to the deshuffler's pixel registers, and it
runs through none of the five nets. Its 0.12 ns gain comes from where the setup repair and the
router landed this time, at other thread counts.

On the fourth pass's routed database
------------------------------------

The same script (392ebe9) ran on a copy of the routed database of the fourth pass (b7e0dc8,
``droute.odb``) in a build folder of its own, at 4 threads, beside that pass's own ECO, which
ran the script of b7e0dc8 without the step. The step found two nets, the SRAM read enables that
the pass's ECO left, and buffered both::

   ECO: net event_store[0].sram.read, driver _54144_ sg13g2_nor2_1, buffered with sg13g2_buf_16
   ECO: net segment_buffer[0].sram.read, driver _55029_ sg13g2_nor2_1, buffered with sg13g2_buf_16
   ECO: 2 nets over their slew or load limits, 0 sized, 2 buffered, 0 pins still over (4.2 min)

.. list-table::
   :header-rows: 1

   * - Figure (``eco.rpt``)
     - Routed (b7e0dc8)
     - ECO of b7e0dc8
     - ECO with the mending (392ebe9)
   * - setup WNS, slow, ``func`` (ns)
     - -0.874
     - -0.979
     - -0.980
   * - setup TNS, slow, ``func`` (ns)
     - -72.5
     - -71.8
     - -71.7
   * - hold WNS, fast / slow (ns)
     - +0.019 / -0.084
     - +0.052 / +0.063
     - +0.052 / +0.063
   * - pins over the slew limit, slow
     - 2
     - 2
     - 0
   * - pins over the capacitance limit, slow
     - 1
     - 0
     - 0
   * - router and antenna violations
     -
     - 0 and 0
     - 0 and 0
   * - run time, of which routing (min)
     -
     - 18.7, 10.4 at 8 and 12 threads
     - 36.9, 28.1 at 4 threads

Setup is unchanged, because its worst path, in lane 1 from ``head`` to ``wb_select``, runs
through neither net. As on the third pass's database, ``finish``, ``gds`` and the sign-off were
not run on the result.

What failed or went unchecked
-----------------------------

- The sizing branch mended no net on this database, so a net mended by sizing alone has not
  been seen through legalization and routing.
- The step reads the slow corner only. The fast corner, and the typical corner that the
  sign-off's clock slew item uses, were not looked at.
- Dropping the parasitics uses ``est::estimate_parasitic_net``, which the tool marks as meant
  for debugging, with no parasitics source set. A flow that sets one would estimate those nets
  instead.
- ``finish``, ``gds`` and the sign-off were not run on the result, so DRC and LVS of the patched
  layout are open.
