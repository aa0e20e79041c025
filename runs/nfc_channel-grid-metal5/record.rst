Metal5 straps across the channel partition
==========================================

The plan's partition grid has Metal1 followpins, Metal5 straps across the whole partition and TopMetal1
straps as the supply pins. With Metal5 straps of 2 um at a 20 um pitch in the core grid, ``pdngen``
stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (9.6000, 207.6800) - (1670.4000, 227.0200) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (9.6000, 249.2600) - (1670.4000, 287.5000) on Metal1 for nets: VSS, VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

so the grid had been built with Metal5 straps over the page buffers alone. With ``set_debug_level PDN Via``
the tool reported ``Removing 1080 vias due to obstructions`` between the Metal1 and TopMetal1 shapes.
Metal1 and Metal5 both run horizontally, so a followpin reaches TopMetal1 only through a stacked via,
and ``pdngen`` drops a stack whose via box meets a Metal5 strap of either net, spacing included. Every
followpin that runs under or beside a Metal5 strap then has no connection at all, and the channel repair
that follows cannot add a strap there either.

Three trials on the scan-inserted floorplan (core rows 3.78 um, TopMetal1 straps unchanged):

.. list-table::
   :header-rows: 1

   * - Metal5 strap
     - position
     - clearance to the nearest followpin
     - result
   * - 1.6 um, VDD and VSS one row apart
     - middle of a row
     - 0.87 um
     - PDN-0179, the two followpins next to each strap unconnected
   * - 1.6 um
     - over a followpin of its own net
     - none
     - PDN-0179, that followpin unconnected
   * - 1.2 um, VDD and VSS five rows apart, 37.8 um pitch
     - middle of a row
     - 1.07 um
     - clean, both nets in one piece

The grid now uses the last of these (``flow/nfc_channel/pdn.tcl``), derived from the row height. The
offset also puts a VDD strap inside the page buffers' periphery band, where their short ``VDD!`` pins
end. The macro grid keeps only the Metal4 to Metal5 connection, so the core grid's straps serve the
page buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - Metal5 straps
     - over the page buffers only (2 um, 20 um pitch)
     - across the core (1.2 um, 37.8 um pitch, 22 VDD and 21 VSS)
   * - Metal4 to Metal5 vias on one page buffer, each net
     - not counted
     - 340
   * - ``check_power_grid`` VDD, VSS
     - connected
     - connected
   * - placed setup WNS at slow, hold WNS at fast
     - +0.788 ns, -0.205 ns
     - +0.788 ns, -0.205 ns (same netlist)

``grid_southwest.png`` shows the south-west corner: TopMetal1 straps upright, Metal5 straps across the
logic rows and the west page buffer. Static drop over this grid is judged by sign-off (``ir``).
