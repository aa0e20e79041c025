# nfc: four-channel NAND flash controller subsystem

`nfc` is the NAND flash controller subsystem of an industrial SSD controller, implemented in IHP SG13G2
at 117.5 MHz. It queues 64-bit firmware command descriptors, runs them on four ONFI NV-DDR channels of
four SLC dies each, corrects every 512-byte sector with a BCH code (t = 4), moves page data to and from
the buffer DRAM over one 64-bit AXI4 master, and posts a 32-bit completion for every descriptor. The
channel logic is one hardened partition, `nfc_channel`, placed four times under a top strip.

![routed subsystem: the strip over the four channel partitions](runs/nfc-1.0.1/routed_small.png)

Release 1.0.1 (commit 1791042) is **signed off** at both levels: one `make signoff` from a clean
checkout into an empty build folder (run `nfc-1.0.1`) gave **SIGNOFF PASS** for the channel
partition `nfc_channel` and for the subsystem `nfc`, every one of the project's own checks passed
on the same build, `make handoff` built and checked the hand-off of both levels, and `signoff run
--release` gave SIGNOFF PASS for both levels. The figures in the table below are that build's.

The work toward release 1.1 is in this tree and is **not signed off**: spare-cell clusters in both
levels, and revision 02h (`PACE` stores at most 851, `ID` revision 02h) made on them in metal only,
with its own sign-off configuration at each level. Its development build `nfc-1.1-dev`
(`runs/nfc-1.1/record.rst`) rebuilt both levels from global placement with the spares and made the
change on them. Revision 02h of the partition passed every sign-off check but `record` (no recorded
row yet), with no cell added, removed, resized or moved. The development build found two faults
of the bases with spares, both fixed in the tree after it: the scan-mode reset path of two
partitions missed flat timing by up to 0.093 ns, and the top's unbuffered `scan_mode` net broke a
diode's slew limit by 0.042 ns; a rebuild with the fixes (`nfc-1.1-budget`) passed those checks.
The release build of 1.1 has not run to completion. Its first run, from a clean checkout of c0645f9,
gave SIGNOFF PASS for the partition and for the partition's revision 02h (0 cells added, removed,
resized or moved, 89 nets rerouted), and failed the top on `macros` alone, since a partition tie
net was routed outside the core; the top's revision 02h stopped where clock leaves crossed two
spare gates. Both are fixed, and a third fault found on the next run (54d7508); the record is
`runs/nfc-1.1-release/record.rst`.

Figures below name their run and commit; `runs/README.rst` lists every run, and
`runs/nfc-1.0.1/record.rst` records the release build.

The top's data path was changed after its first assembled run: each channel's skid FIFO and held
completions moved into its own slice, every long path got pipeline registers and every SRAM pin a
register, and the strip got placement regions and clock trunks balanced to the partitions (design
review rows DR-12, DR-13, R3-1 and R3-2). Setup at the top went from -1.577 ns to +0.118 ns,
extracted.

Closed:
- specification (`doc/plan.rst`), interface specification, port budgets with the rebudget and the
  budget table with its "after" column from the release build, pin order, integration notes, and
  the review table with a test or run for every finding
- two Murphi models of the messages and the scheduler pipeline (`make model`, both pass); the
  change of the top's data path changes no message at the partition boundary
- RTL of both levels; BCH unit test
- self-checking benches of both levels (11 runs at the channel, 11 at the top) with every
  design-review case, throughput at die-queue depths 2, 4 and 8 with and without AXI4 stalls;
  coverage and mutants at both levels, in CI
- both levels' sign-off in the `make signoff` run of 1791042: SIGNOFF PASS at `nfc_channel` (29
  checks) and at `nfc` (30 checks), both modes, three corners, DRC, LVS, IR drop, power,
  equivalence, comparison with the RTL, gate simulation, crossings, mutants and coverage
- flat setup and hold in all four positions at slow and fast in both modes, the budget table's
  "after" column within every budget, scan flush and four-state reset at both levels, IR-drop share,
  floorplan and pin order, all on the same build
- the ECO stage between routing and the final stage at both levels (`make nfc-eco`,
  `make nfc_channel-eco`); at the top it now times the trunk nets with their parasitics, and its
  slack equals the final stage's
- the hand-off of both levels (`make handoff`): Liberty with `pg_pin` groups and related supply
  pins, abstracts with antenna areas on every signal pin, and one self-contained constraint file
  for each mode and corner that times exactly as the project's constraints do

