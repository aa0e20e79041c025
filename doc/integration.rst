Integration notes
=================

The subsystem is delivered as one hard block, ``nfc`` (6,820.32 x 1,134 um), that contains four
copies of the hardened channel partition ``nfc_channel`` (1,680 x 801.36 um), ``u_chan0`` to
``u_chan3`` from west to east, and two SRAMs. The team that places the subsystem sees only ``nfc``;
the partition's views are delivered as well, for hierarchical timing and for the checks of each
instance.

The figures on this page name the run that made them. The partition's figures come from
``nfc_channel-rebudget`` (commit c131e2e), which gives SIGNOFF PASS. The top has not yet been built
on that partition: every figure of the top comes from the older run ``nfc-route-second`` (commit
be34485, on the partition of ``nfc_channel-freeze``) and will change with the final build. The
top's timing views quoted here were written from the database of ``nfc-route-second`` with the
partition's views of ``nfc_channel-rebudget``.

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
asynchronous to each other. The top's tree drives its own registers and the four partition clock
pins, balanced against the insertion delay in the partition's timing view.

.. list-table:: Clock insertion delay, minimum to maximum, from the timing views
   :header-rows: 1

   * - pin
     - slow
     - typical
     - fast
     - run
   * - ``nfc`` ``clk``
     - 1.884 to 4.307 ns
     - 1.225 to 2.858 ns
     - 0.867 to 2.001 ns
     - ``nfc-route-second``
   * - ``nfc`` ``ring_clk``
     - 1.346 to 1.848 ns
     - 0.876 to 1.252 ns
     - 0.623 to 0.901 ns
     - ``nfc-route-second``
   * - ``nfc_channel`` ``clk``
     - 1.305 to 1.639 ns
     - 0.825 to 1.055 ns
     - 0.567 to 0.715 ns
     - ``nfc_channel-rebudget``
   * - ``nfc_channel`` ``ring_clk``
     - 0.518 to 0.699 ns
     - 0.332 to 0.455 ns
     - 0.230 to 0.312 ns
     - ``nfc_channel-rebudget``

Every port budget of ``nfc`` is measured from the mean clock arrival of the top's registers
(``at_mean_arrival`` in the constraints), not from the pin. This mean is the balance point: the
chip's tree must deliver ``clk`` to its registers that face ``nfc`` at the pin's arrival plus the
mean, and the spread of the views' minimum and maximum around it is skew that the budgets already
hold. The flat timing run (``tests/flat_sta``) on ``nfc-route-second`` measured the means below;
typical was not run.

.. list-table:: Balance point, mean register clock latency after the ``nfc`` pin
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - ``clk``, top registers
     - 3.799 ns
     - 1.689 ns
   * - ``clk``, partition registers (``u_chan0`` to ``u_chan3``)
     - 3.429 to 3.589 ns
     - 1.481 to 1.581 ns
   * - ``ring_clk``, top registers
     - 2.160 ns
     - 0.957 ns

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
its chains by placement. The order below is traced from each ``scan_in`` on the placed database of
``nfc-route-second``. The partition chains are counted at their length in ``nfc_channel-rebudget``
(1,069, 1,069, 1,070 and 330 flops, 3,538 in all), which has the RTL of the partition that
``nfc-route-second`` was built on.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - order from ``scan_in``
     - flops
   * - 0
     - ``clk``
     - 219 top flops, ``u_chan0`` chains 2, 1, 0
     - 3,427
   * - 1
     - ``clk``
     - 1,494 top flops, ``u_chan1`` chains 1, 0, 189 top flops
     - 3,821
   * - 2
     - ``clk``
     - 1,584 top flops, ``u_chan1`` chain 2, 3 top flops
     - 2,657
   * - 3
     - ``clk``
     - 1,222 top flops, ``u_chan2`` chains 0, 1
     - 3,360
   * - 4
     - ``clk``
     - 2,070 top flops, ``u_chan2`` chain 2, 72 top flops, ``u_chan3`` chain 0, 2 top flops
     - 4,283
   * - 5
     - ``clk``
     - 59 top flops, ``u_chan3`` chains 1, 2, 65 top flops
     - 2,263
   * - 6
     - ``ring_clk``
     - 120 top flops, ``u_chan1`` chain 3, 3 top flops, ``u_chan0`` chain 3
     - 783
   * - 7
     - ``ring_clk``
     - ``u_chan2`` chain 3, ``u_chan3`` chain 3
     - 660

