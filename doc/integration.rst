Integration notes
=================

The subsystem is delivered as one hard block, ``nfc`` (6,820.32 x 1,134 um), that contains four
copies of the hardened channel partition ``nfc_channel`` (1,680 x 801.36 um), ``u_chan0`` to
``u_chan3`` from west to east, and two SRAMs. The team that places the subsystem sees only ``nfc``;
the partition's views are delivered as well, for hierarchical timing and for the checks of each
instance.

The figures on this page name the run that made them. The delivered views come from the release
build ``nfc-1.0.1`` (commit 1791042), a ``make signoff`` run from a clean checkout into an empty
build folder, in which both levels were built from synthesis. Its partition is the partition of
the earlier release build ``nfc-release`` to the last shape (the same DEF), so figures of the
partition measured on ``nfc-release`` hold for it.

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
     - size, signal pins with their antenna areas, supply pins and obstructions
   * - timing
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - one corner each, with the clock pins' insertion delay (``min_clock_tree_path``,
       ``max_clock_tree_path``), a voltage map, ``pg_pin`` groups for ``VDD`` and ``VSS``, and
       related power and ground pins on every signal pin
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
     - ``sdc/func_slow.sdc`` to ``sdc/shift_fast.sdc``
     - one self-contained file for each mode and corner, with the port delays resolved to the
       numbers of the build

Each timing view is written in a session with only its own corner loaded, because with several
corners loaded the fast view takes the slow corner's delays. The check rejects a set whose
insertion delays do not fall from slow to typical to fast.

The timing views are written by OpenROAD, which lists ``VDD`` and ``VSS`` as plain inputs.
``flow/scripts/liberty_supplies.py`` turns them into ``pg_pin`` groups (``primary_power`` and
``primary_ground``), adds a voltage map at the corner's voltage (1.08, 1.20 and 1.32 V) and relates
every signal pin to both supplies. The top's own flow keeps reading the partition's views as
OpenROAD wrote them. The check fails on a view without the voltage map, either ``pg_pin`` group or
a related pin, and on a view that still has a supply as a signal pin.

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
     - 2.766 to 3.755 ns
     - 1.764 to 2.450 ns
     - 1.220 to 1.685 ns
     - ``nfc-1.0.1``
   * - ``nfc`` ``ring_clk``
     - 1.831 to 2.052 ns
     - 1.132 to 1.255 ns
     - 0.733 to 0.808 ns
     - ``nfc-1.0.1``
   * - ``nfc_channel`` ``clk``
     - 1.327 to 1.643 ns
     - 0.844 to 1.055 ns
     - 0.584 to 0.717 ns
     - ``nfc-1.0.1``
   * - ``nfc_channel`` ``ring_clk``
     - 0.516 to 0.699 ns
     - 0.329 to 0.453 ns
     - 0.227 to 0.310 ns
     - ``nfc-1.0.1``

These are the figures that ``tests/handoff/handoff_check.py`` reads from the delivered views of
the release build (``make handoff``).

Every port budget of ``nfc`` is measured from the mean clock arrival of the top's registers
(``at_mean_arrival`` in the constraints), not from the pin. This mean is the balance point: the
chip's tree must deliver ``clk`` to its registers that face ``nfc`` at the pin's arrival plus the
mean, and the spread of the views' minimum and maximum around it is skew that the budgets already
hold. The flat timing run (``tests/flat_sta``) on the databases of ``nfc-1.0.1`` measured the
means below, over the registers at the partition boundary. Typical was not run.

.. list-table:: Balance point, mean register clock latency after the ``nfc`` pin (``nfc-1.0.1``)
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - ``clk``, top registers
     - 3.034 ns
     - 1.333 ns
   * - ``clk``, partition registers (``u_chan0`` to ``u_chan3``)
     - 2.991 to 3.041 ns
     - 1.297 to 1.314 ns
   * - ``ring_clk``, top registers
     - 2.616 ns
     - 1.056 ns
   * - ``ring_clk``, partition registers (``u_chan0``, ``u_chan1``, ``u_chan3``)
     - 2.488 to 2.746 ns
     - 1.003 to 1.077 ns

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
     - ``desc_ready`` low; it rises at the third ``clk`` edge after release, and a descriptor is
       then held until its channel has brought its dies up and granted credits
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
On ``nfc-1.0.1`` the floorplan check counts the same top flops and partition chains in every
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
     - ``nfc-1.0.1``
   * - ``nfc``, own grid
     - 1%
     - 0.054% on ``VSS`` (0.054% on ``VDD``)
     - ``nfc-1.0.1``
   * - both levels together
     - 3%
     - 0.090% on ``VSS`` (0.088% on ``VDD``)
     - ``tests/ir_share`` on ``nfc-1.0.1``

