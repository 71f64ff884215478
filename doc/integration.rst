Integration notes
=================

Rapakivi-DVDEC is delivered as the hard macro ``dvdec``, 2,419.20 by 1,512.00 um on IHP
SG13G2, with six SRAMs inside. This note tells you what the chip around it must provide and
what the block promises at its pins. Ports and registers are specified in the interface
document, the decoding in the plan.

The figures come from the routed database of the twelfth pass, which ``make gds``
built in a clean clone at 7f18822 (run record *Twelfth pass*), from the views that the items
of ``make signoff`` made at 7f18822, and from the sign-off run of that database at a450de0,
which changes no input of any stage (``signoff run signoff/dvdec.toml --record -j 10``). That run ended ``SIGNOFF PASS``: DRC and LVS pass on
the routed layout, and the equivalence check and the comparison with the RTL, both with
``scan_en`` and ``test_mode`` at 0, pass on the routed netlist. The project's own checks leave
the open items at the end.

Pins
----

Every signal pin is a 0.28 um wide rectangle on the die edge, 0.80 um deep. The stream and
frame-store pins are on the south edge on Metal4 at a 2.88 um pitch, in the frame-store
arbiter's order, so that the arbiter's port abuts them. Two groups of 60 pins, each of
``fs_addr``, ``fs_data`` and ``in_data`` bits, enclose the nine handshake pins
``in_stream[3:0]``, ``in_last``, ``in_valid``, ``in_ready``, ``fs_valid`` and ``fs_ready``.
``in_last``, pin 65 of 129 from the west, is on the centre of the edge (x = 1,209.60 um). The
AXI4-Lite pins and ``irq`` are on the east edge and the clocks, resets and scan pins on the
west edge, both on Metal3 at a 2.94 um pitch. No pin is on the north edge. The tables give
every group of pins in edge order with the centre of its first and last pin.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Clocks
------

``clk`` (7.0 ns, 143 MHz) and ``axi_clk`` (14.0 ns, 71.5 MHz) must come from one source, with
``axi_clk`` divided by two outside the block and its rising edges aligned with every second
rising edge of ``clk`` at the block's pins. The paths between the two clocks are timed as
synchronous inside the block, with the clock uncertainty of the block's constraints (0.21 ns
for setup, 0.05 ns for hold) and derates of 5% on cells and wires. The table gives the slack
that is left on those paths at each corner, and from it the offset of ``axi_clk`` against
``clk`` at the pins that the block tolerates on top of the uncertainty. A negative entry means
that the block misses even with the edges exactly aligned.

.. include:: integration_tables.rst
   :start-after: .. begin offset
   :end-before: .. end offset

The port budgets below are counted from the mean clock arrival at the block's registers, not
from the clock pins. The sign-off run of the twelfth pass measured that mean 2.475 ns after
the pin for ``clk`` and 2.426 ns for ``axi_clk`` at the slow corner, 1.565 and 1.533 ns at the
typical corner and 1.053 and 1.036 ns at the fast corner. Your clock tree must deliver the clock to
the registers that talk to the block with the same insertion, or you must take the
difference out of the budgets. The timing models carry the insertion as clock-tree arcs.

During scan shift both clock pins must carry the same 25 MHz shift clock, in phase. Select the
shift clock ahead of the divider, because the divider's output would clock ``axi_clk`` at
half the rate and out of phase.

Resets
------

Both resets are active low. Assertion acts at once. Release is synchronized inside the block
by two flops in the reset's own clock, so you can release a reset at any time. The registers
that feed the other clock domain are cleared through their D inputs behind a two-flop
synchronizer, so hold a reset low for at least three rising edges of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Reset
     - During the reset
     - After the release
     - First access allowed
   * - ``rst_n`` alone
     - ``in_ready``, ``fs_valid`` and the AXI ready outputs are low, and segments in flight
       are dropped. An access taken from the first ``clk`` edge after ``rst_n`` falls is
       answered with SLVERR and read data 0. Every register returns to its reset value, after
       the last handshake (see the interface specification, Resets).
     - The segment writer hunts for a valid segment start and drops the words before it.
     - Stream words when ``in_ready`` is high. AXI accesses once the ready outputs return, on
       the first ``axi_clk`` edge from the sixth ``clk`` edge after ``rst_n`` rises.
   * - ``axi_rst_n`` alone
     - The AXI ready and valid outputs and ``irq`` are low, and an open transaction is
       abandoned. Decoding goes on, and every register keeps its value.
     - The ready outputs and ``irq`` return on the third ``axi_clk`` edge after the release.
       A write whose handshake completed before the reset came is applied whole, but its
       response is lost. A write whose ready was shown but whose handshake had not completed
       is dropped.
     - The next access after the ready outputs return is served normally.

