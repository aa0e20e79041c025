Integration notes
=================

The subsystem is delivered as one hard block, ``nfc`` (6,820.32 x 1,134 um), that contains four
copies of the hardened channel partition ``nfc_channel`` (1,680 x 801.36 um), ``u_chan0`` to
``u_chan3`` from west to east, and two SRAMs. The team that places the subsystem sees only ``nfc``;
the partition's views are delivered as well, for hierarchical timing and for the checks of each
instance.

The figures on this page name the run that made them. The delivered views come from the release
build ``nfc-strip`` (commit 5472116), in which the top is built on the partition of
``nfc_channel-diodes`` (SIGNOFF PASS at commit 1f620ae, and again in the ``make signoff`` run of
``nfc-strip``).

Hand-off views
--------------

``make handoff`` builds the views of each level from its final database into
``build/handoff/<level>`` and checks them with ``tests/handoff/handoff_check.py``. A view that is
missing, empty or inconsistent with the others fails the target. ``build/handoff/<level>.sha256``
lists the checksums of the delivered files.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/nfc`` and ``build/handoff/nfc_channel``
     - content
   * - layout
     - ``<level>.gds``
     - the level's layout with the kit's cell and SRAM layouts merged; the top's also holds the
       partition's
   * - abstract
     - ``<level>.lef``
     - size, signal pins, supply pins and obstructions
   * - timing
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - one corner each, with the clock pins' insertion delay (``min_clock_tree_path``,
       ``max_clock_tree_path``)
   * - netlist for LVS
     - ``<level>_power.v``
     - final netlist with ``VDD`` and ``VSS`` on every cell and macro, fill cells left out
   * - netlist for simulation
     - ``<level>.v``
     - final netlist without supplies, fill cells left out
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - extracted, with the capacitance scaled 1.12 at slow and 0.88 at fast
   * - constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc`` and the files they read
     - the level's constraint set, byte for byte as signed off

Each timing view is written in a session with only its own corner loaded, because with several
corners loaded the fast view takes the slow corner's delays. The check rejects a set whose
insertion delays do not fall from slow to typical to fast.

Placement and pins
------------------

``nfc`` is placed in orientation R0. Every signal pin is on Metal4 at the north or south edge; the
pin order document gives every pin's edge and position, and the floorplan check holds the layout to
it. The AXI4 master is at the centre of the north edge, the descriptor and ring pins at its west
end and the completion pins at its east end. Each PHY port ``phyN_*`` is on the south edge directly
under the PHY pins of ``u_chanN``, so the PHY macro of channel N is placed south of that partition.

Clocks
------

``clk`` (117.5 MHz) and ``ring_clk`` (25 MHz) enter at the centre of the north edge and are
asynchronous to each other. Each clock drives a buffer at its pin and a trunk along the strip to a
tap over each partition's clock pin. A tap drives the partition's pin and the tree of the top's
registers in that quarter of the strip, which is delayed until the quarter's mean register arrival
equals the arrival at the partition's pin plus the partition's latency from its timing view.

.. list-table:: Clock insertion delay, minimum to maximum, from the timing views
   :header-rows: 1

   * - pin
     - slow
     - typical
     - fast
     - run
   * - ``nfc`` ``clk``
     - 2.391 to 3.998 ns
     - 1.535 to 2.509 ns
     - 1.066 to 1.677 ns
     - ``nfc-strip``
   * - ``nfc`` ``ring_clk``
     - 1.832 to 2.051 ns
     - 1.129 to 1.251 ns
     - 0.732 to 0.808 ns
     - ``nfc-strip``
   * - ``nfc_channel`` ``clk``
     - 1.327 to 1.643 ns
     - 0.844 to 1.055 ns
     - 0.584 to 0.717 ns
     - ``nfc_channel-diodes``
   * - ``nfc_channel`` ``ring_clk``
     - 0.516 to 0.699 ns
     - 0.329 to 0.453 ns
     - 0.227 to 0.310 ns
     - ``nfc_channel-diodes``

Every port budget of ``nfc`` is measured from the mean clock arrival of the top's registers
(``at_mean_arrival`` in the constraints), not from the pin. This mean is the balance point: the
chip's tree must deliver ``clk`` to its registers that face ``nfc`` at the pin's arrival plus the
mean, and the spread of the views' minimum and maximum around it is skew that the budgets already
hold. The flat timing run (``tests/flat_sta``) on the databases of ``nfc-strip`` measured the means
below, over the registers at the partition boundary. Typical was not run.

