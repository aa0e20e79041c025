Top placement regions and clock trunks
======================================

The top was resynthesized from the RTL of commit dfd52c6 (each channel's skid FIFO and held
completions in its slice, pipeline registers in the ``*pipe*`` instances) and run through
placement, the clock tree and its repair with the flow of commits ddb33f8 and b07aeef, on the
partition's routed views and with four threads. Nothing was routed.

Regions
-------

``flow/nfc/place_regions.tcl`` runs after scan replacement and before global placement. It gives
each unit below an exclusive region, sized from the area of the unit's registers and of the logic
that feeds only them (measured on the netlist at run time), filled to 45%. The slices sit on their
partition's north edge as wide as its pins, the AXI4 units under their pins against the north edge,
and the queues against their SRAMs. Both queues sit beside their SRAM, because the slices leave no
room for them under it. Two rows along the north edge stay free for the ports' buffers. The
pipeline instances stay free.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - region (um)
     - lower left (um)
     - fill
   * - ``u_slice0`` to ``u_slice3``
     - 2,079 to 2,116
     - 77,644 to 77,742
     - 1,493.8 x 117.2
     - (154.1 + 1,700 n, 861.8)
     - 44%
   * - ``u_axi_wr``
     - 2,018
     - 53,902
     - 1,056.5 x 113.4
     - (2,430.7, 994.1)
     - 45%
   * - ``u_axi_rd``
     - 842
     - 27,617
     - 624.5 x 98.3
     - (3,487.2, 1,009.3)
     - 45%
   * - ``u_cpl_q``
     - 602
     - 15,176
     - 297.6 x 113.4
     - (6,080.6, 994.1)
     - 45%
   * - ``u_desc_q``
     - 1,461
     - 35,891
     - 703.7 x 113.4
     - (809.8, 994.1)
     - 45%
   * - ``u_dispatch``
     - 816
     - 15,967
     - 313.0 x 113.4
     - (1,513.4, 994.1)
     - 45%

Why the first try failed
------------------------

The first try made its fences in the floorplan stage. Scan replacement then destroys every flop
and creates its scan twin, which belongs to no group, so the fence of ``u_axi_wr`` kept 64 of its
4,493 cells (0.49% of its area) and that of ``u_cpl_q`` 17 of 762. Since OpenROAD's global and
detailed placers keep every cell outside a group out of every region, whatever the region's type,
the fences were empty walls. The 4,400 evicted registers of ``u_axi_wr`` and the slices under the
fence then shared a band of 55 um, and legalization failed on three slice registers (DPL-0036).
The regions are now made after scan replacement.

RSZ-2008 is not a matter of fence size. With full regions, the timing-driven placer's own repair
stopped again at an overflow of 0.63, on the mux that drives ``rst_n_sync`` (928 registers on the
old netlist, 1,072 on the new one). The new netlist placed timing driven without regions ran
through, so the regions trigger it, but the point inside the rebuffering was not traced. Global
placement now runs by wire length (``GPL_TIMING_DRIVEN = 0``), since the regions hold the units
that timing-driven placement was set to hold.

Four more legalization faults came up on the way, each with its fix in the flow:

* Pipeline registers whose centre fell just inside a region were joined to it by the first rule
  for added cells, and the legalizer then gave up on the whole group (DPL-0017). Only buffers,
  inverters, delay cells and ties added by repair or the tree now join a region
  (``join_regions``), in placement through ``flow/nfc/detail_place.tcl``.
* The rows within 10 um above each partition are cut for the macro keep-out, so a slice region
  starts above them.
* The output buffers at the north pins had no rows outside the regions there (DPL-0036 on 177
  cells), hence the two free rows.
* After the tree, the tree's buffers joined to a slice's region left it unplaceable (DPL-0017),
  and kept out of it, 480 of them found no site (DPL-0036). ``flow/nfc/cts.tcl`` therefore
  removes the regions before the tree is legalized. The units have no region from there on.

Clock distribution
------------------

