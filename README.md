# pta_slice

`pta_slice` is the ST 2110 packet-timing and essence analyzer slice of an IP
broadcast monitor chip, one per 200GbE port. It takes the MAC's 256-bit
receive stream at one beat per cycle, stamps every packet with PTP time, finds
its flow in a two-way hashed table of 256 flows, runs the ST 2110-21 receiver
model on every packet descriptor, reassembles ST 2110-20 payload into pixel
lanes for per-line picture checks, and reports events to the host queue. It
is one flat block on ASAP7 at 1.0625 GHz (941 ps) with ten SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the signal wires of the routed design of run
`closure_5_eco2` (flow inputs of commit 43424e4, ECO at commit 6e8f31b,
`runs/port_faults_2.rst`): the four reorder macros in the two west columns,
the picture state and flow table way 1 in column 3, and the flow state and
way 0 on the east edge. The same run's placed design, routed design, clock
tree and global route congestion are in `doc/` (`placed.png`, `routed.png`,
`clock.png`, `congestion.png`; the placed and global route views are of the
stages of run `closure_5`, which the ECO left as they were), and sign-off's
IR map of each rail in `doc/ir_VDD.png` and `doc/ir_VSS.png`.
`doc/ir_VDD_before.png` and `doc/ir_VSS_before.png` are of run
`closure_2_rebuild_2`, the layout of the RTL before the changes without the
grid stage's M6 straps (`runs/ir_hot_spots.rst`). `make pictures` draws
them.

## RTL freeze

The RTL is frozen at commit b6e76f9, whose only change was to write the
realigner's payload offsets as a constant table, because the coverage build
of Verilator 5.046 simulated the constant function that held them wrongly.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

Eight faults seen at the ports after the freeze changed the RTL, each with
a bench case that failed before the change and passes after it. The first
five (`runs/port_faults.rst`): the register port no longer acknowledges an
access while the core is in reset, and performs a request that a core reset
met again with its own commit mask (commit 263cbab); the unpacker issues
the rest of a word with the next word's groups, which takes 12 lanes to
11.3 pixels a cycle over full-size packets, and chains a packet only to a
result still in flight (2a18938); the event queue writes an EVENTS_DROPPED
report once two words are stored, so that only the excess over the host's
rate and one event a report are lost (7df1d02). The core reset's path to
`csr_ack` has its own bound in the constraints (bdbcbe5). The next three
(`runs/port_faults_2.rst`): a repeated register access whose request the
host has lowered completes without `csr_ack`, so a core reset inside the
host's capture window no longer hands the repeat's acknowledge to the next
request (eaa672f); every SSRC change restarts the sequence at the packet's
number, which 7df1d02 had stopped for a change in the late window (faf5eda);
and at 13 and 15 lanes a step may split a 4:2:2 group, so that every lane
takes a pixel (d665e9e). Synthesis of the current RTL gives 75,993 standard
cells, 13,417 flops and 10,944.6 um2 of standard-cell area.

| Figure at the freeze | Value |
|---|---|
| Standard cells at synthesis (scan netlist, 12 pixel lanes) | 74,013 |
| Flops, of which scan flops | 13,241, 13,230 |
| Clock gates | 184 |
| Standard cell area of the scan netlist | 10,734.1 um2 |
| Macro area (ten SRAMs) | 12,640.3 um2 |
| Core outline at 54% utilization, upright 3:2 | 170.64 x 254.88 um (54.17%) |
| Die outline, with a 2.16 um margin | 174.96 x 259.20 um |

## Targets and results

The current RTL is signed off. Run `closure_5` laid it out from synthesis
on (flow inputs of commit 43424e4), and sign-off failed on slew alone: one
net of placement repair, driven by a BUFx24 already on SLVT, reached
322.3 ps at FF (at most 320), and the project's port skew check found 7
port registers over 30 ps at SS. The ECO and final stages then ran again on
its routed design, with the loads of that net on the threshold voltage of
least slew and eight clock cells named from the check (commit 6e8f31b), and
sign-off and the project's own checks ran as `make signoff` runs them. The
result, run `closure_5_eco2`, is SIGNOFF PASS (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record do not apply), and every own
check passes. `runs/signoff.csv` holds its figures,
`runs/port_faults_2.rst` its stages, and `signoff/pending` is empty. Its
margins are thin: hold +1.4 ps at FF, setup +6.6 ps at SS, and slew
319.8 ps at SS against 320 ps.

