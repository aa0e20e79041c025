Release build: both levels from a clean checkout
================================================

This record covers the runs after ``nfc-strip-banks`` that took both levels to the release: a
build of commit f562c58 (``nfc-signoff-buf4``), the first build of both levels from synthesis on a
new machine (commit d6d97d2), and the ``make signoff`` run of the release commit
(``nfc-release``, commit 762e5c4). Every figure names the build it comes from.

Changes after ``nfc-strip-banks``
---------------------------------

Each change answers a miss that a run or probe measured:

* 41d2b44, tree stage: registers that get a clock buffer of their own are grouped by location,
  at most eight within one cluster diameter (50 um), one buffer each. The single buffer at the mean
  of a leaf's far registers had stood 280 um from ``u_slice2.top_cpl_valid``, which then saw
  229 ps of clock slew at typical, the only clock pin over 150 ps in ``nfc-strip-banks``.
* 41d2b44, ECO stage: hold delay cells on SRAM nets move next to the pins with the buffers and
  diodes, since two of them 400 um away drove ``u_desc_ram`` ``A_DIN[52]`` and ``A_DIN[49]`` at
  0.65 and 0.62 ns of slew against 0.60.
* 3a0c99d, tree stage: a gated bank or leaf takes the longest delay cell that ends at most 0.04 ns
  past its quarter's target. The cell that ended 0.02 ns short had left ``u_slice3``'s
  ``wr_data`` bank 0.091 ns early on placement parasitics, and its data reached ``u_chan3``
  0.033 ns before the partition's port registers, the budget table's minimum miss.
* f562c58, then d6d97d2, south band: each PHY output's buffer is ``sg13g2_buf_2``, in the band's
  first row. ``sg13g2_buf_1`` took 0.35 ns at slow to drive the pin's load, against the 0.2 ns
  that the partition's PHY output budget leaves the band. ``sg13g2_buf_4`` (f562c58) is wider
  than the 2.4 um pin pitch, and legalization pushed 24 of them more than 20 um from their pins,
  which failed the floorplan check in CI; staggering them over the band's rows (f1712ed) left 44
  farther than 20 um, since the rows above the first stand more than 20 um from the die edge.
  ``sg13g2_buf_2`` is as wide as the pitch.
* 762e5c4, tree stage: clone buffers that placement's repair put on a gated clock net are removed
  with the split and rebuffer cells. Route stage: each SRAM input that a hold delay cell drives
  gets an ``sg13g2_buf_2`` of its own next to the pin. Both answer the misses of the first build
  from synthesis, below.

Build of f562c58 (``nfc-signoff-buf4``)
---------------------------------------

``make -j2 signoff THREADS=7`` ran on a clean clone of f562c58, on a copy of the earlier build, in
which the content stamps found the partition current through routing; its ECO, final stage and
views ran again (6 registers moved, 34 nets), and the top was rebuilt from global placement. The
partition gave SIGNOFF PASS (29 checks) and ``signoff run --release`` SIGNOFF PASS (30 checks),
with the partition's figures unchanged (setup +0.662 ns, hold +0.085 ns, 26.651 mW). The top's
run was stopped before DRC, mutants and record, with its other 26 checks passing: slack, clocks
(16 of 16), electrical (19 of 19), LVS, IR drop, power, rtl, structure and gate simulation among
them.

.. list-table::
   :header-rows: 1

   * - figure (top, ``nfc-signoff-buf4``)
     - value
   * - tree: cells ahead of banks and leaves, buffers of their own
     - 406, 108 (241 and 52 in ``nfc-strip-banks``)
   * - quarter register minimum latency at slow, placement parasitics
     - 2.987 to 3.007 ns (2.938 to 2.962 in ``nfc-strip-banks``)
   * - quarter mean skew to the partition's port registers
     - +0.087, +0.127, +0.062, +0.036 ns
   * - hold buffers after the tree
     - 1,331 (1,366 in ``nfc-strip-banks``)
   * - ECO: setup before, cells moved to SRAM pins, buffers split
     - -0.123 ns at slow, 195, 4
   * - final (flow): setup slow, hold slow / typ / fast
     - +0.196, +0.139 / +0.073 / +0.033 ns
   * - flat timing, budget table (by hand on this build)
     - 32 passed; 128 passed, 0 failed, 8 rows without a timed path
   * - smallest budget margins
     - PHY outputs of ``u_chan0`` max +0.118 ns, ``phy_din`` of ``u_chan0`` min +0.027 ns,
       ``wr_data`` of ``u_chan2`` min +0.029 ns