``clk`` and ``ring_clk`` each drive a buffer at their pin, a drop to a lane 7.5 um above the
slices, and an H of ``sg13g2_buf_16`` (``sg13g2_buf_8`` for ``ring_clk``) at most 400 um apart to a
tap above each partition's clock pin. The tap drives the partition pin and a buffer that heads the
tree of the top's sinks in that quarter of the strip, which the tree builder adds with
``-clk_nets``. Each quarter is then delayed, by delay cells ahead of that buffer, until the mean
arrival at its slice's registers equals the arrival at the partition's pin plus the partition's
latency. That latency is taken from the slow view as the mean of its shortest and longest clock
paths (1.422 ns for ``clk``, 0.595 ns for ``ring_clk``). The quarters' trees came out within
0.06 ns of their targets, so no delay cell was added (``cts_balance.rpt``):

.. code-block:: text

   clk      quarter 0  partition pin 1.618  port registers 3.040  registers 2.509 to 3.302, mean 3.100, skew +0.060 ns
   clk      quarter 1  partition pin 1.614  port registers 3.036  registers 2.658 to 4.054, mean 3.047, skew +0.010 ns
   clk      quarter 2  partition pin 1.621  port registers 3.043  registers 2.749 to 3.228, mean 3.085, skew +0.042 ns
   clk      quarter 3  partition pin 1.637  port registers 3.058  registers 2.656 to 3.915, mean 3.084, skew +0.026 ns
   clk      insertion 2.509 to 4.054 ns, mean 3.049 ns, partition latency 1.422 ns
   ring_clk quarter 0  partition pin 1.879  port registers 2.474  registers 2.441 to 2.441, mean 2.441, skew -0.033 ns
   ring_clk quarter 1  partition pin 1.864  port registers 2.459  registers 2.525 to 2.573, mean 2.543, skew +0.084 ns

Results
-------

All figures are at the slow corner for setup and the fast corner for hold, from placement
parasitics. "Before" is the first routed run (``nfc-route-second``) and its placement
(``nfc-place``, run 2), on the RTL before dfd52c6.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - legalization, mean / largest move
     - 2.9 / 96.5 um
     - 3.6 / 217.3 um
   * - setup WNS after placement (ideal clocks)
     - +0.337 ns
     - -0.823 ns
   * - setup WNS after the tree and its repair
     - no violation against the 0.3 ns margin
     - +0.265 ns
   * - hold WNS after the tree's repair
     - +0.100 ns (the repair's own figure)
     - +0.100 / +0.127 / +0.133 ns (fast / typical / slow)
   * - ``clk`` insertion delay, mean / largest
     - 3.80 / 4.21 ns (4.09 ns on the worst path)
     - 3.05 / 4.05 ns
   * - slice registers against their partition's
     - +0.37 ns
     - +0.01 to +0.06 ns
   * - hold buffers from ``cts_repair``
     - 2,416 (2,458 endpoints, WNS -0.772 ns)
     - 1,446 (1,521 endpoints, WNS -0.819 ns)

The same netlist placed the way main places it (timing driven, no regions) gave +0.668 ns of setup
and moves of 3.0 / 99.9 um, so the regions and the placement by wire length cost 1.5 ns at
placement. The worst path with the regions runs inside ``u_desc_q`` (``held_data[60]`` to
``count[68]``, 33 cells, most of its delay in chains of ``sg13g2_buf_1`` fanout buffers), not
across the strip, and the repair after the tree met it. The baseline was not taken through the
tree.

``placement.png`` is the legalized placement with the regions outlined, made by ``placement.tcl``
(slices blue, ``u_axi_wr`` red, ``u_axi_rd`` orange, ``u_cpl_q`` green, the descriptor queue and the
dispatcher purple, other cells grey).

Open and unchecked
------------------

The old netlist's regions were tried too: its ``u_axi_wr`` (352,000 um2 with its logic) needs a
region 3.5 mm wide, and the placement's repair, starting from -4.34 ns, was stopped.

The largest legalization moves (74 cells over 50 um) are pipeline registers that the global placer
put in the rows of the 10 um gaps between the partitions, where they do not fit, and the wire
buffers on their nets. Removing those rows broke ``check_placement``, and a placement blockage there
counts against every region's area in the global placer, so both were dropped. Within a quarter,
the registers behind clock gates spread over up to 1.5 ns (quarter 1: 2.66 to 4.05 ns), since the
tree builder builds each gated net apart. The slice figures are against the partition's latency
from its view, not against its port registers, which only flat timing shows.

The top was synthesized by the flow's synthesis step called directly, since the build holds no
synthesis stamp of the partition and ``make nfc-synth`` would have rebuilt it. Routing, extraction,
flat timing and sign-off were not run.