The eight chains hold 21,254 flops: 7,102 of the top and 3,538 in each partition.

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
     - 0.035%
     - ``nfc_channel-rebudget``
   * - ``nfc``, own grid
     - 1%
     - 0.074% on ``VDD`` (0.063% on ``VSS``)
     - ``nfc-route-second``
   * - both levels together
     - 3%
     - 0.108% on ``VDD``
     - ``tests/ir_share`` on the two runs above

The 3% covers the drop inside the block; the chip's grid up to the TopMetal2 pins needs a budget of
its own. The workload power for the grid is 131.1 mW for the subsystem and 26.6 mW for each partition
(``nfc-route-second``, ``nfc_channel-rebudget``).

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
input and beside every gate that a partition output drives: 1,267 diodes in ``nfc-route-second``.
Inside the partition the router repairs antennas with the same diode. The kit's SRAM LEF gives the
page buffers' inputs no gate area, so five page-buffer input pins, in the columns of the four gates
that the stricter antenna deck flagged, get a diode of their own (commit c93c474, not yet built). Every input of
``nfc`` drives a buffer or a register of the top next to its pin, so the chip must put a diode on
each net that it routes to an ``nfc`` input, or check antennas on the merged GDS.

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
frozen. In that run the partitions had +0.578 ns of setup and +0.110 ns of hold in every position;
the comparison with the frozen budgets waits for the next assembled run.

Metal fill
----------

Neither level's GDS carries metal or Activ fill, only filler cells in the rows. Fill is inserted at
chip assembly with the kit's KLayout fill generator (``sg13g2_filler_ActGatP``,
``sg13g2_filler_Metal``, ``sg13g2_filler_TopMetal``), after which the density rules apply to the
chip. The kit's density deck on the partition's GDS of ``nfc_channel-freeze`` gives:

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
second of its 800 um window rules, so the top's densities are not measured. The obstructions of the abstract cover the block, so the
chip's fill generator must be allowed to fill over it.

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
   * - top setup
     - -1.577 ns at 43 endpoints in ``u_cpl_q`` and ``u_axi_wr``, whose registers are spread over the
       strip; the ECO stage stops in its detailed route
     - ``nfc-route-second``
   * - top hold
     - -0.020 ns alone and -0.074 ns flat at fast, at slice registers that capture partition outputs
     - ``nfc-route-second``
   * - top electrical and clock slew
     - an SRAM input's slew and another's load; clock slew at typical on 13 pins in ``u_axi_rd``
     - ``nfc-route-second``
   * - top on the frozen partition
     - not built; every top figure on this page and the top's hand-off views come from the older run
     - ``nfc-route-second``
   * - top rtl check
     - 14 registers of the RTL merged by synthesis and left without a partner
     - ``nfc-route-second``
   * - budget table after the rebudget
     - waits for the assembled run on the frozen partition
     - 
   * - fill and density
     - every metal layer and Activ of the partition below the kit's minimum; no fill inserted; the
       top's GDS not measured
     - ``nfc_channel-freeze``
   * - page-buffer antenna
     - four SRAM input gates at 202 to 225 against 200 in the stricter deck; diodes added at commit
       c93c474, not yet built
     - ``nfc_channel-freeze``
   * - antenna at the block's pins
     - no antenna areas in either abstract; the chip must add diodes at ``nfc``'s inputs
     - 
   * - constraint set
     - sources ``/opt/signoff/sdc.tcl``, which is not in the hand-off, for ``at_mean_arrival``
     - 
   * - timing views
     - ``VDD`` and ``VSS`` appear as plain input pins of zero capacitance, without ``pg_pin``
       groups; the top's views serve floorplanning until the top meets timing
     - 
   * - cell counts
     - above the plan (partition 19,619 logic cells against about 17,000, top 18,919 against about
       12,000)
     - ``nfc_channel-rebudget``, ``nfc-route-second``
