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
--release` gave SIGNOFF PASS for both levels; its figures are in its record and under Releases.

The tree after 1.0.1 holds the work toward release 1.1, spare-cell clusters in both levels and
revision 02h (`PACE` stores at most 851, `ID` revision 02h) made on them in metal only, and these
fixes: every AXI4 request keeps the `AXI_ATTR` attributes with which it was presented until its
handshake, the top's 2.0 ns share of the scan-mode reset path is a bound of the top's constraints
at the partitions' reset pins, `scan_en` is timed in shift mode at both levels and reaches each
partition on a repeater chain of its own, completions of one die leave in descriptor order
while completions of different dies take turns, and every SRAM input pin at both levels has an
antenna diode of its own. The top's flow times each partition input against the partition's
port budgets, and the partition's revision 02h keeps its changed nets away from held clock wires.
Both levels were laid out again in build `nfc-1.1-minimum`, a build folder started empty, whose
figures belong to commit 8af825f (record `runs/nfc-1.1-minimum/record.rst`):
- `nfc_channel`: **SIGNOFF PASS**, 29 checks; setup +0.793 ns at slow in func, +0.174 ns in shift,
  hold +0.097 ns at fast
- `nfc_channel` revision 02h: **SIGNOFF PASS**, 31 checks; 0 cells added, removed, resized or
  moved, 83 nets rerouted; its views against the base's pass 30 of 30 (`ring_clk` registers moved
  by 2.371 ps at most, against 10)
- `nfc`: **not signed off**. Sign-off ran every check but `drc` (`--only`): 29 passed, and
  `record` failed, since `runs/signoff.csv` holds the figures of `nfc-1.1-diodes` (2,971 excepted
  endpoints, 2,969 here). Setup +0.042 ns at slow, hold +0.049 ns at fast, LVS match. The top's
  `drc` takes over two hours and was not run on this layout
- `nfc` revision 02h: **not signed off**; sign-off ran every check but `drc`: 31 passed and
  `record` failed for the same reason; 0 cells added, removed, resized or moved, 41 nets rerouted
  against its goal of at most 43, setup +0.042 ns at slow, hold +0.049 ns at fast
- the budget table: every minimum row within its budget at both revisions, the closest +0.034
  ns; 128 of 132 rows within, the four `scan_en` rows over (pending)
- the stricter antenna deck (`tests/antenna_strict/run.sh`): no gate at or over 200 in either
  partition GDS; two gates at 202.32 in the top's and in its revision 02h's, within the 220 that may
  stand, where `nfc-1.1-diodes` had none
- `make handoff` built and checked the hand-off of both levels on this build

Build `nfc-1.1-diodes` (commit 3ba16f7, record `runs/nfc-1.1-diodes/record.rst`) is the last in
which all four configurations gave SIGNOFF PASS. Neither build is the release build of 1.1, which
is one `make signoff` of one commit into an empty build folder, so 1.1 is **not released**. The
builds before, `nfc-1.1-fixes`, `nfc-1.1-share`, `nfc-1.1-order` and `nfc-1.1-turn`, are recorded
in `runs/`. The earlier release builds of 1.1 that stopped are recorded in
`runs/nfc-1.1-release/record.rst`.

Figures below name their run and commit; `runs/README.rst` lists every run, and
`runs/nfc-1.0.1/record.rst` records the release build of 1.0.1.

The top's data path was changed after its first assembled run: each channel's skid FIFO and held
completions moved into its own slice, every long path got pipeline registers and every SRAM pin a
register, and the strip got placement regions and clock trunks balanced to the partitions (design
review rows DR-12, DR-13, R3-1 and R3-2). Setup at the top went from -1.577 ns to +0.118 ns,
extracted.

Closed:
- specification (`doc/plan.rst`), interface specification, port budgets with the rebudget and the
  budget table, pin order, integration notes, and the review table with a test or run for every
  finding
- two Murphi models of the messages and the scheduler pipeline (`make model`, both pass); the
  change of the top's data path changes no message at the partition boundary
- RTL of both levels; BCH unit test
- self-checking benches of both levels (12 runs at the channel, 12 at the top) with every
  design-review case, throughput at die-queue depths 2, 4 and 8 with and without AXI4 stalls;
  coverage and mutants at both levels, in CI
- AXI4 request attributes: `nfc_axi_wr` and `nfc_axi_rd` take `awcache`, `awprot`, `arcache` and
  `arprot` into each AW and AR register with its address, so a commit of `AXI_ATTR` never changes a
  waiting request. The top bench's `attr_hold` commits three times while an AW and an AR wait and
  checks their whole payload every cycle; it fails on the RTL before the fix (payload changed at
  cycle 9472) and passes after it. The memory model's stability check now covers all 56 payload bits
- completion order: of one die, a channel sends the completion in its scheduler's register ahead
  of a read completion, since the scheduler moves a die's completion there only once every read of
  that die has left; of different dies, the register's and the page buffers' completions take
  turns (`chan_cpl`), and the register takes the dies' control-side completions in turn
  (`chan_sched`). The channel bench's `cpl_order` holds the completion credits back across an erase
  and a read of one die and a program and a read of another, then requires a read's completion
  while opcode-3 descriptors of the other dies keep coming, and die 3's completion while dies 1
  and 2 keep theirs queued. Each of its checks fails on the RTL before the fix that it covers
  (cycles 13,617, 39,367 and 39,625) and passes after it. The interface specification states what
  a channel does while it cannot post a completion
- the top's reset share: `constraints/nfc/crossings.sdc` bounds both raw resets by 2.0 ns from the
  top's ports to each of the eight partition reset pins, each of which takes an output delay of zero
  so that the bound ends at the pin and not on the setup time of the partition's view. The flow,
  the ECO stage, sign-off and the delivered constraint files time it in func and shift; the
  top's final stage stops the build if a pin is not timed against 2.0 ns or misses it
  (`flow/nfc/reset_pins.tcl`). Latest arrival 1.428 ns (`u_chan3/ring_rst_n`, +0.572 ns,
  `nfc-1.1-minimum`)
- `scan_en` in shift mode: neither level holds it by case analysis in shift, so sign-off and the
  flat run time its tree and the change from shift to capture under its 4.25 ns budget. At the top
  each partition's `scan_en` pin has a repeater chain of its own from a buffer at the port
  (`flow/nfc/ports.tcl`), which took the pins from 6.176 to 6.597 ns after the mean `clk` arrival
  (`nfc-1.1-order`) to 5.112 to 5.393 ns (`nfc-1.1-minimum`). At the partition, the ECO stage puts
  two delay cells in front of each spare flop's SCE pin, which missed shift-mode hold by up to
  0.227 ns at fast without them (`ECO_SCAN_DELAY`)
- both bases and both revisions 02h signed off in `nfc-1.1-diodes`, both modes, three corners,
  DRC, LVS, IR drop, power, equivalence, comparison with the RTL, gate simulation, crossings,
  mutants and coverage; in `nfc-1.1-minimum` the partition and its revision 02h (above)
- the partitions' port budgets in the top's flow: the top's stages after the tree time each
  partition input by the flow's copy of the partition's views (`views/budget`, from
  `flow/scripts/views.tcl` and `flow/scripts/budget_liberty.py`), whose hold and setup checks ask
  the input's minimum and maximum budgets, counted from the mean clock arrival at the partition's
  registers and less the top's clock uncertainty, so that the top's slack at a pin is the budget's
  margin. Sign-off and the hand-off read the views as written. The second ECO round puts
  `sg13g2_buf_1` in front of each input that hold repair leaves under its margin, where its delay
  cell (0.56 ns at slow) would break the maximum (104 on the `phy` inputs in `nfc-1.1-minimum`).
  Before, the top's hold repair met only the views' own checks, and four minimum rows fell 0.011 to
  0.063 ns under their budgets in `nfc-1.1-diodes`; now every minimum row is within, the closest
  +0.034 ns (`wr_data` at `u_chan3`, fast)
- the partition's revision 02h keeps its changed nets out of the routing tracks beside held clock
  wires of 2 um or more (`ECO_CLOCK_KEEPOUT` in `flow/nfc_channel/eco.mk`, read by
  `flow/scripts/eco_metal_route.tcl`). In `nfc-1.1-diodes` changed nets ran up to 48 um beside the
  `ring_clk` trunk and moved the latency of 95 of its 330 registers by more than 10 ps (13.061 ps at
  most); in `nfc-1.1-minimum` the views check passes 30 of 30, 2.371 ps at most
- the metal-only routing stage (`flow/scripts/eco_metal_route.tcl`) gives a net that breaks an
  antenna rule the free spare diode nearest to the pin that breaks it, and the top's revision
  routes its changed nets with adjustments of 0.8 on Metal2 and Metal3 (`flow/nfc/eco.mk`), which
  took it from twelve failed sessions to four clean ones. The top's revision takes no gate of
  spare cluster 29, which lies among the dispatcher's credit logic (`flow/nfc/eco_edits.tcl`)
- the ECO stage between routing and the final stage at both levels, with a second round at the
  top on the routed database of the first (`make nfc-eco`, `make nfc_channel-eco`). The second
  round runs through `flow/nfc/eco_round.tcl`, which frees the router's FIRM diodes on SRAM nets
  for the move to their pins and buffers the partition inputs above. The top's rounds came out at
  -0.036 and +0.031 ns once routed, from -0.692 ns before them, by the ECO stage's own extraction
  (`nfc-1.1-minimum`). A third round, the same as the second, is in the Makefile up to d194509;
  on this layout it stopped at RSZ-0074, after a second round that met setup and hold, and it was
  taken out of the flow. A revision 02h edit that would load a net at
  the fanout limit of 8 takes a buffer's output on it, or a spare inverter behind an inverter on
  it (`flow/scripts/eco_spares.tcl`)
- antenna diodes at the SRAMs: every connected SRAM input pin at both levels gets an
  `sg13g2_antennanp` of its own in its column beyond the macro's keep-out, placed after the last
  timing repair of the first global route (`flow/scripts/sram_diodes.tcl`; 566 at the partition,
  434 at the top in `nfc-1.1-minimum`), since the stricter deck below, which reads the metal and
  gates inside the SRAMs, marked gates there that the router's antenna check passed, and each new
  route moved them to other pins. The kit's antenna deck made
  stricter (as `signoff help closing` gives it, which lets a ratio up to 220 stand against the
  limit of 200) is an own check, `tests/antenna_strict/run.sh`, in `make owncheck` and `make
  owncheck-eco`; it fails on a gate over 220 and lists every gate at or over 200 (bad inputs:
  `tests/antenna_strict/bad_input.sh`). On `nfc-1.1-minimum` it marks no gate in either partition
  GDS and two in the top's, at 202.32 (`runs/nfc-1.1-minimum/antenna_strict.txt`); `nfc-1.1-diodes`
  had none, and `nfc-1.1-turn` six inside the page buffers at 203.0 to 225.0 and two of the strip at
  200.3. It stands outside sign-off, whose `antenna` check and the kit's own deck pass
- the hand-off of 1.0.1 (`make handoff`): Liberty with `pg_pin` groups and related supply pins,
  abstracts with antenna areas on every signal pin, and one self-contained constraint file for each
  mode and corner that times exactly as the project's constraints do
- spare cells in both bases (`flow/scripts/spares.tcl`): 48 clusters of 19 cells, 10,625 um2 at
  each level; the partition's floorplan check at 52.9% (limit 53.0%), the farthest register 140 um
  from a cluster in the partition and 204 um in the strip (`nfc-1.1-dev`)
- revision 02h in metal only: the RTL and bench patches in `eco/`, the edit files
  `flow/LEVEL/eco_edits.tcl`, the routing stage `flow/scripts/eco_metal.tcl` that holds every
  untouched net and fails if one changes, the views comparison `tests/eco_views/run.sh`, and the
  configurations `signoff/nfc_channel_eco.toml` and `signoff/nfc_eco.toml`. The patched benches
  catch both changes and fail on the base RTL

Open:
- the top's sign-off on `nfc-1.1-minimum`: its `drc` check was not run (over two hours at the top),
  and `record` fails until a `--record` run writes this layout's figures; both configurations of
  the top are therefore not signed off on this layout. Every other check passed
- the budget table in `nfc-1.1-minimum`: 128 of 132 rows within their budgets at both revisions.
  Every `scan_en` row is over its 4.25 ns, by 0.862 to 1.143 ns at slow, because the top's own
  port budget for `scan_en` is also 4.25 ns and leaves the top's chain to each partition nothing.
  These rows stand in the pending list (`signoff/pending`). The other own checks passed
- the stricter antenna deck marks two gates at 202.32 in the top's GDS (`nfc-1.1-minimum`), the
  input of the hold cell `hold8751` on `relay2_data[52]` in the strip, where OpenROAD's antenna
  check reads a cumulative ratio of 198.45 against 200 and so places no diode. A ratio up to 220
  may stand with this deck, and the check passes; `nfc-1.1-diodes` had no gate at or over 200
- release 1.1: its `make signoff` of one commit into an empty build folder has not run to
  completion with every configuration passing, and `make handoff` has run only on builds that
  are not release builds
- `scan_en` into `ring_clk` registers: at the top it is bounded by one shift period (40 ns), not by
  the one-`clk`-period bound of the functional crossings, under which it missed by 2.552 ns at slow
  (`nfc-1.1-fixes` of 190011b); the partition still meets the tighter bound (its shift-mode setup
  is +0.174 ns in `nfc-1.1-minimum`). The top's budget of 4.25 ns for `scan_en` counts from the mean
  `clk` arrival for every chain, though the budget table gives the chain's own clock
- the top's setup margin at slow is thin: +0.042 ns in the sign-off run of `nfc-1.1-minimum`
  (+0.008 ns in `nfc-1.1-diodes`). The ECO rounds repair by estimate and lose part of it once
  routed
- SRAM diodes on shared nets: the top's ECO stage moves every diode on an SRAM pin's net that
  lies over 60 um from a pin next to that pin, so the diodes of a net that feeds several SRAM pins
  (the byte masks) end beside the last of its pins, not one beside each. The stricter deck marks no
  gate on those nets in `nfc-1.1-minimum`, but the placement is not what `flow/scripts/sram_diodes.tcl`
  intends
- outside sign-off: the kit's density deck fails every metal layer and Activ at both levels (no
  metal fill is inserted; fill is done at chip assembly, see the integration notes)
- surviving mutants: the channel bench catches 27 of 30 (20 of 20 control) and the top bench
  27 of 30 (20 of 20 control), above the bars (`nfc-1.1-minimum`). The survivors are channel 0, 14 and 17 and top 19, 24 and 25. For all
  but top 25 no test at the ports can see the fault, and the 1.0.1 release record gives the
  argument for each. Top 25 inverts `same_die` in `u_chan1.u_cpl`: the top bench has no test that
  holds completion credits back while a read and a control-side completion of one die both wait,
  so it misses it. The channel bench's `cpl_order` fails on the same change made by hand (die 0
  order, cycle 13,617), but the channel's mutant list does not draw it
  Mutant numbers follow the mutant list of each run, so channel 14 here is the
  `u_timing_sync.src_load` term that was number 15 in `nfc-1.1-order`
- cell counts above the plan: partition 19,519 logic cells against about 17,000, top
  15,638 logic cells against about 12,000; the locked bound is twice the estimate, and both
  levels are inside it

## Targets and results

`nfc-1.1-minimum` is the build of both levels with the partitions' port budgets in the top's flow
(record in `runs/nfc-1.1-minimum`), in a build folder started empty; its figures belong to 8af825f.
The top's figures come from its sign-off run without `drc` (`--only`), which is no sign-off. The
sizes in the locked limits are bounds, set at twice the requirements' estimates; the planned sizes
are the measured counts that the specification gives. The figures of release 1.0.1 are in its
record.

| target | specification | measured | run (commit) |
|---|---|---|---|
| partition setup at slow, extracted | 8.51 ns, slack >= 0 | +0.793 ns in func, +0.174 ns in shift | `nfc-1.1-minimum`, SIGNOFF PASS |
| partition hold, slow / typ / fast | >= 0 | +0.394 / +0.201 / +0.097 ns | `nfc-1.1-minimum` |
| top setup at slow, extracted | >= 0 | +0.042 ns in func, +0.572 ns in shift | `nfc-1.1-minimum`, sign-off without `drc` |
| top hold, slow / typ / fast | >= 0 | +0.194 / +0.102 / +0.049 ns | `nfc-1.1-minimum`, sign-off without `drc` |
| flat, all four positions, slow / fast | >= 0 | setup +0.330 ns in the partitions, +0.045 ns in the top; hold +0.122 / +0.051 ns at fast | `tests/flat_sta` on `nfc-1.1-minimum` |
| budget table | every row within its budget | 128 of 132 rows within at both revisions; every minimum row within, the closest +0.034 ns; the four `scan_en` rows over by 0.862 to 1.143 ns (pending) | `tests/budget_table` on `nfc-1.1-minimum` |
| views of the partition's revision 02h | clock latency and insertion within 10 ps, pin capacitance within 5 fF | 30 of 30; `ring_clk` registers 2.371 ps at most | `tests/eco_views` on `nfc-1.1-minimum` |
| top's share of the scan-mode reset path | <= 2.0 ns at each partition pin | 1.428 ns at most (`u_chan3/ring_rst_n`, +0.572 ns against the constraints' 2.0 ns), func and shift | top final stage, `nfc-1.1-minimum` |
| scan flush, four-state reset | every chain, no unknown control output | 9 and 17 checks pass, 67 pass | `tests/scan_flush`, `tests/reset_x` on `nfc-1.1-minimum` |
| top clock slew at typical | <= 150 ps | 95.7 ps at most | `nfc-1.1-minimum`, sign-off without `drc` |
| top port skew at slow, `clk` | <= 0.5 ns | 0.364 ns | `nfc-1.1-minimum`, sign-off without `drc` |
| top electrical (slew, load, fanout) | within limits | every item passes, both modes, three corners | `nfc-1.1-minimum`, sign-off without `drc` |
| read throughput, cycles a page | <= 5,300 | 5,185 (channel bench), 5,181 (top bench), 5,173 with AXI4 stalls | sign-off bench, `nfc-1.1-minimum` |
| throughput at die-queue depths 2, 4, 8 | <= 5,300 | 5,181 at each, random, runs of four and stalled | `tests/throughput_depths.sh` (81604f5) |
| command latency, idle die, free bus | <= 6 cycles | 5 | channel bench, `nfc-1.1-minimum` |
| DRC, LVS, partition / top | clean | 0 markers, match / `drc` not run on this layout, match (0 markers in `nfc-1.1-diodes`) | `nfc-1.1-minimum` |
| static IR drop, partition / top | <= 2% / <= 1%, 3% in all | 0.036% / 0.077%, 0.112% in all on VDD (0.086% on VSS) | `nfc-1.1-minimum`, `tests/ir_share` |
| partition utilization | 52% | 52.8% with spares (scan netlist and macros over core, limit 53.0%), 60.6% final | floorplan check and sign-off, `nfc-1.1-minimum` |
| channels between partitions | <= 25 um | 20 um | floorplan check on `nfc-1.1-minimum` |
| partition size | about 17,000 cells | 19,519 logic cells, 28,451 placed | `nfc-1.1-minimum` |
| top size | about 12,000 cells | 15,638 logic cells, 31,200 placed (93,714 logic cells with the four partitions) | `nfc-1.1-minimum` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | channel 27 / 20, top 27 / 20 | `nfc-1.1-minimum` |
| coverage, lines / branches | 90% / 90% | channel 99.2% / 98.9%, top 99.9% / 99.9% | `nfc-1.1-minimum` |
| power, workload | | partition 27.09 mW, subsystem 132.74 mW | `nfc-1.1-minimum` |

## Releases

Each release is named by its commit; the repository holds no release tags.

| release | commit | build | what it gives |
|---|---|---|---|
| 1.1 | not released | release build not run to completion; builds `nfc-1.1-dev`, `nfc-1.1-fixes`, `nfc-1.1-share`, `nfc-1.1-order`, `nfc-1.1-turn`, `nfc-1.1-diodes`, `nfc-1.1-minimum` | spare cells in both levels, revision 02h in metal only, AXI4 attributes held with each request, completions of one die in order and of different dies in turn, `scan_en` on its own chain to each partition, a diode on every SRAM input pin, the partitions' port budgets in the top's flow |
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
| `tests/` | the project's own checks (scan flush, four-state reset, flat timing, budget table, IR-drop share, stricter antenna deck, floorplan and pin order, hand-off views) |
| `runs/` | run table, records of the runs that decided something, layout pictures |