``test_mode`` = 1 bypasses both reset synchronizers, so a reset then acts straight from its
pin. Hold both reset pins inactive during scan shift.

The block bounds the delay from ``rst_n`` to its synchronizer at 7.0 ns and from
``axi_rst_n`` at 14.0 ns, and times no hold on them. These bounds are not in the timing
models, so your constraints must bound the reset nets up to the pins.

Port budgets
------------

Each input is timed with a ``sg13g2_buf_4`` driving it, each output with a 10 fF load.
Input delays are the latest (max) and earliest (min) arrival at the pin after the clock edge
at the block's registers, and output delays are what the block leaves to the receiver.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports (func mode)
     - Clock
     - Input delay max, min (ns)
     - Output delay max, min (ns)
     - Left inside the block (ns)
   * - ``in_data``, ``in_valid``, ``in_last``, ``in_stream``, ``fs_ready``
     - ``clk``
     - 2.8, 0.0
     -
     - 4.2
   * - ``in_ready``, ``fs_data``, ``fs_addr``, ``fs_valid``
     - ``clk``
     -
     - 2.8, 0.0
     - 4.2
   * - AXI4-Lite inputs
     - ``axi_clk``
     - 7.0, 0.0
     -
     - 7.0
   * - AXI4-Lite outputs and ``irq``
     - ``axi_clk``
     -
     - 7.0, 0.0
     - 7.0
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - 2.8, 0.0
     -
     - 4.2
   * - ``axi_rst_n``
     - ``axi_clk``
     - 2.8, 0.0
     -
     - 11.2
   * - ``scan_out``
     - ``clk``
     -
     - 2.8, 0.0
     - 4.2

In ``shift`` mode both clocks are 40 ns and every port has 10.0 ns of input or output delay.

The neighbours must meet the other side of each budget:

- A neighbour that drives a stream or frame-store input must launch from a ``clk`` register
  and reach the pin within 2.8 ns of the clock edge at the block's registers, at the slow
  corner, and must not change it before that edge at the fast corner.
- A neighbour that receives a stream or frame-store output gets the data at the pin 4.2 ns
  after the edge at the latest. Its wire and setup must fit in 2.8 ns, and its hold less its
  wire delay must not exceed 0 ns.
- The AXI4-Lite master has 7.0 ns of each 14.0 ns ``axi_clk`` cycle on the same terms.

The timing models give the same port timing against the clock pins. The first tables sum
their arcs by port group. The last gives the slack that is left at each group with the block's
own constraints, derates and uncertainty. With the views of the twelfth pass every port meets its side of the budgets at both corners.

.. include:: integration_tables.rst
   :start-after: .. begin timing
   :end-before: .. end timing

Supplies
--------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 32 for each rail, 4.00 um wide,
interleaved at a 75.6 um pitch and running from y = 11.12 to 1,500.88 um (see the supply pin
table under Pins). The nominal supply is 1.20 V, and the block is timed at 1.08 V (slow) and
1.32 V (fast). TopMetal2 is left free over the whole block for your grid.

Your grid must run TopMetal2 straps across the block and connect to every TopMetal1 strap of
both rails with TopVia2. The workload power below is an average of about 119 mA at 1.20 V.
The sign-off run of the twelfth pass computed the static drop inside the block from that power,
with ideal supplies at its 32 pin shapes of each rail. It came to 0.10% of the supply (1.14 mV) on
``VDD`` and 0.09% (1.07 mV) on ``VSS``, against the block's own limit of 3% on each rail.
Like the power, the drop is an estimate at the typical corner. Your drop down to the straps adds
to that figure, so design your grid to the chip's total budget less the block's 3%.

Scan
----

Full scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Their lengths differ by
at most one flop. Set ``scan_en`` to 1 to shift and ``test_mode`` to 1 in every scan mode.
``test_mode`` bypasses the reset synchronizers and opens every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Chain
     - Flops
     - Clock
     - Notes
   * - 0 to 5
     - 1,573 each
     - ``clk``
     -
   * - 6
     - 1,572
     - ``clk``
     -
   * - 7
     - 1,572
     - ``clk``, then ``axi_clk``
     - 1,514 ``clk`` flops, the lockup latch ``scan_lockup_7``, then 58 ``axi_clk`` flops

