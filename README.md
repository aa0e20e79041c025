# nfc: four-channel NAND flash controller subsystem

`nfc` is the NAND flash controller subsystem of an industrial SSD controller, implemented in IHP SG13G2
at 117.5 MHz. It queues 64-bit firmware command descriptors, runs them on four ONFI NV-DDR channels of
four SLC dies each, corrects every 512-byte sector with a BCH code (t = 4), moves page data to and from
the buffer DRAM over one 64-bit AXI4 master, and posts a 32-bit completion for every descriptor. The
channel logic is one hardened partition, `nfc_channel`, placed four times under a top strip.

![routed subsystem: the strip over the four channel partitions](runs/nfc-release/routed_small.png)

Both levels are **signed off**. One `make signoff` from a clean checkout of commit 762e5c4 (run
`nfc-release`) gave **SIGNOFF PASS** for the channel partition `nfc_channel` and for the subsystem
`nfc`, and every one of the project's own checks passed on the same build: scan flush, four-state
reset, flat timing in all four positions, the budget table, the IR-drop share and the floorplan
checks of both levels. `signoff run --release` gave SIGNOFF PASS for both levels, on the same
builds. The figures are in `runs/signoff.csv`. Tag `v1.0` is on the commit that records the release
runs; it differs from 762e5c4 only in records and documents (see Release 1.0).

Figures below name their run and commit; `runs/README.rst` lists every run, and
`runs/nfc-release/record.rst` records the release build.

The top's data path was changed after its first assembled run: each channel's skid FIFO and held
completions moved into its own slice, every long path got pipeline registers and every SRAM pin a
register, and the strip got placement regions and clock trunks balanced to the partitions (design
review rows DR-12, DR-13, R3-1 and R3-2). Setup at the top went from -1.577 ns to +0.157 ns,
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
- both levels' sign-off in the `make signoff` run of 762e5c4: SIGNOFF PASS at `nfc_channel` (29
  checks) and at `nfc` (30 checks), both modes, three corners, DRC, LVS, IR drop, power,
  equivalence, comparison with the RTL, gate simulation, crossings, mutants and coverage
- flat setup and hold in all four positions at slow and fast in both modes, the budget table's
  "after" column within every budget, scan flush and four-state reset at both levels, IR-drop share,
  floorplan and pin order, all on the same build
- the ECO stage between routing and the final stage at both levels (`make nfc-eco`,
  `make nfc_channel-eco`); the hand-off views (`make handoff`, built from the release build)

Open:
- outside sign-off: the kit's density deck fails every metal layer and Activ at both levels (no
  metal fill is inserted; fill is done at chip assembly, see the integration notes), and a stricter
  copy of the antenna deck reads cumulative metal ratios of 209.0 and 224.2 at two page-buffer gates
  and 203.3 at one other gate of the partition, against 200, on the GDS of `nfc-release` as on that
  of `nfc_channel-diodes`
- surviving mutants: the channel bench catches 27 of 30 (19 of 20 control), the top bench 27 of 30
  (20 of 20 control), above the bars; the seven survivors are listed in the release record, and no
  better test has been written for them yet
- the ECO stage times the top without the trunk nets' parasitics (their SPEF names do not match
  until the final stage renames the nets); its slack read +0.155 ns where the final stage
  read +0.157 ns
- cell counts above the plan: partition 19,619 logic cells against about 17,000, top
  15,522 against about 12,000; the locked bound is twice the estimate, and both levels are
  inside it

## Targets and results

`nfc-release` is the `make signoff` run of commit 762e5c4 from a clean checkout (record in
`runs/nfc-release`). The sizes in the locked limits are bounds, set at twice the requirements'
estimates; the planned sizes are the measured counts that the specification gives.