The 3% covers the drop inside the block. The chip's grid up to the TopMetal2 pins needs a budget of
its own. The workload power for the grid is 26.65 mW for each partition and 129.3 mW for the
subsystem (``nfc-1.0.1``).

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

Every signal pin of both abstracts carries its antenna areas, under ``ANTENNAMODEL OXIDE1`` and on
the pin's layer (Metal4). ``ANTENNAGATEAREA`` on an input is the sum of the kit's gate areas of the
cell inputs that the pin's net reaches inside the level, and ``ANTENNADIFFAREA`` on an output, or
on an input with a diode, is the sum of the diffusion areas of its drivers and diodes.
``flow/scripts/lef_antenna.tcl`` writes them from the routed database and the cells' LEF when the
views are written, and stops on a load without a figure. The wires inside the level are not stated
(no ``ANTENNAPARTIALMETALAREA``); each input meets a cell next to its pin, and the level's own
antenna check covers them.

.. list-table:: Antenna areas of ``nfc`` (``nfc-1.0.1``)
   :header-rows: 1

   * - pins
     - count
     - figures
   * - inputs
     - 223
     - gate area 0.109 um2 on most, up to 52.3 um2; 9 inputs reach no gate (gate area 0)
   * - input with a diode
     - 1 (``scan_mode``)
     - diffusion area 8.06 um2, four diodes beside the partitions' ``scan_mode`` pins
   * - outputs
     - 313
     - diffusion area of the driver; 5 outputs also feed gates inside the level

The chip must check every net that it routes to an ``nfc`` pin with the pin's figures: the net's
metal area on each layer, cumulated up to that layer, over the pin's gate area must stay within the
kit's ratio (200 for metal without a diode, or the diffusion-dependent ratio where the pin or the
chip's net has a diode). An input with a gate area of 0 reaches no gate. A diode on every net is
not needed.

The top's flow reads the partition's figures. The top's database holds the partition as its
abstract stood at synthesis, so the tree stage gives the partition's pins the figures of the routed
view. Its obstructions are those of the routed view too: from global routing until its final stage,
the partition's router is kept out of the die's 9.6 um margins left and right of the core
(``flow/scripts/keepout.tcl``), which the abstract leaves to the chip's wiring. Without it, a tie
net of the partition ran 0.48 um into the east margin in the first release build of 1.1, and
sign-off's ``macros`` check at the top found the routed abstract 0.625 um wider on Metal1 to
TopMetal1 than the one the top was built with. On the top's final database of ``nfc-release``, OpenROAD's antenna check with these figures
found one net that it had not seen without them (``u_chan1/rst_n``, a cumulative ratio of 287.6),
and the sign-off antenna check of ``nfc-1.0.1`` checked the partition's inputs, which it had left
out for want of gate areas before, and passed. The top still places a diode
(``sg13g2_antennanp``) beside every partition input and beside every gate that a partition output
drives, since the figures leave out the wires inside the partition. The router repairs antennas with
the same diode at both levels.

.. list-table:: Diodes (``nfc-1.1-diodes``)
   :header-rows: 1

   * - level
     - at partition pins
     - at SRAM input pins
     - from the router
   * - ``nfc``
     - 1,268
     - 434
     - 74 (33 at global route, 10 in detailed routing, 31 in the first ECO round)
   * - ``nfc_channel``
     - 
     - 566
     - 70 (24 at global route, 2 in detailed routing, 44 in the ECO)

The router's antenna check reads the gate area and the Metal2 partial metal area that the kit's SRAM
LEF gives each input pin, while the kit's antenna deck made stricter (the recipe in the sign-off
tool's closing notes for ihp-sg13g2) reads the GDS flat, with the metal and gates inside the SRAM.
On the partition of ``nfc-1.1-turn``, which had diodes on five page-buffer pins only, the stricter
deck marked six gates inside the page buffers at 203.0 to 225.0 that the router's check passed, and
each new route of the partition had moved such gates to other pins. Every connected SRAM input pin at both levels therefore gets a diode of its own
(``flow/scripts/sram_diodes.tcl``), in the pin's column in the first row beyond the macro's
keep-out, where the wire that joins it to the pin is short. The diodes are placed after the last
timing repair of the first global route, so that no repair buffer splits a pin from its diode. At
the top, where the ECO stage moves every diode on an SRAM pin's net that lies more than 60 um from
a pin of the net next to that pin, a net that feeds several pins (the byte masks) keeps its diodes
but not always one beside each pin.