- spare cells in both bases (`flow/scripts/spares.tcl`): 48 clusters of 19 cells, 10,625 um2 at
  each level; the partition's floorplan check at 52.9% (limit 53.0%), the farthest register 140 um
  from a cluster in the partition and 204 um in the strip (`nfc-1.1-dev`)
- revision 02h in metal only: the RTL and bench patches in `eco/`, the edit files
  `flow/LEVEL/eco_edits.tcl`, the routing stage `flow/scripts/eco_metal.tcl` that holds every
  untouched net and fails if one changes, the views comparison `tests/eco_views/run.sh`, and the
  configurations `signoff/nfc_channel_eco.toml` and `signoff/nfc_eco.toml`. The patched benches
  catch both changes and fail on the base RTL (sign-off fault `base_rtl`, and 3 and 12 failing
  runs in the partition and top benches). In `nfc-1.1-dev` the partition's revision 02h passed
  31 checks, among them `frozen` (0 cells added, removed, resized or moved, 96 nets rerouted),
  `equiv`, `rtl`, DRC, LVS, mutants (27 of 30, no new survivor) and the `base_rtl` fault

Open:
- release 1.1: its `make signoff` from a clean checkout into an empty build folder has not run to
  completion, so neither base with spares nor either revision 02h configuration is signed off in
  one build. In the run of c0645f9 the partition and its revision 02h gave SIGNOFF PASS and the top
  failed `macros` (the partition's routed abstract was 0.625 um wider than the placed one); the
  partition's router now keeps out of its side margins, the top's revision 02h routing leaves out
  spare gates that clock nets cross and routes a clock net that stays against a changed net, and
  revision 02h's routed database keeps the margin obstructions for its final stage. The top base
  and the top's revision 02h have not been signed off with these fixes
- found in `nfc-1.1-dev` and fixed in the tree after it: flat timing of the scan-mode reset path
  missed by 0.093 ns in `u_chan3` and 0.014 ns in `u_chan0` (the reset now has a split budget,
  2.0 ns in the top and 6.51 ns in the partition), and the top's `scan_mode` net reached 2.549 ns
  of slew at a diode against 2.507 ns (it now gets a buffer at its pin); both top configurations
  failed `electrical` for it. A rebuild with both fixes (`nfc-1.1-budget`, commit 0b77b4c) passed
  flat timing (32 of 32), the top's `electrical` and `slack` (setup +0.168 ns, hold +0.056 ns)
  and the partition's `slack`, `electrical` and `constrained`; no whole sign-off run and no
  revision 02h was run on it
- the `base_partition` fault of the top's revision 02h could not be judged in `nfc-1.1-dev`,
  since `levels` failed there already for the partition's missing record row
- the revision 02h configurations have no recorded row in `runs/signoff.csv`, so `record` fails
  until the release run records them
- outside sign-off: the kit's density deck fails every metal layer and Activ at both levels (no
  metal fill is inserted; fill is done at chip assembly, see the integration notes), and a stricter
  copy of the antenna deck reads cumulative metal ratios of 209.0 and 224.2 at two page-buffer gates
  and 203.3 at one other gate of the partition, against 200, on the GDS of `nfc-release`, whose
  partition `nfc-1.0.1` rebuilds to the same DEF, and 200.05 at one gate of the strip on the top's
  GDS (the kit's own deck and the sign-off antenna check pass)
- surviving mutants: the channel bench catches 27 of 30 (19 of 20 control) and the top bench 28 of
  30 (20 of 20 control), above the bars. Six survivors remain, for which no test at the ports can
  see the fault; the release record gives the argument for each
- cell counts above the plan: partition 19,619 logic cells against about 17,000, top
  15,522 against about 12,000; the locked bound is twice the estimate, and both levels are
  inside it

## Targets and results

`nfc-1.0.1` is the `make signoff` run of commit 1791042 from a clean checkout into an empty build
folder (record in `runs/nfc-1.0.1`). The sizes in the locked limits are bounds, set at twice the
requirements' estimates; the planned sizes are the measured counts that the specification gives.

| target | specification | measured | run (commit) |
|---|---|---|---|
| partition setup at slow, extracted | 8.51 ns, slack >= 0 | +0.662 ns | `nfc-1.0.1` (1791042), SIGNOFF PASS |
| partition hold, slow / typ / fast | >= 0 | +0.360 / +0.181 / +0.085 ns | `nfc-1.0.1` (1791042) |
| top setup at slow, extracted | >= 0 | +0.118 ns (was -1.577 in `nfc-route-second`) | `nfc-1.0.1` (1791042) |
| top hold, slow / typ / fast | >= 0 | +0.252 / +0.133 / +0.070 ns | `nfc-1.0.1` (1791042) |
| flat, all four positions, slow / fast | >= 0 | setup +0.388 ns in the partitions, +0.118 ns in the top; hold +0.125 / +0.070 ns at fast | `tests/flat_sta` on `nfc-1.0.1` |
| budget table | every row within its budget | all 128 timed rows within, the closest by +0.021 ns (8 rows have no timed path) | `tests/budget_table` on `nfc-1.0.1` |
| scan flush, four-state reset | every chain, no unknown control output | 9 and 17 checks pass, 67 pass | `tests/scan_flush`, `tests/reset_x` on `nfc-1.0.1` |
| top clock slew at typical | <= 150 ps | 105.4 ps at most, 0 of 6,840 pins over | `nfc-1.0.1` |
| top port skew at slow, `clk` | <= 0.5 ns | 0.408 ns | `nfc-1.0.1` |
| top electrical (slew, load, fanout) | within limits | 19 of 19 items pass, both modes, three corners | `nfc-1.0.1` |
| read throughput, cycles a page | <= 5,300 | 5,185 (channel bench), 5,181 (top bench), 5,173 with AXI4 stalls | `nfc-1.0.1` bench |
| throughput at die-queue depths 2, 4, 8 | <= 5,300 | 5,181 at each, random, runs of four and stalled | `tests/throughput_depths.sh` (81604f5) |
| command latency, idle die, free bus | <= 6 cycles | 5 | channel bench, `nfc-1.0.1` |
| DRC, LVS, partition / top | clean | 0 markers, match / 0 markers, match | `nfc-1.0.1` |
| static IR drop, partition / top | <= 2% / <= 1%, 3% in all | 0.036% / 0.054%, 0.090% in all on VSS (0.088% on VDD) | `nfc-1.0.1`, `tests/ir_share` |
| partition utilization | 52% | 52.0% (scan netlist and macros over core), 59.4% final | CI floorplan check, `nfc-1.0.1` |
| channels between partitions | <= 25 um | 20 um | floorplan check on `nfc-1.0.1` |
| partition size | about 17,000 cells | 19,619 logic cells, 26,838 placed | `nfc-1.0.1` |
| top size | about 12,000 cells | 15,522 logic cells, 29,055 placed (93,998 logic cells with the four partitions) | `nfc-1.0.1` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | channel 27 / 19, top 28 / 20 | `nfc-1.0.1` |
| coverage, lines / branches | 90% / 90% | channel 99.2% / 98.9%, top 99.9% / 99.9% | `nfc-1.0.1` |
| power, workload | | partition 26.65 mW, subsystem 129.3 mW | `nfc-1.0.1` |

## Releases

Each release is named by its commit; the repository holds no release tags.

| release | commit | build | what it gives |
|---|---|---|---|
| 1.1 | not released | release build not run; development build `nfc-1.1-dev` | spare cells in both levels, revision 02h in metal only |
| 1.0.1 | 1791042 | `nfc-1.0.1`: `make signoff` and `make handoff` of 1791042 | hand-off views that a chip team can load and check, tests for the surviving mutants |
| 1.0 | 0587497 | `nfc-release`: `make signoff` of 762e5c4 | first release, both levels signed off |

Release 1.0.1 is the commit that its build ran from. The records of that build (`runs/`, `doc/`
and this README) were committed after it, with no change to the RTL, tests, constraints, flow or
sign-off configuration. Release 1.0 is the commit that recorded its build, which differs from
762e5c4 only in records and documents.

### Release 1.0.1

What changes from 1.0, with no change to function, timing target or outline:
- Liberty views with supplies: every delivered timing view of both levels has a voltage map,
  `pg_pin` groups for `VDD` and `VSS` and related power and ground pins on every signal pin
  (`flow/scripts/liberty_supplies.py`); the hand-off check fails on a view without them.
- Abstracts with antenna data: every signal pin of both LEF abstracts gives its gate area, and
  outputs and inputs with a diode their diffusion area (`flow/scripts/lef_antenna.tcl`). The
  top's flow reads the partition's figures from its tree stage on; the integration notes say what
  the chip must check at each pin, in place of a diode on every net.
- A constraint set that stands alone: one file for each mode and corner in `sdc/` of each level's
  hand-off, with every mean arrival resolved to the build's numbers. In `make handoff` it gives the
  same setup and hold slack as the project's constraints at every endpoint, within 0.1 ps, on the
  delivered views at both levels.
- The top's ECO stage times the trunk nets with their parasitics: it read +0.118 ns of setup at
  slow where the final stage read +0.118 ns (1.0: +0.155 against +0.157).
- The top bench catches one more mutant (28 of 30); the six left are argued in the release record.
- The top was rebuilt from the tree stage with these changes: setup +0.118 ns at slow (1.0:
  +0.157), hold +0.252 / +0.133 / +0.070 ns. The partition is the same layout as in 1.0 (the same DEF).

Signed off: both levels, in the `make signoff` run of commit 1791042 from a clean checkout into an
empty build folder (run `nfc-1.0.1`, record `runs/nfc-1.0.1/record.rst`).
- `nfc_channel`: SIGNOFF PASS, 29 checks; setup +0.662 ns at slow, hold +0.085 ns at fast, DRC 0
  markers, LVS match, IR drop 0.036%, 26.65 mW. `signoff run --release`: SIGNOFF PASS, 30 checks (`runs/nfc-1.0.1/partition_release.txt`).
- `nfc`: SIGNOFF PASS, 30 checks; setup +0.118 ns at slow, hold +0.070 ns at fast, DRC 0
  markers, LVS match, IR drop 0.054%, 129.3 mW. `signoff run --release`: SIGNOFF PASS, 31 checks (`runs/nfc-1.0.1/top_release.txt`).
- Own checks on the same build: floorplan of both levels, scan flush 9 and 17, four-state reset 67, flat timing 32, budget table 128 of 128 timed rows, IR-drop share 0.090% on VSS, all passed; `make signoff` exited 0.
- `make handoff` on the same build: HANDOFF CHECK PASSED at both levels, and every delivered
  constraint file timed within 0.1 ps of the project's set at every endpoint (12 mode and corner
  views).