The chains hold 12,582 flops and one lockup latch, as the scan stitching of the twelfth pass's
placement (65a7a82, ``make dplace``) reported them.

Power
-----

The power check of the twelfth pass's sign-off run annotated every one of the 324,560
pins with the activity of the ``workload`` test (64 segments over 16 streams, 268,583 ns) and computed
the power in ``func`` mode at the typical corner (1.20 V, 25 C). The activity comes from a
simulation without cell delays, so glitch power is left out. The power at the slow and fast
corners has not been computed, so these figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Share
     - Power (mW)
   * - Total
     - 142.5
   * - Internal, switching, leakage
     - 107.8, 34.7, 0.024
   * - Clock tree, sequential, combinational, SRAMs
     - 43.9, 67.4, 19.4, 11.9

Frame store
-----------

Each stream owns a 1 Mword (8 MB) window, selected by ``fs_addr[23:20]``. Within a window the
luminance plane has a pitch of 128 words and the chrominance planes a pitch of 64 words. A
frame store with a different layout must remap the addresses outside the block. Any remapped
chrominance pitch must be at least 23 words, because a 525/60 right-edge word covers
chrominance bytes 176 to 183 of its line and bytes 180 to 183 are padding that the block
writes as zero.

Metal fill and density
----------------------

The delivered GDS carries no metal fill. The block's DRC runs leave out the density rules
(sign-off runs of b7e0dc8, 773bf63 and the eighth to twelfth passes), and density is left to the chip-level
fill. You must therefore fill the block's area with the rest of the chip and check density at
the top level.

Hand-off views
--------------

``make views`` writes the views of the finished block to ``build/flow/views`` after the whole
flow. ``make views-final FLOW_BUILD=folder`` makes them from a finished database already in
that folder (``final.odb``, ``final.def``, ``final.gds`` and ``final.v``) without running
the stages before it. Both targets run the extract stage first, unless its SPEF files are up
to date, and every timing view is made from them. Each timing model and each mode is written
in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - File
     - Corner or mode
     - Contents and how it was made
   * - ``dvdec.gds``
     -
     - The layout, streamed from the final DEF with KLayout and merged with the kit's
       standard-cell and SRAM layouts, as the sign-off's LVS reads it. It holds the filler
       cells and no metal fill.
   * - ``dvdec.lef``
     -
     - The abstract, written by OpenROAD from the final database. It has the pins at their
       layout positions, the TopMetal1 supply straps and an obstruction over the whole die
       on each of Metal1 to Metal5 and TopMetal1. Beside each pin the obstruction on the
       pin's layer leaves a gap of 0.24 um (1.64 um on TopMetal1), narrower than any wire of
       yours with its spacing, so that no obstruction covers a pin. Where the block's own
       metal reaches into a gap, the obstruction covers it there. TopMetal2 is free.
   * - ``dvdec.v``
     -
     - The final netlist without filler cells, with the antenna diodes. It carries no supply
       ports or connections.
   * - ``dvdec_slow.lib``, ``dvdec_fast.lib``
     - slow (1.08 V, 125 C), fast (1.32 V, -40 C, SRAMs at -55 C), ``func``
     - Timing models written by OpenSTA from the routed database with that corner's
       libraries alone and its SPEF. They give the capacitance of every input, setup and hold
       at each timed input against the clock that the constraints time it on, clock-to-output
       at each output over loads from 1 fF to 1.2 pF, the clock insertion, the die's area
       and ``VDD`` and ``VSS`` as supply pins. With both corners loaded the fast model takes
       the slow corner's clock-to-output, which is why each corner has its own session.
   * - ``dvdec_slow.spef``, ``dvdec_fast.spef``
     - slow, fast
     - The routed wires of that corner, copied from the extract stage's file.
   * - ``dvdec_func.sdc``, ``dvdec_shift.sdc``
     - ``func``, ``shift``
     - The block's constraints, written by OpenSTA after the clock tree. Port delays name
       the reference register of this netlist, so they are valid for it only.