``tests/antenna_strict/run.sh`` writes the stricter deck from the kit's at run time and reads both
levels' GDS with it, in ``make owncheck`` (bases) and ``make owncheck-eco`` (revision 02h). It
fails on a gate over 220, the ratio that may stand with this deck against the limit of 200, and
lists every gate at or over 200; ``tests/antenna_strict/bad_input.sh`` shows its parser failing on a gate
at 226, on a marker without a ratio and on a missing report. On the GDS of ``nfc-1.1-minimum`` it
marks no gate at or over 200 in the partition and its revision 02h, and two at 202.32 in the top
and in its revision 02h (``runs/nfc-1.1-minimum/antenna_strict.txt``): the input of the hold cell
``hold8751`` on ``relay2_data[52]`` in the strip, a net that OpenROAD's antenna check reads at a
cumulative ratio of 198.45 against 200 and so gives no diode. ``nfc-1.1-diodes`` had no gate at or
over 200 at either level. The kit's own deck and the sign-off antenna check pass.

Constraints
-----------

Each level's constraint set has two entry files, ``func.sdc`` (functional mode) and ``shift.sdc``
(scan shift at 25 MHz), which read ``environment.sdc``, ``clk.sdc``, ``ring_clk.sdc`` and
``crossings.sdc`` from their own folder. The budgets and every exception are explained in the port
budgets document. ``environment.sdc`` sources the sign-off tool's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which every budget uses. Two variables change the set for the flow only:
``::nfc_scan_free`` leaves the scan controls free, and ``::nfc_timing_view`` leaves out the driving
cells when a timing view is written. Both stay unset for sign-off.

The hand-off does not carry these files. ``flow/scripts/handoff_sdc.tcl`` writes one file for each
mode and corner into ``sdc/`` (``func_slow.sdc`` to ``shift_fast.sdc``), which reads no other file
and needs no variable set beforehand. The file that matches the corner of the Liberty and SPEF being
timed is read on its own. It sets its clocks as propagated, and its port delays are plain numbers
against the clock edge at the clock port that already include the build's clock arrival at the
register nearest the mean (the late arrival in ``-max`` delays and the early one in ``-min``
delays). The header names that register, its arrivals and the build. The numbers hold only for the
delivered netlist and SPEF of that build. ``make handoff`` times every file in OpenSTA on the
delivered netlist, SPEF and the kit's Liberty, against the project's own set on the same views, and
fails on a difference over 1 ps at any endpoint. The register is chosen as OpenSTA chooses it.
Sign-off chooses in OpenROAD, which leaves the macros' clock pins out of the mean. On the views of
``nfc-release`` it took another register in 8 of the 12 clock and corner pairs, whose arrival
differs by up to 0.1 ps in the partition, 0.8 ps on the top's ``clk`` and 7.1 ps on the top's
``ring_clk`` (at fast, against budgets of 16 ns).

The partition's set serves every position, ``u_chan0`` to ``u_chan3``, without a copy or an edit for
any instance: every partition port meets a register of the top next to its pin, and the outer
instances' longer buses lie between registers inside the top, so the port budgets are the same in
all four places. The set is used in these ways:

- Alone: the partition's netlist, SPEF and ``constraints/nfc_channel`` sign the partition off, once
  for all four instances, since they share one layout.
- Hierarchical: the top is timed with ``constraints/nfc`` and each instance by the partition's
  timing view of the same corner, which was written from the partition's set. The top's set gives
  each partition reset pin an output delay of zero, so that the top's 2.0 ns share of the reset
  path ends at the pin and not on the setup time that the view gives it. The top's flow stages
  after the tree time and repair against the flow's copy of each view (``views/budget``, written
  by ``flow/scripts/views.tcl`` and ``flow/scripts/budget_liberty.py``), in which every input's
  hold check asks at least the mean clock arrival at the partition's registers plus the port's
  minimum budget, and its setup check at least the period less that arrival and the maximum
  budget, each less the clock uncertainty that the top's timing adds and the budgets don't count,
  so that the top's slack at the pin is the budget's margin (scan ports keep their setup checks,
  since their maximum budgets are those of shift mode). The view's own checks hold only the partition's registers and ask less, so without the
  copy the top's hold repair left inputs earlier than their minimum budget while flat hold
  passed, and with the hold checks alone it put delay cells on the ``phy`` inputs that took them
  past their maximum budget. Hold repair inserts no delay that a setup check can't take. Sign-off
  and the hand-off take the view as written.
