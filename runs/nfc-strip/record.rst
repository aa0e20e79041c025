Top on the slice storage, regions and clock trunks
==================================================

The first assembled top (``nfc-route-second``) missed setup by 1.577 ns at slow, because the skid
storage of all four channels in ``nfc_axi_wr`` and their held completions in ``nfc_cpl_q`` spread
over 2.7 to 3.6 mm of the strip. This run is the top rebuilt from synthesis on the changed data
path (design review DR-12 and DR-13), on the partition of ``nfc_channel-diodes``:

* each channel's skid FIFO (8 beats, the credit round trip) and held completions in its own slice,
  a write merge that pulls one burst at a time by tokens into a 6-item landing FIFO, a completion
  queue that takes one completion at a time, and a register stage for every partition width that
  a path crosses beyond the first (commits 69ef84e to d768239)
* a register on every SRAM pin, and synthesis without state re-encoding (``-nofsm``)
* the top's scan chains never end in a partition (``flow/nfc/ports.tcl``), since a partition's
  last scan flop drives its output 2.9 ns after the clock and placement read -0.267 ns at
  ``scan_out[0]``
* placement regions for the slices and the central units, and own clock trunks balanced to the
  partitions' latency (``runs/nfc-regions``)
* the ECO stage between routing and the final stage, which also moves SRAM registers to their pins

The same RTL was also taken through routing with the previous placement and tree (no regions,
timing-driven placement, the stock tree below the root), as a comparison. Both runs used six
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc-route-second`` (be34485)
     - new RTL, previous placement and tree
     - this run (regions, trunks)
   * - setup WNS after placement, ideal clocks
     - +0.337 ns
     - +0.215 ns
     - -0.827 ns
   * - setup WNS after the tree's repair
     - met the 0.3 ns margin
     - +0.064 ns
     - +0.122 ns
   * - hold buffers from the tree's repair
     - 2,416
     - 1,941
     - 1,450
   * - global route overflow, setup WNS
     - 0, met
     - 0, +0.341 ns
     - 0, +0.301 ns
   * - extracted, before the ECO: setup slow, hold slow / typ / fast
     - -1.577, +0.154 / +0.050 / -0.020 ns
     - +0.073, -0.017 / -0.009 / -0.005 ns
     - +0.012, -0.079 / +0.033 / +0.046 ns
   * - ECO
     - 
     - 76 SRAM registers moved, 28 hold buffers, 20 min
     - 26 SRAM registers moved, 6 hold buffers, 20 min
   * - extracted, final: setup slow, hold slow / typ / fast
     - 
     - +0.072, +0.093 / +0.057 / +0.039 ns (after the ECO)
     - +0.117, +0.067 / +0.045 / +0.025 ns
   * - ``clk`` insertion at slow, mean / largest
     - 3.80 / 4.21 ns
     - not measured
     - 3.05 / 4.06 ns (placement parasitics)
   * - slice registers against their partition's port registers
     - +0.37 ns
     - not measured
     - -0.025 to +0.025 ns (placement parasitics)

The regions cost 1 ns of setup at placement, where global placement runs by wire length, and the
repairs after the tree and at global routing recovered it. The tree's report gives each quarter's
balance:

.. code-block:: text

   clk      quarter 0  partition pin 1.619  port registers 3.077  registers 2.510 to 3.302, mean 3.102, skew +0.025 ns
   clk      quarter 1  partition pin 1.615  port registers 3.073  registers 2.659 to 4.055, mean 3.047, skew -0.025 ns
   clk      quarter 2  partition pin 1.622  port registers 3.080  registers 2.750 to 3.228, mean 3.086, skew +0.006 ns
   clk      quarter 3  partition pin 1.637  port registers 3.095  registers 2.657 to 3.915, mean 3.085, skew -0.010 ns
   ring_clk quarter 0  partition pin 1.884  port registers 2.482  registers 2.447 to 2.447, mean 2.447, skew -0.035 ns
   ring_clk quarter 1  partition pin 1.869  port registers 2.467  registers 2.530 to 2.579, mean 2.549, skew +0.082 ns

Two faults of the flow showed in this run and are fixed after it:

* The trunk's nets were named after the buffers that drive them, 54 of them. Every SPEF reader then
  took the nets' nodes for the buffers' pins and dropped their parasitics (STA-1652), the ECO's
  reads included. The final stage now renames such nets before it writes the SPEF, and the
  figures of the final row above come from that.
* Placement's repair put split and rebuffer cells on gated clock nets as if they were data nets,
  one with 32 clock pins against the kit's fanout limit of 8, and the tree builder took them for
  sinks. The tree stage now removes them before it builds the trees (commit 9dd8cb8); this run
  predates that.