.. list-table:: Balance point, mean register clock latency after the ``nfc`` pin (``nfc-strip``)
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - ``clk``, top registers
     - 2.902 ns
     - 1.276 ns
   * - ``clk``, partition registers (``u_chan0`` to ``u_chan3``)
     - 2.924 to 3.028 ns
     - 1.260 to 1.308 ns
   * - ``ring_clk``, top registers
     - 2.518 ns
     - 1.022 ns
   * - ``ring_clk``, partition registers (``u_chan0``, ``u_chan1``, ``u_chan3``)
     - 2.489 to 2.757 ns
     - 1.003 to 1.073 ns

The top's ``clk`` mean lies 0.126 ns below that of ``u_chan0`` at slow in ``nfc-strip``, because
the quarters were balanced on placement parasitics and on the gated majority of their registers.
With the gated banks balanced (commit 96b6ead, run ``nfc-strip-banks``, not yet signed off) the top's
mean is 2.995 ns against 2.968 to 3.006 ns in the partitions. The flat run found ``ring_clk`` paths between the top and
``u_chan0``, ``u_chan1`` and ``u_chan3`` only.

Resets
------

``rst_n`` (``clk`` domain) and ``ring_rst_n`` (ring domain) are active low, asserted
asynchronously and released in each clock's own domain inside each level, so they may come straight
from the reset controller. The raw resets are bounded to their synchronizers by one ``clk`` period.
In scan mode (``scan_mode`` = 1) the resets bypass their synchronizers and are taken from the pins.
The interface specification (section Resets) gives the cycle of the first transfer after each
release. A reset of one domain alone does the following at the ports:

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - ``desc_*``
     - ``desc_ready`` low; it may rise 3 cycles after release, and a descriptor is then held until
       its channel has brought its dies up and granted credits
     - unaffected
   * - ``cpl_*``
     - ``cpl_valid`` low; no completion until a descriptor has completed
     - unaffected
   * - ``m_axi_*``
     - every valid low; a burst in flight is abandoned
     - unaffected
   * - ``phyN_*``
     - every chip enable high and ``phy_ddr`` high; after release each channel resets its dies in
       SDR mode 0 and sets NV-DDR timing mode 2 before it takes commands
     - unaffected; the channels keep the timing they have until the next commit
   * - ``ring_in_*``, ``ring_out_*``
     - unaffected; the ring registers keep their values
     - ``ring_out_valid`` low and ``ring_in_*`` ignored; after release a packet that starts in ring
       cycle 4 or later is taken, one that starts earlier is dropped whole

The buffer manager must share ``rst_n`` with ``nfc``, because a burst abandoned at reset is not
resumed. After ``ring_rst_n`` alone, the ring registers hold their defaults, and a following
``rst_n`` alone brings the channels up with the default timing.

Scan
----

