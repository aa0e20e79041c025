# nfc: four-channel NAND flash controller subsystem

`nfc` is the NAND flash controller subsystem of an industrial SSD controller, implemented in IHP SG13G2
at 117.5 MHz. It queues 64-bit firmware command descriptors, runs them on four ONFI NV-DDR channels of
four SLC dies each, corrects every 512-byte sector with a BCH code (t = 4), moves page data to and from
the buffer DRAM over one 64-bit AXI4 master, and posts a 32-bit completion for every descriptor. The
channel logic is one hardened partition, `nfc_channel`, placed four times under a top strip.

![routed channel partition](runs/nfc_channel-hold-margin/layout_small.png)

The design is **not signed off**: the channel partition is, the top is not. The partition's whole
`signoff run signoff/nfc_channel.toml --record` gives **SIGNOFF PASS** on its routed database, with
every input file equal to this repository's (recorded in `runs/signoff.csv`). The top has been placed
and routed once, with setup still failing after extraction, and has no GDS or whole sign-off run yet.
Figures below come from the runs and commits named in the table; `runs/README.rst` lists every run.

Closed:
- specification (`doc/plan.rst`), interface specification, port budgets, integration notes, and the
  review table with a test or run for every finding
- two Murphi models of the messages and the scheduler pipeline (`make model`, both pass)
- RTL of both levels, every unit of the plan; BCH unit test
- self-checking benches of both levels pass all runs (10 at the channel, 7 at the top), including
  every design-review case and the throughput sweep over die-queue depths 2, 4 and 8
- mutant check at both levels, coverage at the channel (99.1% of lines, 98.4% of branches)
- constraints by mode with written reasons, flow through GDS and views for the partition, through
  detailed route for the top; scan chains flushed at both levels; four-state reset check at both
  levels
- the partition's sign-off: SIGNOFF PASS, both modes, three corners, DRC, LVS, IR drop, power,
  equivalence, gate simulation, crossings

Open (each in `signoff/pending` with its figure):
- the top's timing after extraction (-1.009 ns setup, -0.070 ns hold), its antennas, GDS, hand-off
  views and whole sign-off run
- flat timing and the budget table on extracted views, the rebudget and its freeze; the first table on
  placed netlists has the PHY outputs 0.14 ns over their budget
- RTL freeze is not declared; the partition outline is still the plan's estimate (1,660.8 x 801.4 um
  core, 53.2% by the plan's count)
- the cell counts are above the plan (partition 20,921 logic cells against about 17,000, top about
  17,800 against about 12,000), and the locked planned sizes (34,000 and 24,000) are twice the
  requirements' figures
- the partition's fast-corner hold passes by 21 ps only, because extraction takes about 0.13 ns from
  the routed estimate; the next partition build raises the hold margin from 0.15 to 0.2 ns. Metal
  density and the stricter antenna deck of the closing notes have not been run on its GDS
- the top bench leaves one catchable mutant (a die-queue push in the same cycle as a pop with two
  entries held); two more change nothing at the ports
- `DIE_QUEUE_DEPTH` is still 4; the rule of coming nearest the planned size asks for 2. At depth 2 the
  channel bench, coverage and mutant checks pass (5,185 cycles a page), checked outside the
  repository's build; the change waits for the next partition build, so that every figure keeps one
  RTL

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition setup at slow, extracted | 8.51 ns, slack >= 0 | +0.804 ns | `nfc_channel-hold-margin` (4331e55), sign-off PASS at 05efa48 |
| partition hold, slow / typ / fast, extracted | >= 0 | +0.283 / +0.115 / +0.021 ns | `nfc_channel-hold-margin` (4331e55) |
| partition shift mode, setup / hold | >= 0 | +4.544 / +0.021 ns | `nfc_channel-hold-margin` (4331e55) |
| top setup at slow, extracted | >= 0 | -1.009 ns (open) | `nfc-route-first` (4331e55) |
| top hold, extracted | >= 0 | -0.070 ns (open) | `nfc-route-first` (4331e55) |
| read throughput, cycles a page | <= 5,300 | 5,184 (channel bench), 5,181 (top bench, all four channels) | `signoff run --only bench` (1e7251e, f94b8fd) |
| throughput at die-queue depths 2, 4, 8 | <= 5,300 | 5,181 at each, random and runs of four | `tests/throughput_depths.sh` (f94b8fd) |
| command latency, idle die, free bus | <= 6 cycles | 5 | channel bench `latency` (1e7251e) |
| partition DRC, LVS | clean | 0 markers, match | `nfc_channel-hold-margin` (4331e55) |
| partition static IR drop | <= 2% (partition share of 3%) | 0.032% VDD, 0.029% VSS | `nfc_channel-hold-margin` (4331e55) |
| top static IR drop | <= 1% | not run | |
| partition utilization | 52% | 53.2% (scan netlist and macros over core), 58% final | CI floorplan check, `nfc_channel-hold-margin` |
| channels between partitions | <= 25 um | 20 um | top floorplan (`nfc-place`) |
| partition size | about 17,000 cells | 20,921 logic cells, 26,277 placed | `nfc_channel-hold-margin` |
| top size | about 12,000 cells | 17,790 placed without buffers, 24,139 with | `nfc-place` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | channel 27 / 20, top 28 / 19 | `signoff run --only mutants` (468200d, 591a3eb) |
| coverage, lines / branches | 90% / 90% | channel 99.1% / 98.4%; top not run | (468200d) |
| partition power, workload | | 26.8 mW | `nfc_channel-hold-margin` |

## Building and testing

The project needs the installed tools of this machine: the sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD
and Yosys, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for the protocol models.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs (`.ci/run`): benches, mutants and lock at both levels, the partition's flow through placement, the early sign-off checks of both levels, the floorplan check |
| `make place` | both levels through placement |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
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
| `doc/` | specification (`plan.rst`), interface, port budgets, integration notes, design review |
| `tests/` | the project's own checks (scan flush, four-state reset, flat timing, budget table, floorplan) |
| `runs/` | run table, records of the runs that decided something, layout pictures |
