Faults at the ports after the RTL freeze
========================================

Five faults were seen at the ports of the frozen design with both clocks at
their rated frequencies and legal input. Each has a bench case that failed
on the frozen RTL and passes on the mended one. The bench runs below are
``signoff run signoff/pta_slice.toml --only design,bench`` on the sources
named.

Causes and mends
----------------

**Core reset during a register access.** The register core cleared its
response level with the core's logic reset, and the front end completed on
the synchronized level with no view of the core reset, so ``csr_ack`` could
rise while the core was in reset and the write was lost to the reset. A
masked commit met by the reset took ``FLOW_WRITE_MASK`` after the reset had
returned it to 0xFF, and wrote every field group. The core reset now reaches
the register domain through its own reset synchronizer, ``csr_ack`` is gated
with it, the front end takes and completes no request until it is released,
and a request whose acknowledge the host did not see is raised to the core
again. Each commit carries the mask that was in force when it was raised.

**Picture state after a host write.** The unpacker chained a packet to the
previous one whenever the last packet unpacked was of the same flow, however
long ago, so a packet after a host write of the flow's picture state took
the accumulator's old context. It now chains only while the earlier result
is still accumulating or queued.

**Pixel rate at 12 lanes.** A word whose pixel groups did not fit the lanes
took two steps, the second with only the rest of that word, so a 16-pixel
word took two cycles. The rest of a word now shares its step with the next
word's groups.

**Event queue under overload.** A report was written whenever one was due
and three words were free, so every drained word went to a report and the
events of that cycle were dropped. A report now waits until two words are
stored and events are refused until it is written, so one report carries the
drops of a stall.

**Gap fill with a new SSRC.** A fill with a new SSRC was a restart that set
``highest`` to the fill's number, below the packets it released, which were
then held and counted lost. The sequence check then kept ``highest`` for any
packet in the late window, whatever its SSRC. Commit faf5eda took that back,
because it classified a sender that restarts below ``highest`` as late
(``runs/port_faults_2.rst``).

Before and after
----------------

The "before" column is the frozen RTL (commit 3fb156b) with the new bench
cases, the "after" column commit 2a18938.

=========  =============================================  =============================================
Run        Before                                         After
=========  =============================================  =============================================
resets     ``csr_ack rose 31 times while core_rst_n was   passes, no acknowledge during a core reset
           low``, 46 errors, a masked commit met by the
           reset wrote ``trs_recip`` and the limits
registers  FRAME_SUMMARY with 3 lines closed where 101    passes
           are expected, 5 errors
stream     5152 pixels in 668 cycles (7.71 a cycle),      457 cycles (11.27 a cycle) and 366 cycles
           4116 in 472, at most 468 and 381 allowed;      (11.25), no payload dropped
           50 payloads dropped at a full port's rate
events     20 events received, 280 dropped in 211         210 received, 90 dropped in 18 reports
           reports
reorder    SEQUENCE_LOSS and HOLD_LOSS for s+2, count     passes, nothing counted lost
           2, s+4 held
=========  =============================================  =============================================

The mended design loses 15 events beyond the excess of 75 in the overload
case, one for each report, because each report takes a word from the host.
At 13 and 15 lanes 8-bit 4:2:2 runs at 12 and 14 pixels a cycle, because a
step takes whole pixel groups. Synthesis of the mended RTL gives 76,032
standard cells and 10,979.0 um2 (74,013 and 10,734.1 um2 at the freeze).

Layout of the changed RTL (run closure_3)
-----------------------------------------

The changed RTL was laid out once, every stage from an empty build folder
on 12 threads: flow inputs of commit bdbcbe5 to the grid stage, and the ECO
stage at ad61eda, whose named cell lists were emptied because their names
belong to the earlier tree. The own checks ran beside sign-off.

An earlier start stopped at placement, where ``csr_ack`` missed setup by
216 ps: the front end now gates it with the core reset, and the core reset
pin's bound of two core periods less the port's 2 ns output delay left a
required time of -118 ps. The path got one ``reg_clk`` period less the
output delay (commit bdbcbe5), which gave +132 ps at placement, and the run
was started again.