Full scan runs on eight top chains (``scan_in[7:0]``, ``scan_out[7:0]``), one clock domain each,
shifted at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` high. Each partition has four
chains of its own (chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``), which the top stitches into
its chains by placement. A partition segment that would end a chain is moved to the head of that
chain, because a partition's last scan flop drives its output 2.9 ns after the clock, too late for
the ``scan_out`` budget across the strip. Chain 7 holds partition segments only and is left as
stitched. The order below is traced from each ``scan_in`` on the final netlist of ``nfc-strip``,
and the partition chains are counted on that of ``nfc_channel-diodes`` (1,069, 1,069, 1,070 and 330
flops, 3,538 in all).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - order from ``scan_in``
     - flops
   * - 0
     - ``clk``
     - ``u_chan0`` chains 0, 1, 2, 310 top flops
     - 3,518
   * - 1
     - ``clk``
     - 1,862 top flops, ``u_chan1`` chains 0, 1, 11 top flops
     - 4,011
   * - 2
     - ``clk``
     - ``u_chan1`` chain 2, 1,175 top flops
     - 2,245
   * - 3
     - ``clk``
     - 1,340 top flops, ``u_chan2`` chain 1, 1 top flop, ``u_chan2`` chain 0, 148 top flops
     - 3,627
   * - 4
     - ``clk``
     - 1,149 top flops, ``u_chan2`` chain 2, 5 top flops, ``u_chan3`` chain 0, 8 top flops
     - 3,301
   * - 5
     - ``clk``
     - ``u_chan3`` chains 2, 1, 708 top flops
     - 2,847
   * - 6
     - ``ring_clk``
     - ``u_chan0`` chain 3, ``u_chan1`` chain 3, 123 top flops
     - 783
   * - 7
     - ``ring_clk``
     - ``u_chan2`` chain 3, ``u_chan3`` chain 3
     - 660

The eight chains hold 20,992 flops: 6,840 of the top and 3,538 in each partition.

Supply
------

``nfc`` has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the top's TopMetal2 straps:
horizontal, 5 um wide, each supply at a pitch of 60 um (19 ``VDD`` and 20 ``VSS`` straps), each
running the width of the core from x = 20.16 to 6,800.16 um. In the strip and the south band they
reach the Metal1 followpins through TopMetal1 straps (3 um at a pitch of 50 um), and over each
partition they connect straight to the partition's supply pins.
The partition's own pins are vertical TopMetal1 straps, 3 um wide at a pitch of 50 um, 34 of
each supply; its grid also has Metal5 straps across the whole partition that cross the SRAMs'
Metal4 supply pins. Signal pins of both levels are on Metal4.

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured, worst rail
     - run
   * - ``nfc_channel``
     - 2%
     - 0.036%
     - ``nfc_channel-diodes``
   * - ``nfc``, own grid
     - 1%
     - 0.060% on ``VDD`` (0.048% on ``VSS``)
     - ``nfc-strip``
   * - both levels together
     - 3%
     - 0.094% on ``VDD`` (0.083% on ``VSS``)
     - ``tests/ir_share`` on ``nfc-strip``

The 3% covers the drop inside the block. The chip's grid up to the TopMetal2 pins needs a budget of
its own. The workload power for the grid is 26.65 mW for each partition (``nfc_channel-diodes``)
and 127.3 mW for the subsystem (``nfc-strip``).

Keep-outs and routing layers
----------------------------

The abstract of ``nfc`` obstructs every layer from Metal1 to TopMetal2 over x = 20.16 to 6,800.16 um
and the whole height of the block, apart from the supply pins. Nothing of the chip may be placed or
routed over the block. The chip reaches the supply straps at their west and east ends, in the 20.16
um margins, and the signal pins from outside the north and south edges. The PHY macros go south of
the block, each under its partition's pins.

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signal routing
     - signal pins
     - supply grid
   * - ``nfc_channel``
     - Metal2 to Metal5 (Metal1 inside cells)
     - Metal4
     - Metal1 followpins, Metal5 and TopMetal1 straps; pins on TopMetal1
   * - ``nfc``
     - Metal2 to Metal5 (Metal1 inside cells)
     - Metal4
     - Metal1 followpins, Metal5 over the SRAMs, TopMetal1 and TopMetal2 straps; pins on
       TopMetal2

Antenna
-------

Neither level's abstract states antenna areas, so a router outside a level cannot see the gates and
wires behind its pins. The top therefore places a diode (``sg13g2_antennanp``) beside every partition
input and beside every gate that a partition output drives. The router repairs antennas with the
same diode at both levels.

.. list-table:: Diodes
   :header-rows: 1

   * - level
     - at partition pins
     - at page-buffer pins
     - from the router
     - run
   * - ``nfc``
     - 1,268
     - 
     - 48
     - ``nfc-strip``
   * - ``nfc_channel``
     - 
     - 5
     - 34
     - ``nfc_channel-diodes``

The kit's SRAM LEF gives the page buffers' inputs no gate area, so the router cannot see those
gates. Five page-buffer input pins therefore get a diode of their own, in the columns of the four
gates that the kit's stricter antenna deck flagged on the GDS of ``nfc_channel-freeze``. On the GDS
of ``nfc_channel-diodes`` before its ECO, two of the four gates are clear, and one gate in the
columns of ``A_ADDR[2]`` to ``A_ADDR[5]`` still reads 209 in ``u_page0`` and 224 in ``u_page1``
against 200 (see Open items). The kit's own deck and the sign-off antenna check pass.

Every input of ``nfc`` drives a buffer or a register of the top next to its pin, so the chip must
put a diode on each net that it routes to an ``nfc`` input, or check antennas on the merged GDS.

Constraints
-----------

Each level's constraint set has two entry files, ``func.sdc`` (functional mode) and ``shift.sdc``
(scan shift at 25 MHz), which read ``environment.sdc``, ``clk.sdc``, ``ring_clk.sdc`` and
``crossings.sdc`` from their own folder. The budgets and every exception are explained in the port
budgets document. ``environment.sdc`` sources the sign-off tool's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which every budget uses. Two variables change the set for the flow only:
``::nfc_scan_free`` leaves the scan controls free, and ``::nfc_timing_view`` leaves out the driving
cells when a timing view is written. Both stay unset for sign-off.

The partition's set serves every position, ``u_chan0`` to ``u_chan3``, without a copy or an edit for
any instance: every partition port meets a register of the top next to its pin, and the outer
instances' longer buses lie between registers inside the top, so the port budgets are the same in
all four places. The set is used in these ways:

- Alone: the partition's netlist, SPEF and ``constraints/nfc_channel`` sign the partition off, once
  for all four instances, since they share one layout.
- Hierarchical: the top is timed with ``constraints/nfc`` and each instance by the partition's
  timing view of the same corner, which was written from the partition's set.
- Flat: ``tests/flat_sta/run.sh`` links both levels' netlists, reads the partition's own SPEF onto
  each of the four instances and the top's SPEF, and times them under ``constraints/nfc``.
- Budgets: ``tests/budget_table/run.sh`` reads the partition's set unchanged and compares every port
  budget with the flat delay outside the partition, per port and per instance.

The partition's budgets were rebudgeted once from the flat run on ``nfc-route-second`` and are
frozen. In the flat run on ``nfc-strip`` every instance passes at slow and fast in both modes: the
partitions have at least +0.469 ns of setup at slow and +0.125 ns of hold at fast, the top +0.117 ns
and +0.023 ns. Against the frozen budgets 39 of 136 rows are over in ``nfc-strip`` and 9 in
``nfc-strip-banks`` (see Open items). The constraint
set stays as it is, and the misses are fixed in the top.

Metal fill
----------

Neither level's GDS carries metal or Activ fill, only filler cells in the rows. Fill is inserted at
chip assembly with the kit's KLayout fill generator (``sg13g2_filler_ActGatP``,
``sg13g2_filler_Metal``, ``sg13g2_filler_TopMetal``), after which the density rules apply to the
chip. The only densities measured so far are those of the kit's density deck on the partition's GDS
of ``nfc_channel-freeze``. Neither the partition of ``nfc_channel-diodes`` nor the top of
``nfc-strip`` has been measured.

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - kit's minimum
   * - Metal1
     - 27.2%
     - 35%
   * - Metal2
     - 14.4%
     - 35%
   * - Metal3
     - 17.1%
     - 35%
   * - Metal4
     - 14.5%
     - 35%
   * - Metal5
     - 9.9%
     - 35%
   * - TopMetal1
     - 11.5%
     - 25%
   * - TopMetal2
     - 0%
     - 25%
   * - Activ
     - 33.0%
     - 35%

A run of the deck on the top's GDS of ``nfc-route-second`` was stopped after 24 minutes, in the
second of its 800 um window rules. The obstructions of the abstract cover the block, so the chip's
fill generator must be allowed to fill over it.

Firmware
--------

After ``rst_n``, descriptors may be offered at once: the top holds them until the channels have
brought their dies up and granted credits. Bus timing defaults to NV-DDR timing mode 2 at 8.51 ns.
Other values are written over the ring and take effect at the next write of ``COMMIT``. Order is
kept per die only; an operation that depends on another die's result must wait for that result's
completion.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run
   * - top electrical
     - fanout up to 32 against 8 on 20 split and rebuffer cells that placement's repair put on gated
       clock nets, and 16 on one tree root; load up to 98.4 fF against 64 at ``u_desc_ram``
       ``A_DOUT[7]`` and four more of its outputs. The tree stage removes the split cells from
       commit 9dd8cb8 on, and the ECO joins an SRAM pin's buffers and diodes to its registers from
       commit aee4bbb on, neither built yet
     - ``nfc-strip``
   * - top clock slew
     - over 150 ps at typical on the register clock pins behind those split cells, up to 0.553 ns at
       ``u_wr_pipe0``, with the same cause and fix
     - ``nfc-strip``
   * - budget table
     - 39 of 136 rows over the frozen budgets: the north inputs' minimum by up to 0.309 ns (slice
       port registers in gated banks clocked up to 0.78 ns early), the PHY outputs' maximum by up to
       0.067 ns and the PHY inputs' minimum by up to 0.027 ns (the top's mean latency 0.126 ns below
       the partition's). With the gated banks balanced, 9 rows stay over, by at most 0.033 ns
     - ``nfc-strip``, ``nfc-strip-banks``
   * - fill and density
     - every metal layer and Activ of the partition below the kit's minimum, no fill inserted; the
       partition of ``nfc_channel-diodes`` and the top not measured
     - ``nfc_channel-freeze``
   * - page-buffer antenna
     - stricter deck: the gate at 397.3 um from the macro's west edge reads 209 in ``u_page0`` and 224
       in ``u_page1`` against 200, because the diodes at ``A_ADDR[5]`` and ``A_BIST_ADDR[5]`` are not
       on its net, and a hold buffer's input (``hold12142``) reads 203. The deck was run before the
       ECO and not again after it
     - ``nfc_channel-diodes``
   * - antenna at the block's pins
     - no antenna areas in either abstract; the chip must add diodes at ``nfc``'s inputs
     - 
   * - constraint set
     - sources ``/opt/signoff/sdc.tcl``, which is not in the hand-off, for ``at_mean_arrival``
     - 
   * - timing views
     - ``VDD`` and ``VSS`` appear as plain input pins of zero capacitance, without ``pg_pin``
       groups; the top's views serve floorplanning until the top passes sign-off
     - 
   * - cell counts
     - above the plan: partition 19,619 logic cells against about 17,000, top 15,522 against about
       12,000
     - ``nfc-strip``
