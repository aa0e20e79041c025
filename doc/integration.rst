Integration notes
=================

The subsystem is delivered as one hard block, ``nfc`` (6,820.32 x 1,134 um), that contains four
copies of the hardened channel partition ``nfc_channel`` (1,680 x 801.36 um), ``u_chan0`` to
``u_chan3`` from west to east, and two SRAMs. The team that places the subsystem sees only ``nfc``;
the partition's views are delivered as well, for hierarchical timing and for the checks of each
instance.

The figures on this page name the run that made them. The delivered views come from the release
build ``nfc-release`` (commit 762e5c4), a ``make signoff`` run from a clean checkout, in which both
levels were built from synthesis (the partition in the build of commit d6d97d2, whose stamps the
release commit found current).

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
     - 2.760 to 3.740 ns
     - 1.760 to 2.441 ns
     - 1.217 to 1.680 ns
     - ``nfc-release``
   * - ``nfc`` ``ring_clk``
     - 1.828 to 2.044 ns
     - 1.130 to 1.251 ns
     - 0.732 to 0.806 ns
     - ``nfc-release``
   * - ``nfc_channel`` ``clk``
     - 1.327 to 1.643 ns
     - 0.844 to 1.055 ns
     - 0.584 to 0.717 ns
     - ``nfc-release``
   * - ``nfc_channel`` ``ring_clk``
     - 0.516 to 0.699 ns
     - 0.329 to 0.453 ns
     - 0.227 to 0.310 ns
     - ``nfc-release``

These are the figures that ``tests/handoff/handoff_check.py`` reads from the delivered views of
the release build (``make handoff``).

Every port budget of ``nfc`` is measured from the mean clock arrival of the top's registers
(``at_mean_arrival`` in the constraints), not from the pin. This mean is the balance point: the
chip's tree must deliver ``clk`` to its registers that face ``nfc`` at the pin's arrival plus the
mean, and the spread of the views' minimum and maximum around it is skew that the budgets already
hold. The flat timing run (``tests/flat_sta``) on the databases of ``nfc-release`` measured the
means below, over the registers at the partition boundary. Typical was not run.

.. list-table:: Balance point, mean register clock latency after the ``nfc`` pin (``nfc-release``)
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - ``clk``, top registers
     - 3.037 ns
     - 1.336 ns
   * - ``clk``, partition registers (``u_chan0`` to ``u_chan3``)
     - 2.989 to 3.041 ns
     - 1.295 to 1.314 ns
   * - ``ring_clk``, top registers
     - 2.606 ns
     - 1.054 ns
   * - ``ring_clk``, partition registers (``u_chan0``, ``u_chan1``, ``u_chan3``)
     - 2.485 to 2.732 ns
     - 1.002 to 1.075 ns

The top's tree delays each quarter of the strip, and each clock gate's bank in it, to the
latency of the partition's port registers under it, so the top's ``clk`` mean stands within
0.05 ns of every partition's at slow and within 0.045 ns at fast. The flat run found ``ring_clk``
paths between the top and ``u_chan0``, ``u_chan1`` and ``u_chan3`` only.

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
stitched. The order below was traced from each ``scan_in`` on the final netlist of ``nfc-strip``.
On ``nfc-release`` the floorplan check counts the same top flops and partition chains in every
chain, and scan flush traces every chain of both levels at the lengths below (the partition's chains hold 1,069, 1,069,
1,070 and 330 flops, 3,538 in all).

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
     - 0.036% on ``VSS`` (0.034% on ``VDD``)
     - ``nfc-release``
   * - ``nfc``, own grid
     - 1%
     - 0.054% on ``VSS`` (0.054% on ``VDD``)
     - ``nfc-release``
   * - both levels together
     - 3%
     - 0.090% on ``VSS`` (0.088% on ``VDD``)
     - ``tests/ir_share`` on ``nfc-release``

The 3% covers the drop inside the block. The chip's grid up to the TopMetal2 pins needs a budget of
its own. The workload power for the grid is 26.65 mW for each partition and 129.3 mW for the
subsystem (``nfc-release``).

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
     - 57 (31 and 5 in routing, 21 in the ECO)
     - ``nfc-release``
   * - ``nfc_channel``
     - 
     - 5
     - 34 (28 in routing, 6 in the ECO)
     - ``nfc-release``, as in ``nfc_channel-diodes``

