Integration notes
=================

Rapakivi-DVDEC is delivered as a hard macro (GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and SDC). This note lists what the chip around it must provide. Ports and
registers are specified in the interface document.

Clocks
------

``axi_clk`` must be ``clk`` divided by two outside the block, with its rising edges aligned
with every second rising edge of ``clk`` at the block's pins. Paths between the two clocks are
timed as synchronous inside the block, so the chip must deliver both with the same insertion
delay to the pins, within the clock uncertainty of 0.21 ns (setup) and 0.05 ns (hold) that
the block's constraints assume.

During scan shift both clock pins must carry the same 25 MHz shift clock, in phase. The chip's
test clocking has to select the shift clock ahead of its divider, because the divider output
alone would clock ``axi_clk`` at half the rate and out of phase. Hold ``rst_n`` and
``axi_rst_n`` inactive during shift, and set ``test_mode`` to 1 for every scan mode.

Frame store
-----------

Each stream owns a 1 Mword (8 MB) window, selected by ``fs_addr[23:20]``. Within a window the
luminance plane has a pitch of 128 words and the chrominance planes a pitch of 64 words. A
frame store with a different layout must remap the addresses outside the block. Any remapped
chrominance pitch must be at least 23 words, because a 525/60 right-edge word covers
chrominance bytes 176 to 183 of its line and bytes 180 to 183 are padding that the block
writes as zero.

Pins and floorplan
------------------

The stream and frame-store pins are on the south edge in the frame-store arbiter's order on
Metal4 at a 2.88 um pitch, with ``in_last``, the middle handshake pin, on the centre of the
edge, so that the arbiter's port abuts them. The AXI4-Lite pins and ``irq`` are on the east edge, and the clocks, resets
and scan pins on the west edge, all on Metal3. The port budgets are 2.8 ns of input and output
delay on the stream and frame-store ports and 7.0 ns on the AXI ports, against the mean clock
arrival at the block's registers. Each output is driven by a buffer at the pin and each input
sees one buffer.

Power
-----

The block's supply pins are its TopMetal1 straps. TopMetal2 is left free for the chip's grid,
which must connect to every TopMetal1 strap. The block keeps its static drop within 3% of the
supply on each rail, measured from its TopMetal1 pins. The chip's own drop down to those pins
adds to that figure, so the chip's grid must be designed to the chip's total budget less 3%.

Hand-off views
--------------

``make views`` writes the views of the finished block to ``build/flow/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``dvdec.gds``
     - the layout, streamed with KLayout from the final database
   * - ``dvdec.lef``
     - the abstract: pins on Metal3 and Metal4, supply pins on TopMetal1, obstructions up
       to TopMetal1
   * - ``dvdec.v``
     - the final netlist without fill cells
   * - ``dvdec_slow.lib``, ``dvdec_fast.lib``
     - timing models of ``func`` mode, each written with only its own corner loaded
   * - ``dvdec_slow.spef``, ``dvdec_fast.spef``
     - the extracted wires. The kit's extraction rules hold one process model, so both files
       carry the same values.
   * - ``dvdec_func.sdc``, ``dvdec_shift.sdc``
     - the block's constraints for each mode, as written after the clock tree, standing alone

The timing models leave out the input driver, so your top-level constraints must set it. The
mode constraints name registers of this netlist and are valid for it only.