- Flat: ``tests/flat_sta/run.sh`` links both levels' netlists, reads the partition's own SPEF onto
  each of the four instances and the top's SPEF, and times them under ``constraints/nfc``. There
  the partition reset pins are hierarchical, so OpenSTA warns that they are no endpoints (1551)
  and the one-period bound from the reset ports times each path to its register.
- Budgets: ``tests/budget_table/run.sh`` reads the partition's set unchanged and compares every port
  budget with the flat delay outside the partition, per port and per instance.

The partition's budgets were rebudgeted once from the flat run on ``nfc-route-second`` and are
frozen. In the flat run on ``nfc-1.0.1`` every instance passes at slow and fast in both modes: the
partitions have at least +0.388 ns of setup at slow and +0.125 ns of hold at fast, the top +0.118 ns
and +0.070 ns. Against the frozen budgets every one of the 128 timed rows of the budget table is
within its budget, the closest by +0.021 ns (``phy_din`` into ``u_chan0`` and ``wr_valid`` into
``u_chan2``, minimum); the port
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

Revisions and spare cells
-------------------------

``make handoff`` delivers revision 02h of both levels (``ID`` reads 4E43_0102h in the channel and
4E43_0002h at the top). Its release build has not been run yet, so the figures elsewhere on this
page remain those of ``nfc-1.0.1``, revision 01h. Revision 02h is a metal-only change of the base, revision 01h: it connects
spare cells that the base already holds, and no cell is added, removed, moved or resized. Pins,
abstract, outline, placement, every base layer and the clock tree are therefore those of the base,
and sign-off's ``frozen`` check holds them to it at both levels (``signoff/nfc_channel_eco.toml``
and ``signoff/nfc_eco.toml``). The top holds the partition's revision 02h in all four places.

Each level holds 48 spare clusters (the specification's section on spare cells gives their cells).
In the partition they stand on a grid of 12 by 4 over the logic band above the page buffers, at
x = 67 to 1,590 um and y = 284 to 718 um. In the strip they stand in two rows of 24, at y = 922
and 1,051 um, and the clusters under the descriptor and completion SRAMs sit at y = 971 um. The
instances are named ``spare_NN_KIND`` (``spare_NN_flop`` is the cluster's scan flop, on a chain).

A later metal-only change is made the same way as revision 02h:

#. Leave ``rtl/``, the bench and the flow as they are, so that ``make`` still builds the base.
#. Put the RTL and bench change in a patch under ``eco/``; ``make eco-src`` applies every patch to
   a copy in ``build/eco/src``.
#. Write the change as an edit file of the level (``flow/LEVEL/eco_edits.tcl``) with the procedures
   of ``flow/scripts/eco_spares.tcl``: ``eco_gate`` takes the nearest free spare of a kind and
   connects it, and ``eco_rewire`` moves one pin.
#. ``make LEVEL-eco-views`` runs ``flow/scripts/eco_metal.tcl`` on the base's final database. It
   holds every untouched net as special wiring, routes only the touched nets, takes a spare diode
   for a net that breaks an antenna rule, and fails if any untouched net's wiring differs from the
   base's. The partition's change is built in ``build/nfc_channel_eco``; the top's takes the
   partition from there (``PARTITION``), and ``tests/eco_views/run.sh`` compares the partition's
   new views with the base's, clock latency at every corner included, before the top's change.
#. Sign each level off with its revision's configuration, whose ``frozen`` table starts from the
   base's final database.

A spare's output is open in the base, so other nets may cross it in Metal2. The routing then also
routes the held signal nets that the router finds in the way, and counts them among the nets
that the change touches. A held clock net can't move aside: where one crosses the pins of a spare
gate that the edit took, the stage starts again from the base and the edit takes the next free
gate of that kind (the edit file may also name gates to leave out in ``eco_avoid``). Where a clock
net stays against a changed net elsewhere, as at a load pin, after the long routing pass, it is
routed with the changed nets in one more session; its wires change, its cells, places and sinks
(the frozen clock tree) do not, and sign-off times the result. In the partition's revision the
changed nets also stay out of the routing tracks beside every held clock wire of 2 um or more
(``ECO_CLOCK_KEEPOUT`` in ``flow/nfc_channel/eco.mk``), except over the cells that they reach, so
that no changed net adds its coupling to a clock net and the revision's clock latency stays that of
the base, which the top's tree is balanced to.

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
   * - cell counts
     - above the plan: partition 19,519 logic cells against about 17,000, top 15,638 against about
       12,000; both within the locked bound of twice the estimate
     - ``nfc-1.1-minimum``
