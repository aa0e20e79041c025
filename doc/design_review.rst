Design review
=============

Each row is a fault found in the plan, shown by a concrete failing case. The fix is in the
specification (``doc/plan.rst``) or the interface specification, and the last column names the test
or run that covers it. Rows DR-1 to DR-11 come from the review of the first plan. Rows R2-1 to R2-4
come from the review of the scheduler and reset rules that followed it. Rows DR-12 and DR-13 come
from a reading of the first assembled top's sign-off and flat runs, and rows R3-1 and R3-2 from the
review of the changed top data path that followed them. Rows DR-14 to DR-17 come from a reading of
the first release's hand-off as the chip's integration team would load it, and rows DR-18 to DR-22
from the review of the plan for spare cells and the first metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one descriptor FIFO and die queues of depth 2, four reads in a row to one die block the
       head for about 8,240 cycles while the other channels idle (8,316 cycles per page).
     - high
     - ``u_desc_ram`` holds 16 FIFOs of 16 entries, one per die, and dispatch is round-robin among
       dies that have a credit.
     - top bench ``workload`` and ``runs_of_four``, ``tests/throughput_depths.sh`` at depths 2, 4
       and 8
   * - DR-2
     - ``rd_*`` had no back-pressure, so a 40-cycle WREADY hold in mid-burst lost about 38 beats.
     - high
     - Per-beat credits on ``rd_*``, a shared skid FIFO in ``nfc_axi_wr`` and a drain that stalls
       without losing or repeating a beat.
     - top bench ``stalls``
   * - DR-3
     - R0 and R1 issue and their data-outs wait, then programs P0 and P1 take both buffers. D0 has
       no buffer and P0 cannot go before D0.
     - high
     - Any operation to a die forces its data-out. A program takes a buffer only when its die owes
       no data-out, and never the last free one while the data-out FIFO is not empty.
     - channel bench ``dr3``, ``sched_pipeline`` model
   * - DR-4
     - After a change of die, t_cs pushed the first command byte to edge 7.
     - medium
     - ``phy_ce_n`` is driven from the grant register.
     - channel bench ``latency``
   * - DR-5
     - A die that holds R/B# low stops its channel and, through credits, all four. A reset waited
       for R/B# and could not recover.
     - high
     - Busy timeout with a ``TIMEOUT`` completion and a RESET of the die, RESET after ``rst_n``
       without waiting for R/B#, a timeout on read data.
     - channel bench ``dr5``, top bench ``dr5``, ``messages`` model
   * - DR-6
     - No die ever reached NV-DDR, because dies power up in SDR mode 0, RESET returns them to it,
       and nothing selected the mode at the PHY.
     - high
     - ``phy_ddr`` output, bring-up with RESET in SDR mode 0 then SET FEATURES to NV-DDR timing
       mode 2. The latched timing stays after ``ring_rst_n`` until the next commit.
     - channel bench ``resets``, top bench ``resets``, ``messages`` model
   * - DR-7
     - Multi-bit ring registers crossed into ``clk`` through two-flop synchronizers, so t_whr moving
       from 15 to 16 could be read as 0.
     - medium
     - ``sync_bus`` with held data and a handshake, listed as a qualified crossing.
     - channel bench ``dr7``, sign-off crossings
   * - DR-8
     - A ring packet starting right after the release of ``ring_rst_n`` lost its first bytes, and a
       data byte was taken as a hop count.
     - medium
     - A node starts parsing only after it has seen ``ring_in_valid`` low.
     - channel bench ``resets``, top bench ``resets``
   * - DR-9
     - SRAM hold at the slow corner is about 1.0 ns against 0.26 ns of padding from a repair at the
       fast corner only, about 730 failing endpoints.
     - high
     - Hold repaired at all three corners, about 0.7 ns of input delay at slow, SRAM read data
       registered at the pins.
     - sign-off timing at both levels
   * - DR-10
     - Top SRAMs near the centre of the strip left about 800 tracks where 470 to 600 channel wires
       converge.
     - medium
     - Top SRAMs at the outer ends of the strip.
     - global route of the top
   * - DR-11
     - Top PHY ports were wired straight to partition pins with no buffer, and the 10 um band below
       the partitions had no powered rows.
     - medium
     - A 30 um south band with rows and grid, and a buffer under every PHY pin.
     - top sign-off port buffer and grid checks, CI floorplan check
   * - R2-1
     - A program reads buffer X after a read of the same die into X. Its AR bursts overtake the
       read's write bursts, and the program writes the old contents of X to the flash.
     - high
     - Fetch ordering. ``wr_req_valid`` waits until every beat of the die's earlier reads has been
       sent, and the top issues the AR bursts only after the write responses of every burst sent
       before the request.
     - channel bench ``program_order``, top bench ``program``, ``messages`` model
   * - R2-2
     - Sustained reads on other dies keep the data-out FIFO busy and at most one buffer free, so a
       program never gets a buffer.
     - medium
     - Once a program has waited ``program_wait`` cycles, no new array read starts until it has its
       buffer.
     - ``sched_pipeline`` model (bound after ``program_wait``), channel bench ``starvation``
   * - R2-3
     - A reset of one domain during a commit leaves the timing handshake half done, so the ``clk``
       domain loads a partial value or loses its timing.
     - high
     - ``sync_bus`` keeps its held data through ``ring_rst_n``, loads only on the rising edge of the
       request, and reloads the held data after ``rst_n``.
     - channel bench ``resets`` and ``dr7``, top bench ``resets``
   * - R2-4
     - A die that never becomes ready during bring-up holds the channel in bring-up, so it grants no
       credits and the descriptor port stalls.
     - high
     - The busy timeout applies in bring-up. The die is marked failed, the credits are granted for
       it too, and its descriptors complete with ``DIE_FAILED``.
     - channel bench ``dr5``, top bench ``dr5``, ``messages`` model
   * - DR-12
     - The skid storage of all four channels in ``nfc_axi_wr`` and their held completions in
       ``nfc_cpl_q`` took inputs from the whole strip, so their registers spread over 2.7 to 3.6 mm.
       The worst path, from the release flags to the completion RAM's write data, crossed the strip
       four times and missed setup by 1.577 ns at slow (run ``nfc-route-second``).
     - high
     - Each channel's skid FIFO (8 beats, the credit round trip) and held completions in its own
       slice. The merge pulls one burst at a time by tokens into a 6-item landing FIFO, the
       completion queue takes one completion at a time, and every path gets a register stage for
       each partition width beyond the first.
     - top setup at slow, extracted, alone and flat; top bench ``stalls``, ``ordering``,
       ``reset_bursts`` and ``program``, ``tests/throughput_depths.sh`` with its stalled runs
   * - DR-13
     - The top clock tree had 4.09 ns of insertion delay at slow and clocked the slice registers
       0.37 ns after their partition's, which cost 0.6 ns of setup on the worst path and 2,416 hold
       buffers.
     - medium
     - A designed top clock distribution, balanced to each partition's own insertion delay.
     - insertion delay, slice-to-partition skew and hold-buffer count in the top's run record; flat
       hold at fast in all four positions
   * - R3-1
     - W beats waited for the ``aw`` handshake. A buffer manager that raises ``awready`` only after
       it sees ``wvalid``, which the AXI4 write dependency rules allow, never raises it. The landing
       FIFO and then every slice fill, and all four drains stop.
     - medium
     - ``awvalid`` rises with the header and ``wvalid`` never waits for ``awready`` (interface
       specification, AXI4 master).
     - top bench ``ordering``, whose memory model holds ``awready`` until ``wvalid``
   * - R3-2
     - The interface specification still gave 16 initial ``rd_*`` credits from the write merge, so a
       partition verified from it would count credits that the slice never grants.
     - low
     - 8 credits from the slice's skid FIFO, in the credit table and the port table.
     - top bench ``workload`` (8 credits from each slice, 5,181 cycles a page)
   * - DR-14
     - Every timing view of both levels lists ``VDD`` and ``VSS`` as plain inputs of zero
       capacitance without ``pg_pin`` groups, so a supply-aware timing, power or low-power tool at
       the chip finds two floating inputs on each instance and cannot tie the arcs to a supply.
     - high
     - The hand-off Liberty of each level and corner gets a voltage map, ``pg_pin`` groups for
       ``VDD`` and ``VSS``, and related power and ground pins on every signal pin, from
       ``flow/scripts/liberty_supplies.py``.
     - ``tests/handoff/handoff_check.py`` in ``make handoff`` at both levels, failing on the views
       without supplies (``tests/handoff/bad_input.sh``)
   * - DR-15
     - Neither abstract gives antenna areas, so the chip's router and antenna check cannot see the
       gates behind a pin, and the chip had to put a diode on every net routed to an ``nfc`` input.
     - medium
     - Gate area on every input, diffusion area on every output and on every input with a diode,
       summed from the routed nets and the cells' LEF by ``flow/scripts/lef_antenna.tcl`` when the
       views are written. The top's flow reads the partition's figures.
     - ``tests/handoff/handoff_check.py`` at both levels, failing on a pin without its figure; the
       top's antenna repair in the release run
   * - DR-16
     - The delivered constraints source a file of the sign-off tool that is not in the hand-off, so
       no tool outside this machine can read them.
     - medium
     - One self-contained set for each mode and corner, with every mean arrival resolved to the
       numbers of the release build.
     - the hand-off check's timing of both levels, which must give the same worst setup and hold
       slack from the delivered set as from the project's constraints, to 1 ps
   * - DR-17
     - Seven mutants survived the release's mutant runs, among them registers that are never reset,
       so no test saw those faults.
     - medium
     - A test for each survivor in the bench that the mutant run uses, or the argument why no test
       at the ports can see it.
     - the mutant runs of both levels in the release run ``nfc-1.0.1`` (top 28 of 30, channel 27 of
       30); the six survivors left are argued in its record
   * - DR-18
     - A spare flop with every input tied and its output open fails the scan checks. A plain flop has
       no scan twin, a scan flop added after stitching is on no chain, a tied clock stops the
       stitcher and a fixed flop stops the tree builder.
     - high
     - Each spare flop is a scan flop with the design's reset, added after global placement and
       ahead of stitching and the tree, stitched and clocked like the others, with only its D input
       tied. It is placed but not fixed.
     - floorplan check and scan flush of both levels on the base with spares; chain lengths before
       and after in the run record
   * - DR-19
     - Spares with tied inputs and open outputs raise no structure finding, and a change without a
       flop alters no kept item, so an ``[[allow]]`` row or a ``frozen`` exception for the spares
       would match nothing and fail.
     - medium
     - No entry for the spares. The metal-only rule is stated as goals of zero for cells added,
       removed, resized and moved.
     - sign-off of the bases and of both revision 02h configurations, with no unmatched entry
   * - DR-20
     - The top took the partition from fixed build paths, which the base rebuild fills, so a top ECO
       would merge the base partition while ``levels``, DRC and LVS pass and the top bench runs the
       patched RTL.
     - high
     - The partition's revision 02h is built in a folder of its own. The top's flow takes the
       partition from ``PARTITION``, whose default is the base, and the top's revision 02h
       configuration names the partition's revision 02h views and run.
     - the ``base_partition`` fault of ``signoff/nfc_eco.toml``, which plants the base partition's
       views and must fail ``levels``
   * - DR-21
     - A metal-only reroute also moves neighbours and clock trunks, whatever their wire type, which
       would change the partition's clock latency that the top was balanced to. A rerouted net that
       breaks an antenna rule would need a new diode cell.
     - high
     - Every untouched net is held as special wiring in the routing session and only the touched
       nets are routed. Each spare cluster holds a diode. The partition's revision 02h views are
       compared with the base's, clock latency included, before the top's change.
     - ``nets_rerouted`` within the touched count in both revision 02h sign-off runs,
       ``tests/eco_views/run.sh``, and flat timing and the budget table on the revision 02h views
   * - DR-22
     - The spare budget was sized against the top's utilization, which counts the partitions as
       macros. The binding limit is the partition's floorplan check, which counts spares and allows
       1.0 point over 52.0%, about 13,000 um2.
     - medium
     - 48 clusters of 221 um2 (10,625 um2) in the partition, with the distance bound set by their
       grid. The check keeps its definition and tolerance, and both outlines stay.
     - floorplan check of the partition on the base with spares; the strip's own utilization and
       region density in the run record
