# nfc: four-channel NAND flash controller subsystem

`nfc` is the NAND flash controller subsystem of an industrial SSD controller, implemented in IHP SG13G2
at 117.5 MHz. It queues 64-bit firmware command descriptors, runs them on four ONFI NV-DDR channels of
four SLC dies each, corrects every 512-byte sector with a BCH code (t = 4), moves page data to and from
the buffer DRAM over one 64-bit AXI4 master, and posts a 32-bit completion for every descriptor. The
channel logic is one hardened partition, `nfc_channel`, placed four times under a top strip.

![routed channel partition](runs/nfc_channel-rebudget/layout_small.png)

The design is **not signed off**: the channel partition is, the top is not. The RTL is frozen at a
die-queue depth of 2, and the partition outline is fixed from 52% utilization (1,660.8 x 778.68 um
core, 1,680 x 801.36 um outline); the specification derives both. The partition's port budgets were
rebudgeted once from the first assembled flat run and frozen, and on them the partition gives
**SIGNOFF PASS** in a whole `signoff run signoff/nfc_channel.toml --record` from a clean checkout of
commit c131e2e (recorded in `runs/signoff.csv`). The top is routed with a GDS and has had one whole
sign-off run, on the partition as it was before the rebudget (commit be34485): DRC, LVS, IR drop and
the partition levels pass, and setup after extraction misses by 1.577 ns inside two units of the
strip. Figures below name their run and commit; `runs/README.rst` lists every run.

Closed:
- specification (`doc/plan.rst`), interface specification, port budgets with the rebudget,
  integration notes, and the review table with a test or run for every finding
- two Murphi models of the messages and the scheduler pipeline (`make model`, both pass)
- RTL of both levels, every unit of the plan, frozen; BCH unit test
- self-checking benches of both levels (11 runs at the channel, 9 at the top) with every
  design-review case; coverage and mutants at both levels, in CI
- constraints by mode with written reasons; the partition to GDS and hand-off views; the top to GDS
- the partition's sign-off (SIGNOFF PASS, c131e2e): both modes, three corners, DRC, LVS, IR drop,
  power, equivalence, gate simulation, crossings
- the top's first whole sign-off run, every miss listed; flat timing across both levels and the
  budget table on routed netlists with extracted parasitics, and the rebudget from it
- scan chains flushed at both levels, four-state reset check at both levels, floorplan check

Open (each in `signoff/pending` with its figure):
- top setup after extraction: -1.577 ns at 43 endpoints inside `u_cpl_q` and `u_axi_wr`, whose
  registers the placer spreads over 2.7 to 3.6 mm of the strip; hold -0.020 ns (top alone) and
  -0.074 ns (flat) at the fast corner; an SRAM pin's slew and another's load; clock slew at typical
  on 13 pins. A first try at placement fences stopped in repair. The ECO stage between route
  and final (`make nfc-eco`, `make nfc_channel-eco`) routes clean on that database and takes setup
  to -0.795 ns and hold to +0.037 ns (`nfc-eco-trial`), but leaves the two SRAM pins' slew and load
- the top's rtl check: synthesis merges 14 registers of the RTL, which then have no partner
- the top after the fixes of commit 2a22dc2 (tie nets, constant AXI4 fields, reset and scan
  entries) and on the rebudgeted partition is not built yet; the "after" column of the budget
  table waits for that assembled run, and the top's run is not yet recorded in `runs/signoff.csv`
- the partition's GDS of `nfc_channel-freeze`, checked with the kit's density deck and a stricter
  antenna deck outside sign-off: every metal layer is below its minimum density (no metal fill),
  and four SRAM input gates reach antenna ratios of 202 to 225 against 200
- the cell counts are above the plan (partition 19,619 logic cells against about 17,000, top 18,919
  against about 12,000), and the locked planned sizes (34,000 and 24,000) are twice the
  requirements' figures
- the channel bench leaves four mutants that no port shows (one ring-clock cycle of commit delay,
  a register that reset already clears, a half-cycle clock-gate fault, a state the scheduler never
  reaches); the top bench leaves two

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition setup at slow, extracted | 8.51 ns, slack >= 0 | +0.609 ns | `nfc_channel-rebudget` (c131e2e), SIGNOFF PASS |
| partition hold, slow / typ / fast, extracted | >= 0 | +0.326 / +0.191 / +0.092 ns | `nfc_channel-rebudget` (c131e2e) |
| partition shift mode, setup / hold | >= 0 | +4.524 / +0.092 ns | `nfc_channel-rebudget` (c131e2e) |
| partition in all four positions, flat | >= 0 | setup +0.578 ns, hold +0.110 ns | `tests/flat_sta` on `nfc-route-second` (be34485) |
| top setup at slow, extracted | >= 0 | -1.577 ns (open) | `nfc-route-second` (be34485) |
| top hold, extracted, fast | >= 0 | -0.020 ns alone, -0.074 ns flat (open) | `nfc-route-second` (be34485) |
| read throughput, cycles a page | <= 5,300 | 5,185 (channel bench), 5,181 (top bench, all four channels) | `signoff run` bench (c131e2e, be34485) |
| throughput at die-queue depths 2, 4, 8 | <= 5,300 | 5,181 at each, random and runs of four | `tests/throughput_depths.sh` (08ea5f3) |
| command latency, idle die, free bus | <= 6 cycles | 5 | channel bench (c131e2e) |
| DRC, LVS, partition / top | clean | 0 markers, match / 0 markers, match | `nfc_channel-rebudget`, `nfc-route-second` |
| static IR drop, partition / top | <= 2% / <= 1%, 3% in all | 0.035% / 0.074%, 0.108% in all on VDD | `nfc_channel-rebudget`, `nfc-route-second`, `tests/ir_share` |
| partition utilization | 52% | 52.0% (scan netlist and macros over core), 59.4% final | CI floorplan check, `nfc_channel-rebudget` |
| channels between partitions | <= 25 um | 20 um | floorplan check on `nfc-route-second` |
| partition size | about 17,000 cells | 19,619 logic cells, 26,827 placed | `nfc_channel-rebudget` |
| top size | about 12,000 cells | 18,919 logic cells, 34,070 placed | `nfc-route-second` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | channel 27 / 19, top 28 / 20 | `nfc_channel-rebudget`, `nfc-route-second` |
| coverage, lines / branches | 90% / 90% | channel 99.2% / 98.9%, top 100% / 100% | `nfc_channel-rebudget`, `signoff run --only coverage` (08ea5f3) |
| power, workload | | partition 26.6 mW, subsystem 131.1 mW | `nfc_channel-rebudget`, `nfc-route-second` |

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
