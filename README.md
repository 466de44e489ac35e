# pta_slice

`pta_slice` is the ST 2110 packet-timing and essence analyzer slice of an IP
broadcast monitor chip, one per 200GbE port. It takes the MAC's 256-bit
receive stream at one beat per cycle, stamps every packet with PTP time, finds
its flow in a two-way hashed table of 256 flows, runs the ST 2110-21 receiver
model on every packet descriptor, reassembles ST 2110-20 payload into pixel
lanes for per-line picture checks, and reports events to the host queue. It
is one flat block on ASAP7 at 1.0625 GHz (941 ps) with ten SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the signal wires of the routed design of run `closure_1`
(flow inputs of commit 0d564c9, `runs/closure_1.rst`): the four reorder
macros in the two west columns, the picture state and flow table way 1 in
column 3, and the flow state and way 0 on the east edge. Run `closure_2`
kept that placement and rebuilt the clock tree and the routing. The routed
design, the clock tree and the global route congestion of run
`closure_2_eco` (ECO at commit 153fe36; the pictures' titles say
`closure_2`) are in `doc/` (`routed.png`, `clock.png`, `congestion.png`).
Sign-off's IR map of each rail is in `doc/ir_VDD.png` and `doc/ir_VSS.png`
for run `closure_2_grid_eco`, whose grid stage added M6 straps over the
eastern SRAM columns, and in `doc/ir_VDD_before.png` and
`doc/ir_VSS_before.png` for the same layout without them (run
`closure_2_rebuild_2`, equal to `closure_2_eco`), on one colour scale.
`doc/placed.png` and `doc/layout.png` are of run `closure_1` (`make
pictures` draws them).

## RTL freeze

The RTL is frozen at commit b6e76f9, whose only change was to write the
realigner's payload offsets as a constant table, because the coverage build
of Verilator 5.046 simulated the constant function that held them wrongly.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

Five faults seen at the ports after the freeze changed the RTL, each with a
bench case that failed before the change and passes after it
(`runs/port_faults.rst`): the register port no longer acknowledges an
access while the core is in reset, and performs a request that a core reset
met again with its own commit mask (commit 263cbab); the unpacker issues
the rest of a word with the next word's groups, which takes 12 lanes to
11.3 pixels a cycle over full-size packets, and chains a packet only to a
result still in flight (2a18938); the event queue writes an EVENTS_DROPPED
report once two words are stored, so that only the excess over the host's
rate and one event a report are lost, and the sequence check keeps
`highest` for an SSRC change in the late window, so that a gap fill with a
new SSRC counts nothing lost (7df1d02). The core reset's path to `csr_ack`
has its own bound in the constraints (bdbcbe5). Synthesis of the current
RTL gives 76,032 standard cells, 13,416 flops and 10,979.0 um2 of
standard-cell area.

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

The current RTL is not signed off. Its one layout, run `closure_3` (every
stage from an empty build folder at commits bdbcbe5 to ad61eda,
`runs/port_faults.rst`), routed with no marker and met setup in both modes
at every corner (+2.2 ps at SS), but sign-off failed: the tree builder left
one clock gate of the unpacker without a clock, so its 256 flops had none,
which failed the structure, crossings, constrained, equivalence, RTL and
gate-level checks and stopped the power-virus run that power and IR need;
the die had grown to 45,953 um2 because the floorplan sized the core from
the larger netlist; hold missed by 0.17 ps at FF; and sign-off found
`u_registers.u_core.response_level` 91.3 ps from the mean of the port
registers. The tree stage now hangs a gate left without a clock and stops
if one stays so (commit e333a9c), and the core is held at the freeze
outline (commit 9215411). No layout has been made with these two changes.
Each miss of `closure_3` stands in `signoff/pending` with its figure and
cause, the project's own checks under keys without a colon.

The table below gives the last signed-off layout, of the RTL before the
changes (commit 3fb156b and earlier). The latest sign-off run of that RTL is
`closure_2_grid_eco`, and its verdict is SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record do not
apply).
Its clock tree and routing are those of `closure_2` (flow inputs of commit
a27302e on the placement of run `closure_1`, `runs/closure_2.rst`), rebuilt
from an empty build folder in run `closure_2_rebuild_2`; the grid stage
(commit d4b4a95) then added M6 straps over the eastern SRAM columns and
rerouted the 723 signal nets in their way, and the ECO and final stages
ran at commit 993ed3a, where `make signoff SIGNOFF_ARGS=--record` ran
sign-off and the project's own checks (`runs/ir_hot_spots.rst`).
`runs/signoff.csv` holds the run's figures. The IR hot spots at the east
SRAM column are cleared with timing closed.

