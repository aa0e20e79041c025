Integration notes
=================

The subsystem is delivered as one hard block, ``nfc``, that contains four copies of the hardened
channel partition ``nfc_channel``. Chip integration sees only ``nfc``. This page lists what the block
needs from its surroundings and what is handed over.

Hand-off views
--------------

``make views`` writes each level's abstract and timing views from its routed database, and the
final stage of each level its netlist, parasitics for each corner and GDS. The top's views are
written from a top that does not yet meet timing, so they serve floorplanning and are not yet a
sign-off view.

.. list-table::
   :header-rows: 1

   * - view
     - ``nfc``
     - ``nfc_channel``
   * - layout
     - ``build/nfc/6_final.gds``
     - ``build/nfc_channel/6_final.gds``
   * - abstract
     - ``build/nfc/views/nfc.lef``
     - ``build/nfc_channel/views/nfc_channel.lef``
   * - timing
     - ``build/nfc/views/nfc_{slow,typ,fast}.lib``
     - ``build/nfc_channel/views/nfc_channel_{slow,typ,fast}.lib``
   * - netlist
     - ``build/nfc/6_final.v``
     - ``build/nfc_channel/6_final.v``
   * - parasitics
     - ``build/nfc/6_final_{slow,typ,fast}.spef``
     - ``build/nfc_channel/6_final_{slow,typ,fast}.spef``
   * - constraints
     - ``constraints/nfc/func.sdc``, ``shift.sdc``
     - ``constraints/nfc_channel/func.sdc``, ``shift.sdc``

Each timing view is written in a session with one corner loaded, from the constraints without
``set_driving_cell``, so that the fast view carries the fast clock-to-output.

Placement and pins
------------------

``nfc`` is placed in orientation R0. The AXI4 master pins are at the centre of the north edge in the
buffer manager's bit order, the descriptor pins at the west end and the completion pins at the east
end, in the CPU complex's order; the ring, clock, reset and scan pins lie between them. The order is
produced by ``flow/nfc/pins.tcl`` and is the one to connect to. Each PHY port ``phyN_*`` is on the
south edge, directly under the PHY pins of ``u_chanN``, so the PHY macro of channel N is placed south
of that partition.

Clocks and resets
-----------------

``clk`` (117.5 MHz) and ``ring_clk`` (25 MHz) enter at the north centre and are asynchronous to each
other. Both resets are asserted asynchronously and released inside the block, in each clock's own
domain, so they may come straight from the reset controller. The buffer manager must share ``rst_n``
with ``nfc``, because an AXI4 burst in flight at reset is abandoned. In scan mode (``scan_mode`` = 1)
the resets bypass their synchronizers and are taken straight from the pins.

Power
-----

``nfc`` has one supply pair, ``VDD`` and ``VSS``, with pins on TopMetal2 straps across the whole block.
Signals use Metal1 to Metal5 only, so TopMetal1 and TopMetal2 above the block are free for the chip's
grid apart from the block's own straps. The static IR-drop limit of 3% per rail is shared as 2% inside
each partition and 1% in the top.

Scan
----

Full scan with eight chains at the top (``scan_in[7:0]``, ``scan_out[7:0]``), one clock domain per
chain, each partition's four chains (three on ``clk`` of 1,221 to 1,222 flops, one on ``ring_clk`` of
330) reached through the top's. Shift runs at 25 MHz on both clocks with ``scan_en`` and ``scan_mode``
high. On the placed top the eight chains hold 23,078 flops, from 660 to 4,606 a chain.

Firmware
--------

After ``rst_n``, descriptors may be offered at once: the top holds them until the channels have brought
their dies up and granted credits. Bus timing defaults to NV-DDR timing mode 2 at 8.51 ns. Other values
are written over the ring and take effect at the next write of ``COMMIT``. Order is kept per die only;
an operation that depends on another die's result must wait for that result's completion.

Fill and density
----------------

Neither level's GDS carries metal fill yet, only filler cells in the rows. The kit's density deck,
run on the partition's GDS, finds every metal layer and Activ below its minimum density (Metal2
14.4% against 35%, for example). Until the flow inserts fill, the block needs fill at chip level
before tape-out.