=============================  ======================================================
Stage                          Result
=============================  ======================================================
Synthesis                      76,032 cells, 13,416 flops, 10,979.0 um2
Placement with repair          setup +33.5 ps on estimates
Clock tree with repair         setup -1.7 ps, hold +12.4 ps, 6,889 hold buffers
Global route                   no overflow, 253 hold buffers, 12 min
Detailed route                 23,550, 3,114, 2,361, 118, 0 markers; 63 min, 40.7 GB
Grid stage                     249 strap segments, 9,746 vias, 749 nets rerouted,
                               markers 6,702, 347, 83, 61, 61, 0; 18 min, 39.3 GB
ECO stage                      66 cells faster, 1 slower; setup +2.2 ps on its own
                               extraction
Sign-off                       SIGNOFF FAIL, 17 checks passed
=============================  ======================================================

Sign-off found these misses, each recorded here and none waived:

- The tree builder left the clock pin of
  ``u_picture.u_unpacker.g_buffer[1].u_entry_gate.u_icg`` unconnected
  (``structure``: undriven pin). The gate was on ``core_clk`` in the placed
  database and had lost it after ``clock_tree_synthesis``, which clocks the
  182 gates of ``core_clk`` on a tree of their own, before any of the
  project's tree scripts ran. Its 256 flops had no clock, so ``crossings``,
  ``constrained``, ``equiv``, ``rtl`` and ``gatesim`` failed on them, and the
  power-virus run on the final netlist failed, which stopped ``power`` and
  ``ir``. The project's scan check found five chains without a known value
  and the floorplan check five chains that mix clocks. The tree stage now
  hangs such a gate on the leaf of the nearest gate of the same clock and
  stops if one stays unclocked (commit e333a9c). On this run's placed
  database the gate was hung on the leaf of ``g_buffer[0]``'s gate, 0.5 um
  away; no layout has been made with it.
- The die was 45,953 um2 (at most 45,350), because the floorplan sized the
  core from the larger netlist. The core is now held at the freeze outline
  (commit 9215411), which the netlist fills to 54.73%, and the committed
  power sources match the floorplan again.
- Hold at FF missed by 0.17 ps in both modes
  (``u_picture.u_accumulate.step_3_q[1]`` to ``step_q[1]``).
- Sign-off counts ``u_registers.u_core.response_level`` among the 453 port
  registers of ``core_clk`` and finds it 91.3 ps from their mean at SS (at
  most 47.05 ps). The project's port skew check, which finds 423 port
  registers, passed with at most 17.1 ps. The cause is given under run
  closure_4 below.
- The grid stage's wire check failed again on nets that the router reopened
  and the stage does not list.

Setup passed in both modes at every corner (+2.2 ps at SS in ``func``), as
did DRC, LVS, routing, slew, capacitance, clock slew (32.9 ps), coverage
(99.78% of lines, 99.33% of branches), the bench (16 of 16) and the mutant
check (29 of 30 and 20 of 20). The run's figures were not kept in
``runs/signoff.csv``, which holds those of ``closure_2_grid_eco``.

Layout of the changed RTL (runs closure_4 and closure_4_eco)
------------------------------------------------------------

Run closure_4 laid the changed RTL out again from the floorplan on, on 12
threads, with the synthesized netlist of closure_3 and these flow changes:

- the tree stage hangs a clock gate that ``clock_tree_synthesis`` left
  unclocked (commit e333a9c); in closure_4 no gate was left so ("0 of 185
  hung again");
- the core is held at the freeze outline (commit 9215411);
- the first and last flop of each scan chain count as port registers in
  the functional mode (commit 91541cd). The constraints time ``scan_in``
  and ``scan_out`` in that mode too. Sign-off counted 453 ``core_clk`` port
  registers in closure_3, while the project's check and the tree stage's
  port register taps found 423, because they left out the scan ports;
  ``response_level`` is the last flop of chain 12. The check and the taps
  now find 453 and 83 port registers, as sign-off does;
- the grid stage lists the nets that the router reopens beside the ones it
  reroutes (commit 177ba0d).

=============================  ======================================================
Stage                          Result
=============================  ======================================================
Placement with repair          setup +1.0 ps on estimates
Clock tree with repair         port register taps: 77 of 453 late by over 8 ps,
                               -35.5 to +19.3 ps of the mean after them; setup
                               -2.7 ps, hold -88.6 ps; 15,946 hold buffers
Global route                   no overflow; setup +0.3 ps, hold -9.3 ps on
                               estimates; 1,327 more hold buffers; 13 min
Detailed route                 23,680, 3,231, 2,314, 82, 0 markers; 55 min, 40.6 GB
Grid stage                     249 strap segments, 9,791 vias, 827 nets rerouted and
                               14 reopened by the router, listed; markers 6,889, 375,
                               73, 44, 44, 0; 16 min, 38.5 GB
ECO stage                      379 cells faster, 35 slower; setup +0.8 ps, hold
                               -19.0 ps on its own extraction
Floorplan to final             2 h 0 min
Sign-off                       SIGNOFF FAIL on hold alone; 27 checks passed
=============================  ======================================================

The tree stage's hold repair stopped at -88.6 ps: its worst endpoint, the
scan input of ``u_lookup.access_capture``, stayed at -138.0 ps for 8,000
iterations, and the repair ended on its iteration limit. Closure_3 needed
6,889 hold buffers there and closure_4 15,946; why the gated trees came
earlier against the register tree in this run was not looked into. Global
route's repair took hold to -9.3 ps.

Sign-off missed hold on 13 endpoints at FF, in both modes, 11 of them write
data pins of the sequence state SRAM (down to -9.9 ps at ``wd_in[92]``):
the SRAM's clock comes 117 ps after its launch flops' clock at FF, 94 ps of
it on the wire from the register tree to the SRAM's clock buffer, and the
SRAM's typical-only view asks 50 ps of hold at every corner. At SS, one scan
input missed by 2.2 ps. Setup passed at every corner (+0.81 ps at SS), as
did every other check. The port register spread was 32.1 ps by sign-off's
measure (at most 47.05) and 25.3 ps by the project's (at most 30), and the
grid wires comparison passed. Every pending row of closure_3 but hold was
cleared.

The ECO stage then ran again on closure_4's routed design (run
closure_4_eco, commit aaff1c4), with cells named from that sign-off. What-if
timing on the final database, with one corner in each session
(``flow/eco_whatif.tcl``, since written as ``make eco-whatif``), reproduced
sign-off's -9.87 ps (FF), -2.15 ps and +0.81 ps (SS), and chose:

- the SRAM's clock buffer one threshold voltage faster: +6 ps of hold at FF,
  -14 ps of setup at SS on ``wd_in[94]``; the register tree buffer above it
  for the last 3 ps;
- eleven launch flops one threshold voltage slower. A slower flop whose
  output is also on a tight setup path was left alone
  (``stage4_cmax_violations[5]`` cost 14 ps of setup at SS).

The named swaps now come before the ECO's setup rounds, which took back the
setup they cost, and the extraction session applies the ECO's net renames
before it writes the SPEF, so the renamed trunk nets keep their parasitics
in the ECO's own timing, which had read hold at -19.0 ps where sign-off
found -9.9 ps.

=============================  ======================================================
Stage                          Result
=============================  ======================================================
ECO stage                      2 clock cells faster and 11 flops slower by name;
                               429 cells faster for setup, 1 slower for hold;
                               setup +0.7 ps, hold 0.0 ps on its own extraction
Sign-off                       SIGNOFF PASS, 28 checks passed
=============================  ======================================================

Sign-off of closure_4_eco: setup +0.69 ps at SS (+105.4 ps at TT, +153.5 ps
at FF), hold +0.004 ps at FF on ``wd_in[119]`` of the sequence state SRAM
(+5.9 ps at SS, +7.5 ps at TT), both in both modes; clock pin slew 36.8 ps at
TT; port register spread 32.0, 21.8 and 16.6 ps at SS, TT and FF (at most
47.05); IR drop 1.67% on VDD (11.7 mV, at the port register trunk
``port_clock_1_trunk``) and 1.45% on VSS, 2.08% and 1.81% at 1.25 times the
power (``make ir-report``); 144.5 mW over the power-virus window; die
45,349.6 um2; bench 16 of 16, gate-level 24 of 24, mutants 29 of 30 and 20
of 20, coverage 99.78% of lines and 99.33% of branches. The project's own
checks passed: scan (16 chains, longest 888), reset, SLVT share (8.2%),
floorplan, port skew (25.3, 18.2 and 15.6 ps), grid wires (840 changed nets,
all listed), and each one's bad input failed. The hold margin of 0.004 ps at
FF rests on the SRAM's typical-only view and on no margin for flat timing at
the chip top.

On closure_4_eco's final database ``make eco-whatif WHATIF_CORNER=FF``
reads hold at +0.0039 ps, as sign-off did, and with the SRAM's clock buffer
put back to its first threshold voltage it reads -5.95 ps at ``wd_in[119]``.