The kit's SRAM LEF gives the page buffers' inputs no gate area, so the router cannot see those
gates. Five page-buffer input pins therefore get a diode of their own, in the columns of the four
gates that the kit's stricter antenna deck flagged on the GDS of ``nfc_channel-freeze``. On the GDS
of ``nfc_channel-diodes`` before its ECO, two of the four gates are clear, and one gate in the
columns of ``A_ADDR[2]`` to ``A_ADDR[5]`` still reads 209 in ``u_page0`` and 224 in ``u_page1``
against 200, and the deck reads the same on the partition of ``nfc-release`` (see Open items). The
kit's own deck and the sign-off antenna check pass.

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
frozen. In the flat run on ``nfc-release`` every instance passes at slow and fast in both modes: the
partitions have at least +0.403 ns of setup at slow and +0.125 ns of hold at fast, the top +0.157 ns
and +0.071 ns. Against the frozen budgets every one of the 128 timed rows of the budget table is
within its budget, the closest by +0.015 ns (``cpl_credit`` into ``u_chan0``, minimum); the port
budgets document gives the table. The constraint set is used unchanged in all four positions.

Metal fill
----------

Neither level's GDS carries metal or Activ fill, only filler cells in the rows. Fill is inserted at
chip assembly with the kit's KLayout fill generator (``sg13g2_filler_ActGatP``,
``sg13g2_filler_Metal``, ``sg13g2_filler_TopMetal``), after which the density rules apply to the
chip. The kit's density deck (``run_drc.py --density_only``) measured the GDS of both levels of
the release build ``nfc-release``. It took 5 minutes on the partition and 42 minutes on the top,
on one thread each.

.. list-table::
   :header-rows: 1

   * - layer
     - ``nfc_channel``
     - ``nfc``, partitions and SRAMs merged
     - kit's minimum
   * - Activ
     - 33.02%
     - 31.62%
     - 35%
   * - GatPoly
     - 23.13%
     - 22.47%
     - 15%
   * - Metal1
     - 27.27%
     - 25.44%
     - 35%
   * - Metal2
     - 14.49%
     - 12.19%
     - 35%
   * - Metal3
     - 17.27%
     - 16.10%
     - 35%
   * - Metal4
     - 14.50%
     - 12.00%
     - 35%
   * - Metal5
     - 9.87%
     - 11.81%
     - 35%
   * - TopMetal1
     - 11.46%
     - 10.99%
     - 25%
   * - TopMetal2
     - 0%
     - 16.22%
     - 25%

Every layer but GatPoly is under the kit's minimum over the whole layout, and the deck also flags
its window rules (``AFil.g``, ``M1Fil.h`` to ``M5Fil.h``, ``M1.j`` to ``M5.j``, ``TM1.c``,
``TM2.c``) on both levels. The obstructions of the abstract cover the block, so the chip's fill
generator must be allowed to fill over it.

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
   * - fill and density
     - every metal layer and Activ of both levels below the kit's minimum, with the window rules
       flagged; no fill is inserted, and fill is done at chip assembly
     - kit's density deck on ``nfc-release``
   * - page-buffer antenna
     - stricter deck on the partition's GDS of ``nfc-release``, after its ECO: cumulative metal
       ratios of 209.0 at a page-buffer gate at x = 406.9 um and 224.2 at one at x = 1,283.2 um
       (both at y = 162 um, in ``u_page0`` and ``u_page1``), and 203.3 at a gate at (443.2,
       402.7) um, against 200; the same figures as on ``nfc_channel-diodes`` before its ECO. The
       diodes at ``A_ADDR[5]`` and ``A_BIST_ADDR[5]`` are not on the page-buffer gates' nets
     - ``nfc-release``
   * - antenna at the block's pins
     - no antenna areas in either abstract; the chip must add diodes at ``nfc``'s inputs
     - 
   * - constraint set
     - sources ``/opt/signoff/sdc.tcl``, which is not in the hand-off, for ``at_mean_arrival``
     - 
   * - timing views
     - ``VDD`` and ``VSS`` appear as plain input pins of zero capacitance, without ``pg_pin``
       groups
     - 
   * - cell counts
     - above the plan: partition 19,619 logic cells against about 17,000, top 15,522 against about
       12,000; both within the locked bound of twice the estimate
     - ``nfc-release``