Open in 1.0.1: the items under Open above. None is a sign-off class.

### Release 1.0

Release 1.0 is commit 0587497, which records the `make signoff` run of commit 762e5c4 (`nfc-release`,
`runs/nfc-release/record.rst`). It signed off both levels: partition setup +0.662 ns, hold
+0.085 ns; subsystem setup +0.157 ns, hold +0.071 ns, DRC 0, LVS match. `signoff run --release`
gave SIGNOFF PASS at both levels (`nfc` at the second attempt, after the record). Its hand-off
views lacked the supplies in Liberty, the antenna data in LEF and a stand-alone constraint set,
which 1.0.1 adds.

## Building and testing

The project needs the installed tools of this machine: the sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD
and Yosys, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for the protocol models.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs (`.ci/run`): lock, benches, mutants and coverage at both levels, the patched benches of revision 02h, both levels through placement, the early sign-off checks of both levels, the floorplan check of both levels (regions at the top) |
| `make place` | both levels through placement |
| `make views` | the views of both levels after the final stage (LEF with antenna areas, Liberty for each corner), which the top's flow reads for the partition |
| `make handoff` | revision 02h of both levels in `build/handoff/nfc_channel` and `build/handoff/nfc`: GDS, LEF with antenna areas, Liberty with supplies and SPEF at slow, typical and fast, the netlist with and without supplies, and one self-contained constraint file for each mode and corner, each level checked by `tests/handoff/handoff_check.py` and `tests/handoff/sdc_check.sh` (bad inputs: `tests/handoff/bad_input.sh`) |
| `make signoff` | both levels from a clean checkout to GDS, revision 02h of both on them, then `signoff run` on all four configurations and the project's own checks on the bases and on revision 02h |
| `make eco-src` | the copy of `rtl/` and `tb/` with the patches of `eco/` applied, in `build/eco/src` |
| `make nfc_channel-eco-views`, `make nfc-eco-views` | revision 02h of a level on its base's final database, in `build/LEVEL_eco` |
| `make pin-order` | `doc/pin_order.rst` from the routed databases of both levels |
| `make model` | the two Murphi models (outside CI) |
| `tests/throughput_depths.sh` | the throughput run at die-queue depths 2, 4 and 8 |

Builds go to `build/`. Every stage saves its database and is rerun only when the content of its inputs
changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels; `rtl/common` holds the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking benches of both levels, NAND die model, AXI4 memory model |
| `model/` | BCH reference model and the Murphi protocol models |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | ORFS configuration and the project's Tcl stages |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, port budgets, pin order (generated), integration notes, design review |
| `tests/` | the project's own checks (scan flush, four-state reset, flat timing, budget table, IR-drop share, floorplan and pin order, hand-off views) |
| `runs/` | run table, records of the runs that decided something, layout pictures |