The floorplan check failed on this build (the ``sg13g2_buf_4`` PHY buffers above), so it was not
taken further.

First build from synthesis (d6d97d2)
------------------------------------

The machine was replaced, and no build was left. ``make -j2 signoff THREADS=7`` ran on a clean
clone of d6d97d2 into an empty build folder, both levels from synthesis. The partition's stages
took 29 minutes to its views, and the top's stages from the tree to the GDS 51 minutes, 26 of them
in detailed routing (stamps' times).

The partition gave the same figures as before, to the last digit: **SIGNOFF PASS nfc_channel: 29
passed**, setup +0.66172 ns, hold +0.085291 ns, 26.651 mW, 21,541 synthesized cells, and its
``signoff run --release`` gave **SIGNOFF PASS nfc_channel: 30 passed**. The record wrote the same
15 figures to ``runs/signoff.csv``.

The top missed two classes (``top_signoff_first.txt``):

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 246 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_cpl_ram.u_macro/A_DIN[10] 0.6055 ns (at most 0.5952)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_cpl_pipe0.stage[2].u_gate.u_cell/GCLK 11 (at most 8)
   FAIL  clocks       14 of 16 items passed, 537 s
           fail slew/func/typ_1p20V_25C: 616.76 ps (at most 150), u_cpl_pipe0.out_data[20]$_DFF_P_/CLK; 5 of 6840 pins over

Both causes were read from the databases:

* Placement's repair had put ``clone4096``, an ``sg13g2_buf_8``, on the gated clock net
  ``u_cpl_pipe0.stage[2].data_clk``. The tree stage removed split and rebuffer cells only, so the
  tree builder skipped the net (``CTS-0105 ... already has clock buffer clone4096``), and the
  tree stage's buffers for far registers took 5 of its 10 registers. The clock gate, an
  ``sg13g2_slgcp_1``, then drove 5 registers, 5 leaf buffers and the clone directly, over 520 um.
  The earlier builds had no clone on a gated net.
* Hold repair had put ``hold7799`` (``sg13g2_dlygate4sd3_1``) on the net from ``u_slice3.link[62]``
  to ``u_cpl_ram`` ``A_DIN[10]`` and the scan input of the next flop. The ECO moved it next to the
  SRAM pin, as its rule for delay cells on SRAM nets says, and from there it drove the scan input
  90 um away as well.

The fix is commit 762e5c4 (above). On the routed database of this build, the route stage's new
rule finds 51 SRAM inputs behind delay cells. The top's run was stopped in DRC, to free the cores
for the build of the fix, after 25 of its checks had passed: slack, LVS, IR drop, power, rtl,
structure, gate simulation and mutants among them; DRC and record did not finish
(``top_signoff_first.txt``). The own checks ran by hand on the same build: both floorplan checks
passed, scan flush 9 and 17 checks, four-state reset 67, flat timing 32, and the budget table 128
passed and 0 failed (8 rows without a timed path). The IR-drop share was not run, since it reads
the sign-off run's report.

Release run (``nfc-release``, commit 762e5c4)
---------------------------------------------

``make -j2 signoff THREADS=7`` ran on a clean clone of 762e5c4, on a copy of the build of d6d97d2,
in which the content stamps found the partition current through its views and the top current
through placement; the top ran again from the tree stage. The first ``make`` was stopped by
mistake in the top's detailed routing (a ``pkill`` meant for the build of d6d97d2 matched it too),
and the same command was started again in the same clone; the stamps resumed it at detailed routing,
which ran whole. The partition's sign-off ran in both, and gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - first build from synthesis (d6d97d2)
     - ``nfc-release`` (762e5c4)
   * - repair buffers removed from gated clock nets; tree builder skips (CTS-0105)
     - 173; 1
     - 175; 0
   * - hold buffers after the tree, at global routing
     - 1,367, 114
     - 1,331, 169
   * - SRAM inputs given a buffer of their own
     - 
     - 51
   * - ECO: setup at slow before, cells moved to SRAM pins, buffers split, diodes
     - -0.121 ns, 192, 6
     - -0.083 ns, 146, 3, 21
   * - final (flow): setup slow, hold slow / typ / fast
     - +0.176, +0.099 / +0.096 / +0.060 ns
     - +0.157, +0.254 / +0.134 / +0.071 ns
   * - ``clk`` insertion at slow, placement parasitics (tree stage)
     - 2.987 to 3.974 ns, mean 3.159 ns
     - 2.987 to 3.974 ns, mean 3.158 ns
   * - quarter mean skew to the partition's port registers (tree stage)
     - +0.087, +0.127, +0.061, +0.035 ns
     - +0.087, +0.127, +0.061, +0.035 ns
   * - ``clk`` insertion at slow, extracted (timing view)
     - 
     - 2.760 to 3.740 ns
   * - electrical, clock slew at typical (sign-off)
     - 11 of 19; 617 ps, 5 pins over
     - 19 of 19; 95.6 ps, 0 pins over
   * - flat timing, budget table
     - 32 passed; 128 passed, 0 failed
     - 32 passed; 128 passed, 0 failed

The quarters' balance is the same in both builds, since the tree stage balances each quarter on
placement parasitics before the clone was taken out of one gated net. Against the first assembled
top (``nfc-route-second``: 4.09 ns of insertion at slow, slice registers 0.37 ns after their
partition's, 2,416 hold buffers), the release build has 3.740 ns at most (extracted), each
quarter's register mean +0.035 to +0.127 ns after the partition's port registers under it on
placement parasitics, and 1,331 hold buffers after the tree. Extracted, in the flat run, the mean
latency of the top's boundary registers (3.037 ns at slow) stands -0.004 to +0.048 ns from that of
each partition's (2.989 to 3.041 ns).

Sign-off of ``nfc-release``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition gave **SIGNOFF PASS nfc_channel: 29 passed**, with the same 15 figures as before.
The top gave (``top_signoff.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 317 s
   PASS  slack        39 of 39 items passed, 319 s
   PASS  clocks       16 of 16 items passed, 536 s
   PASS  lvs          12 of 12 items passed, 865 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 6389 s
   SIGNOFF PASS nfc: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.157 ns at slow, hold +0.254 / +0.134 / +0.071 ns at slow / typical / fast in both
modes, clock slew at typical 95.6 ps at most (0 of 6,840 pins over), port skew at slow 0.398 ns
against 0.5, DRC 0 markers (106 minutes, the kit's extra rules included), LVS match, IR drop 0.054%,
129.3 mW on the workload, 15,522 logic cells and 29,051 placed at 84.8% utilization, mutants 27 of
30 (20 of 20 control) and coverage 100% of lines and branches. The record wrote the top's figures to
``runs/signoff.csv``.

The own checks then ran in the same ``make``, all passing:

.. code-block:: text

   FLOORPLAN CHECK PASSED            (nfc_channel)
   FLOORPLAN CHECK PASSED            (nfc, regions, PHY buffers, pin order)
   9 passed, 0 failed                (scan flush, nfc_channel)
   17 passed, 0 failed               (scan flush, nfc)
   67 passed, 0 failed               (four-state reset)
   32 passed, 0 failed               (flat timing)
   128 passed, 0 failed              (budget table)
   ok   VDD: 0.088% in all, at most 3.0% (nfc_channel 0.034% of 2.0%, nfc 0.054% of 1.0%)
   ok   VSS: 0.090% in all, at most 3.0% (nfc_channel 0.036% of 2.0%, nfc 0.054% of 1.0%)
   signoff run of nfc_channel: exit 0
   signoff run of nfc: exit 0

Flat timing, worst slack in ns (``tests/flat_sta``, no failing endpoint in any cell):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top
     - ``u_chan0``
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
   * - func, slow, setup
     - +0.157
     - +0.662
     - +0.663
     - +0.663
     - +0.403
   * - func, slow, hold
     - +0.254
     - +0.427
     - +0.428
     - +0.428
     - +0.428
   * - func, fast, hold
     - +0.071
     - +0.125
     - +0.125
     - +0.125
     - +0.125
   * - shift, slow, setup
     - +3.753
     - +3.580
     - +4.121
     - +3.895
     - +3.494

The budget table (``budget_table.csv``, written by ``tests/budget_table/run.sh``) has every one of
its 128 timed rows within the frozen budgets; the port budgets document gives the smallest
margins. The layout picture ``routed_small.png`` is taken from this build's final database with
``picture.tcl``.

Outside sign-off, on the same GDS: the kit's density deck (``density.txt``; 5 minutes on the
partition, 42 on the top) finds every metal layer and Activ below its minimum at both levels, since
no fill is inserted, and the stricter copy of the antenna deck (``antenna_strict_partition.txt``)
reads cumulative metal ratios of 209.0 and 224.2 at two page-buffer gates and 203.3 at one other
gate of the partition, against 200.

Surviving mutants, as the ``make signoff`` run printed them (the same at both levels in the release
runs); each is a listed miss that needs a better test, and none was written in this work:

.. code-block:: text

   nfc_channel  survivor 0 (all): rtl/nfc_channel/chan_sched.v:296: u_sched.program_stall is never reset
   nfc_channel  survivor 15 (all): rtl/common/sync_bus.v:40: u_ring.u_timing_sync.src_load stuck at 0 in
                'src_load || pending', in the logic of u_ring.u_timing_sync.held_valid
   nfc_channel  survivor 17 (all): rtl/common/clock_gate.v:8: die[0].u_queue.slot[0].u_gate.clk inverted at
                pin CLK of die[2].u_queue.slot[1].u_gate.u_cell
   nfc_channel  survivor 110 (control): rtl/nfc_channel/chan_sched.v:462: bit 7 of the value after
                'if (state[d][AT_RESET_WAIT])' stuck at 0 in 'state[d] <= DIE_RESET;'
   nfc          survivor 19 (all): rtl/common/clock_gate.v:8: u_chan0.die[0].u_queue.slot[0].u_gate.clk
                inverted at pin CLK of u_slice3.skid[3].u_gate.u_cell
   nfc          survivor 24 (all): rtl/common/reset_sync.v:11: u_chan0.u_ring_reset.stage1 is never reset
   nfc          survivor 27 (all): rtl/nfc/nfc_pipe.v:34: u_rd_pipe3.stage[0].valid_q is never reset

Release runs
~~~~~~~~~~~~

``signoff run signoff/nfc_channel.toml --release`` on the partition of the build of d6d97d2, which
the release build holds unchanged, gave **SIGNOFF PASS nfc_channel: 30 passed** (its DRC left out
the kit's extra rules, as it does for a release of over 10,000 cells).

``signoff run signoff/nfc.toml --release`` on the release build, started once the top's final
database was written and before the ``make signoff`` run had recorded the top's figures, passed 30
checks and failed record only, because it compared the build with the figures of ``nfc-strip``:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 7.7541e+05, recorded as 7.5894e+05 (within 1.52e+04)
           fail excepted_endpoints: 2480, recorded as 2476 (within 0.02)
   SIGNOFF FAIL nfc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The same command, run again after the record (``top_release.txt``), gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1044 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nfc: 31 passed; not applicable: frozen, rebuilt, faults

Tag ``v1.0`` is on the commit that records these runs. It differs from 762e5c4 only in ``runs/``,
``doc/``, the README and ``signoff/pending``, whose one row, for the budget table, was dropped
because the table passes.