| target | specification | measured | run (commit) |
|---|---|---|---|
| partition setup at slow, extracted | 8.51 ns, slack >= 0 | +0.662 ns | `nfc-release` (762e5c4), SIGNOFF PASS |
| partition hold, slow / typ / fast | >= 0 | +0.360 / +0.181 / +0.085 ns | `nfc-release` (762e5c4) |
| top setup at slow, extracted | >= 0 | +0.157 ns (was -1.577 in `nfc-route-second`) | `nfc-release` (762e5c4) |
| top hold, slow / typ / fast | >= 0 | +0.254 / +0.134 / +0.071 ns | `nfc-release` (762e5c4) |
| flat, all four positions, slow / fast | >= 0 | setup +0.403 ns in the partitions, +0.157 ns in the top; hold +0.125 / +0.071 ns at fast | `tests/flat_sta` on `nfc-release` |
| budget table | every row within its budget | all 128 timed rows within, the closest by +0.015 ns (8 rows have no timed path) | `tests/budget_table` on `nfc-release` |
| scan flush, four-state reset | every chain, no unknown control output | 9 and 17 checks pass, 67 pass | `tests/scan_flush`, `tests/reset_x` on `nfc-release` |
| top clock slew at typical | <= 150 ps | 95.6 ps at most, 0 of 6,840 pins over | `nfc-release` |
| top electrical (slew, load, fanout) | within limits | 19 of 19 items pass, both modes, three corners | `nfc-release` |
| read throughput, cycles a page | <= 5,300 | 5,185 (channel bench), 5,181 (top bench), 5,173 with AXI4 stalls | `nfc-release` bench |
| throughput at die-queue depths 2, 4, 8 | <= 5,300 | 5,181 at each, random, runs of four and stalled | `tests/throughput_depths.sh` (81604f5) |
| command latency, idle die, free bus | <= 6 cycles | 5 | channel bench, `nfc-release` |
| DRC, LVS, partition / top | clean | 0 markers, match / 0 markers, match | `nfc-release` |
| static IR drop, partition / top | <= 2% / <= 1%, 3% in all | 0.036% / 0.054%, 0.090% in all on VSS (0.088% on VDD) | `nfc-release`, `tests/ir_share` |
| partition utilization | 52% | 52.0% (scan netlist and macros over core), 59.4% final | CI floorplan check, `nfc-release` |
| channels between partitions | <= 25 um | 20 um | floorplan check on `nfc-release` |
| partition size | about 17,000 cells | 19,619 logic cells, 26,838 placed | `nfc-release` |
| top size | about 12,000 cells | 15,522 logic cells, 29,051 placed (93,998 logic cells with the four partitions) | `nfc-release` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | channel 27 / 19, top 27 / 20 | `nfc-release` |
| coverage, lines / branches | 90% / 90% | channel 99.2% / 98.9%, top 100% / 100% | `nfc-release` |
| power, workload | | partition 26.65 mW, subsystem 129.3 mW | `nfc-release` |

## Release 1.0

Tag `v1.0` marks the first release of the subsystem.

- Signed off: both levels, in the `make signoff` run of commit 762e5c4 from a clean checkout (run
  `nfc-release`). Partition: setup +0.662 ns at slow, hold +0.085 ns at fast, DRC 0 markers, LVS
  match, IR drop 0.036%, 26.65 mW. Subsystem: setup +0.157 ns at slow, hold +0.071 ns at fast, DRC
  0 markers, LVS match, IR drop 0.054%, 129.3 mW, 93,998 logic cells over both levels.
- Release bars (`signoff run --release`, on the same builds): `nfc_channel` SIGNOFF PASS, 30
  checks (on the build of d6d97d2, whose partition the release build holds unchanged). `nfc`: a first run on the release build, started
  before the `make signoff` run had recorded the top's figures, passed 30 checks and failed record
  only, since it compared the new build with the figures of `nfc-strip` (cell area 775,415 against
  758,940 um2, 2.2% off, and 2,480 against 2,476 excepted endpoints). Run again after the record,
  it gave SIGNOFF PASS, 31 checks (`runs/nfc-release/top_release.txt`).
- Delivered: the GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF and
  the signed-off SDC of both levels (`make handoff`, built and checked from the release build), the
  constraint sets in `constraints/`, the pin order (`doc/pin_order.rst`), the budget table
  (`doc/budgets.rst`, `runs/nfc-release/budget_table.csv`) and the integration notes
  (`doc/integration.rst`).
- Not signed off or open: the items under Open above; none is a sign-off class.
- The tagged commit records the run: it differs from 762e5c4 only in `runs/`, `doc/`, this README and
  `signoff/pending`, with no change to the RTL, constraints, flow or sign-off configuration.

## Building and testing

The project needs the installed tools of this machine: the sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD
and Yosys, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for the protocol models.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs (`.ci/run`): lock, benches, mutants and coverage at both levels, both levels through placement, the early sign-off checks of both levels, the floorplan check of both levels (regions at the top) |
| `make place` | both levels through placement |
| `make views` | the hand-off views of both levels (LEF, Liberty for each corner) after the final stage |
| `make handoff` | `build/handoff/nfc_channel` and `build/handoff/nfc`: GDS, LEF, Liberty and SPEF at slow, typical and fast, the netlist with and without supplies, and the signed-off SDC, each level checked by `tests/handoff/handoff_check.py` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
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