The RTL before the changes (commit 3fb156b and earlier) was signed off as
run `closure_2_grid_eco`. Release 1.0 is that RTL's layout of run
`closure_2_eco`, without the grid stage's straps, with the repository at
commit 0bee46f (`runs/release_1_0.rst`), and `make handoff` built the views
in `handoff/` from it. Neither `signoff run signoff/pta_slice.toml
--release` nor `make handoff` has run on the current layout.

| Target (the specification's) | Limit | Measured (run `closure_5_eco2`) | Status |
|---|---|---|---|
| Clock | 941 ps (1.0625 GHz) | 941 ps | |
| Setup slack, routed, extracted, both modes, SS/TT/FF | 0 | +6.6 ps at SS in func (`u_picture.u_accumulate.close_q[76]` to `u_picture.u_events.freeze_due_q`); +110.3 ps at TT, +156.2 ps at FF; +724.1 ps in shift | met |
| Hold slack, routed, extracted, both modes | 0 | +1.4 ps at FF in both modes (`u_lookup.lookup_descriptor[45]` to `u_model.stage1_rtp_time[6]`), +8.2 ps at SS, +11.0 ps at TT | met |
| Router markers, DRC (kit deck), LVS (traced to pins) | none, clean | no marker; DRC and LVS clean (the kit has no LVS deck; sign-off traces the cells' pins) | met |
| Clock pin slew at TT | 60 ps | 34.0 ps at worst | met |
| Slew at SS | Liberty's 320 ps | no pin over at any corner (319.8 ps at SS and 319.3 ps at FF at worst) | met |
| Port buffers | every switching port | every port buffered | met |
| Port registers against their mean arrival | 30 ps (project's check); sign-off's bar 47 ps | 27.4 ps at SS, 22.1 ps at TT, 22.0 ps at FF by the project's check; 30.1 ps by sign-off's; 453 `core_clk` and 84 `reg_clk` port registers by both | met |
| Static IR drop at the power-virus power | 2.4% per rail | 1.22% (8.5 mV) on VDD, 1.46% (10.2 mV) on VSS, both at register clock tree buffers | met |
| Static IR drop at 1.25 times that power | 3% per rail | 1.52% (VDD), 1.83% (VSS) (`make ir-report`, by linear scaling) | met |
| Power, power-virus window | | 144.3 mW at TT (the SRAMs by their Liberty views, an estimate) | |
| Die area (the outline at the RTL freeze) | 45,350 um2 | 45,349.6 um2 (174.96 x 259.20 um) | met |
| Descriptor rate | one every 3 cycles | 3.000 cycles per descriptor | met |
| Beat rate | one per cycle | 1.000 cycles per beat | met |
| Flow-state loop, E to model write-back | 6 and 10 cycles | 5 and 10 cycles, worst of every descriptor of every run (`make latency`) | met |
| Checks at 12 lanes | lanes x 1.0625 Gpixel/s | 11.3 pixels a cycle over seven full-size 8-bit 4:2:2 packets of one line, 12 a cycle over a long segment; 13 to 16 lanes in `make lanes` | met |
| Cells | 100,000 at most at synthesis | 75,993 at synthesis, 94,998 routed | met |
| SLVT share | 32% of cells | 8.9% routed (project's check) | met |
| Utilization at floorplan | 54%, upright 3:2 | 54.65% on the freeze outline, core 170.64 x 254.88 um | met |
| Scan | 16 chains of at most 1,000 flops | 16 chains, longest 888, all shift (project's check) | met |
| Four-state reset | no unknown control output | none (project's check, synthesized and routed netlists) | met |
| Bench runs, gate-level runs | all pass | 16 of 16 bench items; 24 of 24 gate-level items | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (survivor: a `pta_reorder` compare, proved equivalent by `make mutant-proofs`) | met |
| Coverage | 90% of lines and branches | 99.78% and 99.34% | met |

## Status

Closed since the first sign-off, each by a run recorded in `runs/`:

- Three more faults at the ports (a core reset inside the host's capture
  window of `csr_ack`, an SSRC restart below `highest`, the pixel rate at
  13 and 15 lanes), mended in the RTL, each with a bench case that failed
  before, laid out and signed off in run `closure_5_eco2`
  (`runs/port_faults_2.rst`). `make lanes` builds the bench at 13 to 16
  lanes and runs the rate cases there, in CI.
- Four faults at the ports before them (register access across a core
  reset, picture state after a host write, the pixel rate at 12 lanes, the
  event queue under overload), mended in the RTL, each with a bench case
  that failed before, laid out and signed off in run `closure_4_eco`
  (`runs/port_faults.rst`).
- Slew on a net whose driver is already the fastest: the ECO stage moves
  the net's loads to the threshold voltage of least slew where setup allows
  (run `closure_5`: 322.3 to 319.3 ps at FF).
- Scan chain ends: the stitching moves the nearest flop that is not a
  synchronizer stage to a chain's end (run `closure_5`'s first start
  stopped on two synchronizer stages side by side).
- A clock gate left without a clock by the tree builder (run `closure_3`,
  256 flops): the tree stage hangs such a gate on the leaf of the nearest
  gate of its clock, and stops if one stays unclocked (`flow/cts_repair.tcl`).
- The port registers that sign-off counts: the first and last flop of each
  scan chain are port registers in the functional mode, and the project's
  check and the tree stage's taps now count them (453 `core_clk` port
  registers, as sign-off finds).
- Hold at the sequence state SRAM in run `closure_4`: the ECO stage sped up
  the SRAM's clock buffers and slowed eleven launch flops, named from that
  run's sign-off. In run `closure_5` global route's hold repair met it
  without names. The ECO's extraction carries its net renames, so its own
  timing reads the renamed trunk nets with their parasitics.
- The grid stage's wire check: the stage lists the nets that the router
  reopens beside the ones it reroutes (685 changed nets in `closure_5`, all
  listed), and `make grid-wires` passes.
- Setup at SS. The first sign-off missed by 94 ps on SRAM write data. Each
  SRAM's clock buffer now stands at its pin, the power grid leaves M3 and M4
  pin access free, and global routing reserves M2 and M3 for pin access;
  threshold voltage swaps in the ECO stage close the last picoseconds
  (+6.6 ps at SS in `closure_5_eco2`).
- Router markers. Stacked SRAMs have a 2.16 um channel, and the floorplan
  check fails without one (`macro_stack_gaps`, seen to fail on the damaged
  floorplan of `make flow-floorplan-check-bad`).
- Clock pin slew at TT: 34.0 ps at worst (91.3 ps in `closure_1`). The tree
  builder's macro avoidance had moved branch points of the gated trees up to
  120 um from their flops; the tree is now built without it, and
  `flow/clock_leaves.tcl` moves far leaf buffers to their flops.
- Port register spread: 27.4, 22.1 and 22.0 ps at SS, TT and FF by the
  project's check (70.1, 52.1 and 43.3 ps in `closure_1`), 30.1 ps by
  sign-off's. `flow/port_clock.tcl` gives the late groups of port registers
  trunks from higher in the tree (`runs/closure_2.rst`). Port registers on
  gated trees are left to the ECO stage's named clock cells: in `closure_5`
  the first flops of some scan chains sat on gated trees below a chain of
  delay buffers, up to +53.2 ps at SS, and eight clock cells one threshold
  voltage faster took them under 30 ps.
- Data slew at SS, port buffers on the scan ports, and the scan port nets'
  names (ECO stage).
- The fixed latencies have testbench probes on every descriptor of every run
  in CI, each seen to fail on a delayed copy of the design.
- The power-virus run mixes all six pixel formats, and sign-off judges power
  and IR over its window (`runs/power_virus.rst`).
- IR hot spots at the east SRAM column. The grid stage (`flow/grid.tcl`)
  adds three M6 pairs between the core pairs over the two eastern columns,
  leaves them out where M6 signal wiring is too dense or a clock wire is in
  the way, and reroutes the signal nets in their way with no router marker
  (`runs/ir_hot_spots.rst`, maps before and after of the RTL before the
  changes in `doc/`). Spreading clock buffers was not tried.

Open:

- Thin margins in `closure_5_eco2`: hold +1.4 ps at FF, setup +6.6 ps at
  SS and slew 319.8 ps at SS against 320 ps. No hold margin is left for
  flat timing at the chip top, which was 4 to 6 ps worse than a block alone
  on this kit, and paths at the SRAMs rest on their typical-only timing
  views.
- Release 1.0 and the hand-off views in `handoff/` and
  `doc/integration.rst` are of the RTL before the changes (run
  `closure_2_eco`). Neither `signoff run signoff/pta_slice.toml --release`
  nor `make handoff` has run on the current layout.
- The ECO stage's named clock cells (`PTA_ECO_FASTER_CLOCK_CELLS` in
  `flow/config.mk`) name cells of the tree of run `closure_5`: a new tree
  needs them read again from its own checks. The lists of run
  `closure_4_eco` (two clock cells and eleven launch flops) are set in
  `flow/config.mk` at commit 9adbb57, and those of runs `closure_2` and
  `closure_2_grid` (`port_clock_1 port_clock_1_trunk`, `port_clock_7`,
  `evt_tdata[9]`) and the grid stage's freed net
  (`PTA_GRID_FREED_NETS = _016218_`) at commit 3fb156b. None of them
  applies to the current layout.
- The tree builder hangs the gated trees below chains of up to six delay
  buffers, and in `closure_5` the first flops of scan chains on those trees
  were the latest port registers; the tree stage's port register taps leave
  gated flops alone. The hold buffers fell from 17,273 in `closure_4` to
  1,295 in `closure_5`, and why `closure_4`'s tree needed so many was not
  looked into.
- Under an event overload each EVENTS_DROPPED report costs one event beyond
  the excess (90 dropped where 75 are in excess in the `events` run's
  overload case).
- The 13- and 15-lane logic of the unpacker is checked by the bench builds
  of `make lanes` only; it is not synthesized or timed, since only the
  12-lane build is laid out.
- The `resets` run's last phase was written for a mutant of the register
  core's load condition that it no longer catches, since the front end now
  waits for the core to leave reset; that mutant is not in the current
  draw, and whether it can be seen at the ports is not settled.
- The port register taps aim on placement estimates with the flow's own
  measure (late arrival at the slow corner), which differs from the check's
  (midpoint of early and late at each corner) by up to 11 ps on the trunks.
- The ECO stage cannot route: a detailed route after buffering reopened the
  whole design (a million markers, 41 GB), so it swaps threshold voltages
  only (`runs/eco.rst`). The long net of placement repair in `closure_5` was
  brought under its slew limit by load swaps alone, with 0.7 ps to spare at
  FF.
- The grid stage's M6 load limit (0.75 of the free tracks) rests on one
  stopped run, whose markers stood over the SRAM where the routed design
  had about 35 wires per core pitch; the bins it leaves out were set by
  that rule, not by a sweep.
- The wire RC correlation has run at global route and at the final stage
  (`runs/rc_correlation.rst`), and its setup margin has not been put into
  the flow.
- The slot flag copies of the design review's worst path were not made,
  because the path report no longer shows the slot flag as the cause.

The design is flat, so flat timing across a hierarchy does not apply. ASAP7
has no antenna rules and its technology LEF states no current density limit,
so neither is judged.

## Using the repository

The project needs these tools, all installed on the project machine:
`signoff` (the sign-off command, which is the project's sign-off), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog (`iverilog`, for the project's
netlist checks), Python 3 with pytest (CI installs it with pip), and Rumur
for the protocol models (`apt-get install rumur`, outside CI).

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model, runs sign-off's lock, design, bench, mutant
and coverage checks on the RTL, runs the bench at 13 to 16 pixel lanes
(`make lanes`), runs every bench run with the latency probes
and the probes' delayed copies (`make latency`, `make latency-bad`), proves
both surviving mutants equivalent and shows each proof failing on an
observable change (`make mutant-proofs`, `make mutant-proofs-bad`), takes the
design through synthesis, floorplan and global placement, and runs sign-off's
early checks, the project's placed-design checks and its netlist checks (scan
shift, four-state reset, SLVT share) on the result, with each netlist check's
bad input. It took 29 to 43 minutes on 15 cores in five runs, each with a
detailed route or a sign-off run beside it (38 minutes at commit d4b4a95),
16 minutes alone at commit f2259ae, 18 minutes at commit 43424e4 beside
the placement and tree stages of a layout run, and 17 minutes alone at
commit 452967e.

`make signoff` rebuilds every result as far as the GDS, the grid and ECO
stages included, checks that the committed power sources match the floorplan, runs
`signoff run signoff/pta_slice.toml` in full (both modes, all corners,
extracted parasitics) and then the project's own checks on the routed design
(scan shift, four-state reset, SLVT share, floorplan and scan targets, port
register spread and its bad input, and the grid stage's wire check and its
bad input). Run `closure_3` made every stage of the current flow from an
empty build folder in one go on 15 cores, stages on 12 threads (the
default, `NUM_CORES`), in 2 h 41 min: synthesis to placement 25 min, the
tree 17 min, global routing 12 min, detailed routing 63 min at a peak of
41 GB, the grid stage 20 min at 39 GB, the ECO and final stages 9 min, and
sign-off 20 min with the project's own checks beside it. Run `closure_4`
took 2 h 0 min from the floorplan to the final stage (placement 10 min, the
tree 14 min, global routing 13 min, detailed routing 55 min at 40.6 GB, the
grid stage 20 min at 38.5 GB, the ECO and final stages 7 min), and sign-off
16 min; a rerun of the ECO and final stages and sign-off took 35 min. Run
`closure_5` took 1 h 57 min from global placement to the final stage
(placement 10 min, the tree 14 min, global routing 9 min, detailed routing
55 min at 40.1 GB, the grid stage 20 min at 38.5 GB, the ECO and final
stages 7 min), and each rerun of the ECO and final stages with sign-off
28 min.
Add `SIGNOFF_ARGS=--record` after a change that moves the main
figures, and commit `runs/signoff.csv`. Make `build/` a link to a folder with
room for the flow (about 10 GB) before you start.

Other targets, which `make help` lists with the flow stages:

| Target | What it gives |
|---|---|
| `make latency`, `make latency-bad` | Flow-state loop and E to write-back latency of every descriptor of every bench run, and the probes failing on delayed copies |
| `make activity`, `make activity-bad` | Lane toggle rates, SRAM accesses per cycle and a hand estimate of cell power in the power-virus window |
| `make mutant-proofs`, `make mutant-proofs-bad` | Formal equivalence of the surviving unpacker and reorder mutants, the packet order that the reorder proof rests on, and a counterexample on an observable change to each |
| `make grid-tracks` | Routing tracks and supply vias that the power grid takes, by layer |
| `make grid-wires`, `make grid-wires-bad` | Signal nets whose wires the grid stage changed, against the nets it lists as rerouted, and the check failing with one rerouted net left off the list |
| `make hold-report` | Hold buffers by endpoint class and SRAM clock arrivals against their flops (`HOLD_REPORT_STAGE`) |
| `make rc-correlation` | Wire RC estimates against global route and extraction |
| `make checks-port-skew`, `make checks-port-skew-bad` | Port registers against their mean arrival at SS, TT and FF, and the check failing on a delayed register |
| `make eco-whatif` | Worst setup and hold of one corner and mode with threshold voltage swaps tried one at a time on the routed design (`WHATIF_CORNER`, `WHATIF_MODE`, `WHATIF_BASE`, `WHATIF_CANDIDATES`), for naming the ECO stage's cells |
| `make ir-report`, `make ir-report-bad` | IR drop by unit and region from sign-off's tables, at the power-virus power and 1.25 times it, and the densest supply segments |
| `make pictures` | Placed, routed, clock and congestion views and the IR map of each rail, about 1,200 pixels tall (`PICTURES_IR_TOP` fixes the top of the IR maps' scale, so that two runs' maps share it) |
| `make handoff`, `make handoff-bad` | Hand-off views (LEF, GDS, Liberty at SS, TT and FF, netlists, SPEF, SDCs, scan description, supply) and their checks on bad inputs |
| `make flow-floorplan-check-bad` | The floorplan check on a damaged floorplan, which must fail every listed check |

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pta_slice.sv` is the top |
| `tb/` | Self-checking testbench `pta_slice_tb` |
| `model/` | Reference model, case generator, Murphi protocol models |
| `tests/cases/` | Generated bench cases and the floorplan check's bad input |
| `constraints/` | SDC for the flow and both sign-off modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `checks/` | The project's netlist checks, the port register spread check and their bad inputs |
| `formal/` | Equivalence proofs of the surviving mutants and their bad inputs |
| `handoff/` | Hand-off views small enough to commit, with their manifest |
| `signoff/` | Sign-off configuration, the locked limits, the bump array's power sources, and the open items |
| `doc/` | Specification, interface, design review, verification, models, integration, and the layout pictures |
| `runs/` | Table of runs and records of the runs that decided something |
