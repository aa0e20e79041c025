# nfc: four-channel NAND flash controller subsystem

`nfc` is the NAND flash controller subsystem of an industrial SSD controller, implemented in IHP SG13G2
at 117.5 MHz. It queues 64-bit firmware command descriptors, runs them on four ONFI NV-DDR channels of
four SLC dies each, corrects every 512-byte sector with a BCH code (t = 4), moves page data to and from
the buffer DRAM over one 64-bit AXI4 master, and posts a 32-bit completion for every descriptor. The
channel logic is one hardened partition, `nfc_channel`, placed four times under a top strip.

![routed subsystem: the strip over the four channel partitions](runs/nfc-strip/routed_small.png)

The design is **not signed off**. One `make signoff` from a clean checkout of commit 5472116 (run
`nfc-strip`, with the builds of both levels in place from runs on identical inputs, which the content
stamps found current) gave **SIGNOFF PASS** for the channel partition and SIGNOFF FAIL for the top. That failure lists two open classes, clock slew and electrical, and four
checks that passed but still had a stale row in the pending list (slack, structure, rtl, record).
Figures below name their run and commit; `runs/README.rst` lists every run.

The top's data path was changed after its first assembled run: each channel's skid FIFO and held
completions moved into its own slice, every long path got pipeline registers and every SRAM pin a
register, and the strip got placement regions and clock trunks balanced to the partitions (design
review rows DR-12, DR-13, R3-1 and R3-2). Setup at the top went from -1.577 ns to +0.117 ns, extracted.

Closed:
- specification (`doc/plan.rst`), interface specification, port budgets with the rebudget and the
  budget table, pin order, integration notes, and the review table with a test or run for every
  finding
- two Murphi models of the messages and the scheduler pipeline (`make model`, both pass); the
  change of the top's data path changes no message at the partition boundary
- RTL of both levels; BCH unit test
- self-checking benches of both levels (11 runs at the channel, 11 at the top) with every
  design-review case, throughput at die-queue depths 2, 4 and 8 with and without AXI4 stalls;
  coverage and mutants at both levels, in CI
- the partition's sign-off: SIGNOFF PASS in the `make signoff` run at 5472116, both modes, three
  corners, DRC, LVS, IR drop, power, equivalence, comparison with the RTL, gate simulation,
  crossings, mutants and coverage
- the top's sign-off checks other than electrical and clocks (see below), flat setup and hold in
  all four positions at slow and fast in both modes, scan flush and four-state reset at both
  levels, IR-drop share, floorplan and pin order
- the ECO stage between routing and the final stage at both levels (`make nfc-eco`,
  `make nfc_channel-eco`); the hand-off views (`make handoff`)

Open (each in `signoff/pending` with its figure):
- top clock slew at typical: 355 register clock pins over 150 ps, up to 0.553 ns, in `nfc-strip`,
  behind split and rebuffer cells that placement's repair put on gated clock nets. The tree stage
  removes them from commit 9dd8cb8 on: sign-off of that build (`nfc-strip-eco`, commit aee4bbb,
  `signoff run` without `make signoff`) found 10 pins at up to 0.311 ns and every other check
  passing, DRC included. The tree of commit 96b6ead, which also balances the gated banks
  (`nfc-strip-banks`, not run through sign-off), leaves 2 pins at about 0.23 ns in the flow's
  parasitics
- the budget table: 39 of 136 rows over the frozen budgets in `nfc-strip`, 32 in `nfc-strip-eco`
  and 9 in `nfc-strip-banks`, by at most 0.033 ns there. The misses came from the top's clock: slice
  port registers clocked up to 0.49 ns early and a top mean latency 0.13 ns below the partitions';
  the balanced banks bring both within 0.04 ns. Flat setup and hold pass in all four positions in
  every one of these builds
- electrical at the top: 21 fanout and 14 SRAM load misses in `nfc-strip`, none in sign-off of
  `nfc-strip-eco`; the flow's own report of `nfc-strip-banks` shows two slow `u_desc_ram` inputs
  (0.65 ns against 0.60) and one fanout of 9