The extract stage (``make extract``) is the extraction that the ECO and the clock report also
use. OpenRCX extracts the routed database with the kit's rules, and the cut resistances are
taken from the kit's technology LEF, because the database carries the platform's via values
(a tenth of the kit's). The rules hold one process model, so the corners differ from the
nominal extraction in wire capacitance alone, by the same factors as the sign-off's SPEF:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Corner
     - Extraction
     - Capacitance
     - Resistance
   * - slow
     - ``final_slow.spef``
     - nominal times 1.12
     - nominal
   * - fast
     - ``final_fast.spef``
     - nominal times 0.88
     - nominal

The factor is carried by the unit line of each file (``*C_UNIT 1.12 PF``) and not by the
values, so your tools must apply the SPEF's units.

The models leave out the derates, the clock uncertainty, the input drivers and the output
loads, which your top-level constraints must supply. Their setup and hold values are scalars
for an ideal transition at the pin. Inputs that the ``func`` constraints never time (the
unused AXI address, protection, data and strobe bits, ``scan_en`` and ``test_mode``) have no
arcs.

``make views`` checks the views with ``scripts/check_views.py``. Every LEF pin shape must
match a pin shape and label of the GDS on the same layer, every drawn shape of the GDS on
Metal1 to Metal5 and TopMetal1 must lie under an obstruction or a pin, and the GDS must draw
nothing on TopMetal2. The netlist's ports must equal the LEF's signal pins. Each SPEF view
must be identical to the extract stage's file of its corner. Each model is held against the
routed STA of its own corner on that file (``scripts/views_sta.tcl``, ports at 0 ns against
their clock, no derates or uncertainty), with 5 ps on setup and hold and 20 ps on
clock-to-output. The STA figures name the SPEF that they were timed on, and the check fails
on any other. Each output pin of a model carries the capacitance of the block's own net to
the port, and the clock-to-output tables run over the total capacitance on the pin, so your
tools read them at your load plus the pin's capacitance, and the check does the same at the
10 fF of the constraints. The tolerance covers the model's interpolation between its load
points of 1 fF and 94 fF. ``tests/cases/views_bad.sh`` spoils copies of the views and passes
only when the check fails on each.

The views that ``make signoff`` wrote at 7f18822, from which the tables of this note come, copy
the flow's extraction of each corner. All 364 setup and hold values of each model matched the
routed STA on that extraction, and the 252 clock-to-output values came within 17.3 ps (slow)
and 6.5 ps (fast). In the same run the check failed on all 14 spoiled copies that it made; the
fifteenth, metal drawn in the gaps beside the pins, was not made, because the views draw no
metal there.

Refreshing the figures
----------------------

On a new final database, run::

   make views-final FLOW_BUILD=folder
   python3 scripts/integration_tables.py folder --source "COMMIT, make views-final" > doc/integration_tables.rst

The second command rewrites the pin, port timing, port slack and clock offset tables. Update
the commit and run named at the top of this note, the statement on port slack under Port
budgets and the check's figures under Hand-off views. The clock insertion under Clocks, the
drop under Supplies, the chains under Scan, the power and the open items come from the sign-off
run and the scan stitching report of the same database. The insertion is the mean of the
register clock arrivals (the ``sink`` rows) in the sign-off's ``sta.tsv`` of each corner in
``func`` mode.

Open items
----------

- The project's own clock report, on the finished database with the flow's extraction, finds
  ``segment_buffer[1]``'s SRAM clock leading the flops by 0.677 ns at the slow corner, over its
  upper limit of 0.65 ns. ``clk`` skew (0.276 ns slow, 0.169 ns fast), the other SRAM leads, the
  ``axi_clk`` skew and its offset from ``clk`` are within their limits. Setup and hold are met
  at every corner, and no pin exceeds a slew or capacitance limit (the sign-off run).
- Register clock pin slew at the typical corner is 62.0 ps at the worst pin, within the
  150 ps limit (the sign-off run).
- The models carry no on-chip variation and no slew dependence at the inputs.
- The kit's extraction rules have one process model, so wire resistance is nominal at both
  corners and only the capacitance is scaled (see Hand-off views).
- Scan capture has no constraints of its own. Only ``func`` and ``shift`` are timed.
- ``scan_out[7]`` is driven by an ``axi_clk`` flop at the end of chain 7, while the ``func``
  constraints time every scan output on ``clk``. The models give its arc against ``axi_clk``,
  and the views check waives the difference. The pin carries no function in ``func`` mode.
- There is no typical-corner model, and power has been computed at the typical corner only.