Release 1.0 is the layout of run `closure_2_eco`, without the added
straps, with the repository at commit 0bee46f: `signoff run
signoff/pta_slice.toml --release` gave SIGNOFF PASS on it, 29 checks
passed and the recorded figures compared (`runs/release_1_0.rst`), and
`make handoff` built the views in `handoff/` from it. The current flow
builds the layout with the straps, on which neither the `--release` run
nor `make handoff` has run yet.

| Target (the specification's) | Limit | Measured (run `closure_2_grid_eco`, RTL before the changes) | Status |
|---|---|---|---|
| Clock | 941 ps (1.0625 GHz) | 941 ps | |
| Setup slack, routed, extracted, both modes, SS/TT/FF | 0 | +1.0 ps at SS in func (+112.1 ps at TT, +154.6 ps at FF); +729.5 ps in shift (SRAM paths on the kit's typical-only SRAM view at 0.7 V and 25 C, an estimate) | met |
| Hold slack, routed, extracted, both modes | 0 | +2.8 ps at FF in both modes, +12.7 ps at SS, +14.2 ps at TT (SRAM paths on the typical-only SRAM view, an estimate) | met |
| Router markers, DRC (kit deck), LVS (traced to pins) | none, clean | no marker; DRC and LVS clean (the kit has no LVS deck; sign-off traces the cells' pins) | met |
| Clock pin slew at TT | 60 ps | 36.5 ps at worst | met |
| Slew at SS | Liberty's 320 ps | no pin over | met |
| Port buffers | every switching port | every port buffered | met |
| Port registers against their mean arrival | 30 ps (project's check); sign-off's bar 47 ps | 21.4 ps at SS, 22.0 ps at TT, 24.6 ps at FF by the project's check; 42.1 ps by sign-off's (47.0 ps before the grid stage) | met |
| Static IR drop at the power-virus power | 2.4% per rail | 1.18% (8.23 mV, the worse rail; 1.50% and 10.48 mV before the grid stage's straps) | met |
| Static IR drop at 1.25 times that power | 3% per rail | 1.42% (VDD), 1.47% (VSS) (`make ir-report`, by linear scaling) | met |
| Power, power-virus window | | 143.3 mW: SRAMs 112.9 mW (Liberty views, an estimate), clock 10.1, sequential 8.9, combinational 11.4, leakage 1.4 mW | |
| Die area (the outline at the RTL freeze) | 45,350 um2 | 45,349.6 um2 (174.96 x 259.20 um) | met |
| Descriptor rate | one every 3 cycles | 3.000 cycles per descriptor | met |
| Beat rate | one per cycle | 1.000 cycles per beat | met |
| Flow-state loop, E to model write-back | 6 and 10 cycles | 5 and 10 cycles, worst of every descriptor of every run (`make latency`) | met |
| Cells | 100,000 at most at synthesis | 74,013 at synthesis, 92,354 placed | met |
| SLVT share | 32% of cells | 8.3% routed (project's check) | met |
| Utilization at floorplan | 54%, upright 3:2 | 54.16%, core 170.64 x 254.88 um | met |
| Scan | 16 chains of at most 1,000 flops | 16 chains, longest 877, all shift (project's check) | met |
| Four-state reset | no unknown control output | none (project's check, synthesized and routed netlists) | met |
| Bench runs, gate-level runs | all pass | 16 of 16 bench items; 24 of 24 gate-level items | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors: a `pta_reorder` compare and the unpacker reset value, both proved equivalent by `make mutant-proofs`) | met |
| Coverage | 90% of lines and branches | 99.78% and 99.33% | met |

On the current sources, sign-off's checks that need no layout pass, as run
in `closure_3` and in CI:

| Target (the specification's) | Limit | Measured (current sources) | Status |
|---|---|---|---|
| Bench runs | all pass | 16 of 16 bench items | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (survivor: a `pta_reorder` compare, proved equivalent by `make mutant-proofs`) | met |
| Coverage | 90% of lines and branches | 99.78% and 99.33% | met |
| Descriptor rate, beat rate | one every 3 cycles, one per cycle | 3.000 and 1.000 cycles | met |
| Flow-state loop, E to model write-back | 6 and 10 cycles | 5 and 10 cycles (`make latency`) | met |
| Checks at 12 lanes | lanes x 1.0625 Gpixel/s | 11.3 pixels a cycle over seven full-size 8-bit 4:2:2 packets of one line, 12 a cycle over a long segment | met |
| Cells | 100,000 at most at synthesis | 76,032 at synthesis, 94,830 placed in `closure_3` | met |
| Utilization at floorplan | 54%, upright 3:2 | 54.73% on the freeze outline, 170.64 x 254.88 um | met |

## Status

Closed since the first sign-off, each by a run recorded in `runs/`:

- Five faults at the ports (register access across a core reset, picture
  state after a host write, the pixel rate at 12 lanes, the event queue
  under overload, a gap fill with a new SSRC), mended in the RTL, each with
  a bench case that failed before (`runs/port_faults.rst`). Their layout is
  open, below.
- Setup at SS. The first sign-off missed by 94 ps on SRAM write data. Each
  SRAM's clock buffer now stands at its pin, the power grid leaves M3 and M4
  pin access free, and global routing reserves M2 and M3 for pin access;
  threshold voltage swaps in the ECO stage close the last picoseconds
  (+0.4 ps at SS in `closure_2_eco`, +1.0 ps in `closure_2_grid_eco`, a
  thin margin).
- Router markers. Stacked SRAMs have a 2.16 um channel, and the floorplan
  check fails without one (`macro_stack_gaps`, seen to fail on the damaged
  floorplan of `make flow-floorplan-check-bad`).
- Clock pin slew at TT: 36.4 ps at worst (91.3 ps in `closure_1`). The tree
  builder's macro avoidance had moved branch points of the gated trees up to
  120 um from their flops; the tree is now built without it, and
  `flow/clock_leaves.tcl` moves far leaf buffers to their flops.
- Port register spread: 22.7, 22.9 and 25.2 ps at SS, TT and FF by the
  project's check (70.1, 52.1 and 43.3 ps in `closure_1`), 47.0 ps by
  sign-off's (53.7). `flow/port_clock.tcl` gives the late groups of port
  registers trunks from higher in the tree, and the ECO stage speeds up the
  one trunk that routing left 0.7 ps over (`runs/closure_2.rst`).
- Detailed routing takes 1 h 39 min at a peak of 39 GB on 8 threads, against
  2 h 53 min and about 40 GB at the first sign-off; the grid takes 14% of M5
  and M6 tracks (`make grid-tracks`).
- Data slew at SS, port buffers on the scan ports, and the scan port nets'
  names (ECO stage).
- The fixed latencies have testbench probes on every descriptor of every run
  in CI, each seen to fail on a delayed copy of the design.
- The power-virus run mixes all six pixel formats, and sign-off judges power
  and IR over its window (`runs/power_virus.rst`).
- IR hot spots. Both rails peaked at the east SRAM column (timing state,
  sequence state, way 0: 10.20 mV on VDD, 10.48 mV on VSS), where M8 carries
  the SRAM current sideways from the last bump column. The grid stage
  (`flow/grid.tcl`) adds three M6 pairs between the core pairs over the two
  eastern columns, leaves them out where M6 signal wiring is too dense or a
  clock wire is in the way, and reroutes the 723 signal nets in their way
  with no router marker; the ECO stage then slows two cells that sign-off
  named (`PTA_ECO_SLOWER_CELLS`). Sign-off's worst drop is now 7.94 mV (VDD)
  and 8.23 mV (VSS), with the SRAMs no higher than the logic, and timing
  closed (`runs/ir_hot_spots.rst`, maps before and after in `doc/`).
  Spreading clock buffers was not tried.
- Hand-off views: `make handoff` built every view from the signed-off layout
  of run `closure_2_eco`, and each view's check passed; the small views are
  in `handoff/` and the integration notes in `doc/integration.rst`.

Open:

- The current RTL is not signed off (see Targets and results). The next
  run is `make signoff` from the tree stage on, with the two fixes of
  commits e333a9c and 9215411; the 0.17 ps hold miss and the port register
  spread that sign-off finds at `response_level` may need the ECO stage's
  named cell lists, which stand empty. Why sign-off counts
  `response_level` among the port registers (453 against the project's 423)
  was not found.
- The ECO stage's named cells of runs `closure_2` and `closure_2_grid`
  (`PTA_ECO_FASTER_CLOCK_CELLS = port_clock_1 port_clock_1_trunk`,
  `PTA_ECO_SLOWER_CELLS = port_clock_7` and the port register
  `evt_tdata[9]`) and the grid stage's freed net (`PTA_GRID_FREED_NETS =
  _016218_`) belong to the layout of commit 3fb156b and are set in
  `flow/config.mk` at that commit; the current flow leaves the lists empty.
- 8-bit 4:2:2 at 13 and 15 lanes runs at 12 and 14 pixels a cycle, because
  a step takes whole pixel groups. Under an event overload each
  EVENTS_DROPPED report costs one event beyond the excess (90 dropped
  where 75 are in excess in the `events` run's overload case).
- The `resets` run's last phase was written for a mutant of the register
  core's load condition that it no longer catches, since the front end now
  waits for the core to leave reset; that mutant is not in the current
  draw, and whether it can be seen at the ports is not settled.
- Hold buffers: 14,419 at the clock tree and 890 more at global route in
  `closure_2` (14,310 and 111 in `closure_1`; 6,889 and 253 in
  `closure_3`). Most SRAMs are still clocked after their
  launch flops (`runs/hold_buffers.rst`, measured on `closure_1`); launch
  flops at the macro pins were not tried.
- Thin margins in `closure_2_grid_eco`: setup +1.0 ps at SS, hold +2.8 ps
  at FF, both estimates where SRAM paths rest on the typical-only SRAM view
  (sign-off's port skew 42.1 ps against its 47 ps).
- The port register taps aim on placement estimates with the flow's own
  measure (late arrival at the slow corner), which differs from the check's
  (midpoint of early and late at each corner) by up to 11 ps on the trunks,
  and one trunk of `closure_2` needed the ECO's swap, named from that
  run's check: a new tree needs the list read again.
- The ECO stage's own timing reads a SPEF written before it renames the nets
  that share a cell's name, so on those 16 trunk nets its figures were wrong
  (hold -26.7 ps where sign-off found +1.7 ps); sign-off judged the result.
- The ECO stage cannot route: a detailed route after buffering reopened the
  whole design (a million markers, 41 GB), so it swaps threshold voltages
  only (`runs/eco.rst`).
- The grid stage's wire check fails (in `closure_2_grid_eco` and again in
  `closure_3`): `make grid-wires` finds signal nets (6 in the first)
  whose wires the stage changed but does not list (the router reopened
  them while it cleared its markers), so `make signoff` ends with that own
  check failed although sign-off passes; `make grid-wires-bad` fails on the
  net left off, as it must (`runs/ir_hot_spots.rst`).
- Release 1.0 and the hand-off views are of the layout without the grid
  stage's straps (run `closure_2_eco`), of the RTL before the changes. On the current layout (run
  `closure_2_grid_eco`) neither `signoff run signoff/pta_slice.toml
  --release` nor `make handoff` has run, so `handoff/` and
  `doc/integration.rst` still give that layout's grid and drop figures.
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
and coverage checks on the RTL, runs every bench run with the latency probes
and the probes' delayed copies (`make latency`, `make latency-bad`), proves
both surviving mutants equivalent and shows each proof failing on an
observable change (`make mutant-proofs`, `make mutant-proofs-bad`), takes the
design through synthesis, floorplan and global placement, and runs sign-off's
early checks, the project's placed-design checks and its netlist checks (scan
shift, four-state reset, SLVT share) on the result, with each netlist check's
bad input. It took 29 to 43 minutes on 15 cores in five runs, each with a
detailed route or a sign-off run beside it (38 minutes at commit d4b4a95),
and 17 minutes alone at commit 7b8a35e.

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
sign-off 20 min with the project's own checks beside it. Before, on 8
threads, a rebuild took about 3 h 45 min with the grid stage adding no
straps: synthesis to
the clock tree 39 min, global routing 23 min, detailed routing 1 h 56 min
at a peak of 37 GB, fill and the grid stage's pass-through 1 min, the ECO
stage 3 min, the final stage 9 min and sign-off 28 min, with CI running
beside it. The grid stage with its straps takes 37 min on 14 threads at a
peak of 38 GB (`runs/ir_hot_spots.rst`). Add `SIGNOFF_ARGS=--record` after a change that moves the main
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
