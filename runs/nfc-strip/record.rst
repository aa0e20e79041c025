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

Sign-off
--------

``make signoff`` ran on a clean clone of commit 5472116, with the build of this run in place, which
the content stamps found current for every stage. The partition gave **SIGNOFF PASS** (29 checks).
The top's run (``signoff_top_summary.txt``) gave:

.. code-block:: text

   SIGNOFF FAIL nfc (not signed off): 25 passed; failed: rtl, structure, slack, record;
        open: clocks, electrical; not applicable: frozen, rebuilt, faults

Slack, structure, rtl and record failed only because the pending list still held rows for them
from the first assembled run ("nothing fails under the pending row ...: remove the row"): setup is
+0.117 ns at slow, hold +0.029 / +0.024 / +0.013 ns at slow / typical / fast in both modes, and the
final netlist matches the RTL now that synthesis keeps the state encodings. DRC found no marker
(95 minutes), LVS matched, IR drop was 0.060%, the workload drew 127.3 mW, and the top counts
15,522 logic cells and 28,134 placed cells at 84.6% utilization. Two classes were open:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 553.49 ps (at most 150), u_wr_pipe0.out_data[3]$_DFF_P_/CLK; 355 of 6840 pins over
   fail fanout/func/slow_1p08V_125C: 21 pins over; worst split/X 32 (at most 8), split3967/X 32 (at most 8)
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_desc_ram.u_macro/A_DOUT[7] 98.38 fF (at most 64)

``make signoff`` then stopped, so the own checks ran by hand on the same build, as the Makefile
lists them: both floorplan checks passed (regions and pin order included), scan flush 9 and 17
checks, four-state reset 67, flat timing 32, IR-drop share 0.094% on VDD and 0.083% on VSS in all,
and the budget table failed 39 of 128 timed rows. The Makefile now keeps each run's status and
runs the own checks after a failure.

ECO probe (``nfc-strip-eco``)
-----------------------------

The same placement was taken through the tree again with the split and rebuffer cells removed
(commit 9dd8cb8), and the ECO stage of commit aee4bbb moved 160 cells on SRAM pin nets next to their
pins and split four buffers over the fanout limit. Its ECO and final stages were run directly on
that database, not through ``make``, and its top was checked with ``signoff run`` (without
``--record``) at that commit. It ended with ``SIGNOFF FAIL nfc: 28 passed; failed: electrical,
record; open: clocks``: electrical failed only on its stale pending row, record because the run did
not record, and DRC found no marker. Clock slew at typical stayed open on 10 pins:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 311.31 ps (at most 150), u_cmd_data_pipe3.out_data[61]$_DFF_P_/CLK; 10 of 6840 pins over
   fail pending/*: nothing fails under the pending row nfc:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc-strip``
     - ``nfc-strip-eco``
   * - setup WNS slow, extracted (flow)
     - +0.117 ns
     - +0.119 ns
   * - hold WNS slow / typ / fast (flow)
     - +0.067 / +0.045 / +0.025 ns
     - +0.188 / +0.083 / +0.027 ns
   * - ``clk`` insertion at slow, placement parasitics
     - 2.510 to 4.055 ns
     - 2.500 to 3.710 ns
   * - hold buffers after the tree
     - 1,450
     - 1,392
   * - clock pins over 150 ps at typical (sign-off)
     - 355, up to 553 ps
     - 10, up to 311 ps
   * - electrical (sign-off)
     - 21 fanout, 14 load misses
     - pass
   * - flat timing, slow / fast
     - pass, top hold +0.023 ns at fast
     - pass, top hold +0.045 ns at fast
   * - budget table rows over
     - 39 of 136
     - 32 of 136

The budget table's misses have two causes in the top, both in its clock: the slice registers of
the gated banks that drive the partition's north inputs are clocked up to 0.79 ns before the
partition's port registers, and the top's mean register latency, from which its port budgets count,
ends 0.13 ns below the partition's after extraction, though the tree balanced both on placement
parasitics. The fix is in the tree stage: each clock gate's bank balanced to its quarter, and the
quarters balanced against extracted rather than placement parasitics. It is not built yet.

Balanced gated banks (``nfc-strip-banks``)
------------------------------------------

The tree stage of commit 96b6ead delays each clock gate's bank and each leaf's ungated registers
towards the quarter's target, and gives the far registers of the gated trees buffers of their own.
The measured cause: the tree builder takes a gate's clock pin for one more sink of the quarter, so
a gated register comes one gate and its own tree later than a register on a quarter leaf, and the
quarter's mean follows the gated majority; the four ungated port registers of each slice
(``cmd_valid``, ``wr_valid``, ``rd_credit``, ``cpl_credit``) were 0.18 to 0.49 ns early. That tree
was taken on the same placement through routing, the ECO and the final stage, each run directly,
then through flat timing and the budget table; it has not been through sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nfc-strip-eco``
     - ``nfc-strip-banks``
   * - setup WNS slow, hold WNS slow / typ / fast, extracted (flow)
     - +0.119, +0.188 / +0.083 / +0.027 ns
     - +0.093, +0.246 / +0.134 / +0.065 ns
   * - hold buffers after the tree
     - 1,392
     - 1,366
   * - clock pins over 140 ps at typical, flow's parasitics
     - 10 over 150 ps in sign-off, up to 311 ps
     - 2, up to 232 ps (``u_slice2``)
   * - flow's electrical report
     - clean
     - slew 0.65 and 0.62 ns against 0.60 at two ``u_desc_ram`` inputs, one fanout of 9
   * - top against partition mean latency, slow (flat)
     - 2.887 against 2.964 to 3.023 ns
     - 2.995 against 2.968 to 3.006 ns
   * - budget table rows over
     - 32 of 136
     - 9 of 136, by at most 0.033 ns (``budget_table_banks.csv``)

Flat setup and hold pass in all four positions at slow and fast in both modes on this build. The
two slow SRAM inputs and the fanout of 9 are left for the ECO stage, which did not repair them.