- no `make signoff` has run on the flow after 5472116; that run stopped after the top's failed run,
  so its own checks were run by hand on the same build (figures below), and `make signoff` now runs
  them after a failure
- outside sign-off, on the partition's GDS: the kit's density deck fails every metal layer (no metal
  fill is inserted; fill is done at chip assembly), and a stricter copy of the antenna deck still
  reads 209 and 224 at two page-buffer gates and 203 at one hold buffer after the diodes
- no `v1.0` tag: the release needs one `make signoff` of the release commit that the README agrees
  with
- surviving mutants that no port shows: the channel bench catches 27 of 30 (19 of 20 control), the
  top bench 27 of 30 (20 of 20 control); the reasons are in the run records

## Targets and results

`nfc-strip` is the `make signoff` run of commit 5472116; `nfc-strip-eco` is the same placement with
the tree and ECO fixes of commit aee4bbb, run through `signoff run` only; `nfc-strip-banks` adds the
balanced gated banks of commit 96b6ead, checked by the flow, flat timing and the budget table only. The sizes in the locked
limits are bounds, set at twice the requirements' estimates; the planned sizes are the measured
counts that the specification gives.

| target | specification | measured | run (commit) |
|---|---|---|---|
| partition setup at slow, extracted | 8.51 ns, slack >= 0 | +0.662 ns | `nfc-strip` (5472116), SIGNOFF PASS |
| partition hold, slow / typ / fast | >= 0 | +0.360 / +0.181 / +0.085 ns | `nfc-strip` (5472116) |
| top setup at slow, extracted | >= 0 | +0.117 ns (was -1.577 in `nfc-route-second`) | `nfc-strip` (5472116) |
| top hold, slow / typ / fast | >= 0 | +0.029 / +0.024 / +0.013 ns | `nfc-strip` (5472116) |
| flat, all four positions, slow / fast | >= 0 | setup +0.469 ns in the partitions, +0.117 ns in the top; hold +0.125 / +0.023 ns | `tests/flat_sta` on `nfc-strip` |
| budget table | every row within its budget | 39 of 136 over (32 in `nfc-strip-eco`, 9 in `nfc-strip-banks`) | `tests/budget_table` on `nfc-strip` (open) |
| scan flush, four-state reset | every chain, no unknown control output | 9 and 17 checks pass, 67 pass | `tests/scan_flush`, `tests/reset_x` on `nfc-strip` |
| top clock slew at typical | <= 150 ps | 553 ps on 355 pins (311 ps on 10 in `nfc-strip-eco`) | `nfc-strip` (open) |
| top electrical (slew, load, fanout) | within limits | 21 fanout and 14 SRAM load misses (none in `nfc-strip-eco`) | `nfc-strip` (open) |
| read throughput, cycles a page | <= 5,300 | 5,185 (channel bench), 5,181 (top bench), 5,173 with AXI4 stalls | `nfc-strip` bench |
| throughput at die-queue depths 2, 4, 8 | <= 5,300 | 5,181 at each, random, runs of four and stalled | `tests/throughput_depths.sh` (81604f5) |
| command latency, idle die, free bus | <= 6 cycles | 5 | channel bench, `nfc-strip` |
| DRC, LVS, partition / top | clean | 0 markers, match / 0 markers, match | `nfc-strip` |
| static IR drop, partition / top | <= 2% / <= 1%, 3% in all | 0.036% / 0.060%, 0.094% in all on VDD | `nfc-strip`, `tests/ir_share` |
| partition utilization | 52% | 52.0% (scan netlist and macros over core), 59.4% final | CI floorplan check, `nfc-strip` |
| channels between partitions | <= 25 um | 20 um | floorplan check on `nfc-strip` |
| partition size | about 17,000 cells | 19,619 logic cells, 26,838 placed | `nfc-strip` |
| top size | about 12,000 cells | 15,522 logic cells, 28,134 placed | `nfc-strip` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | channel 27 / 19, top 27 / 20 | `nfc-strip` |
| coverage, lines / branches | 90% / 90% | channel 99.2% / 98.9%, top 100% / 100% | `nfc-strip` |
| power, workload | | partition 26.65 mW, subsystem 127.3 mW | `nfc-strip` |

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
