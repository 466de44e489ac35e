Faults at the ports after the first repairs
===========================================

Three more faults were seen at the ports of the repaired design (commit
9adbb57) with both clocks at their rated frequencies and legal input. Each
has a bench case that fails on that RTL and passes on the mended one. The
bench runs are ``signoff run signoff/pta_slice.toml --only design,bench``
and ``make lanes`` on the sources named.

Causes and mends
----------------

**Core reset in the host's capture window of csr_ack.** The front end took
an acknowledge as seen only once it had been high at a ``reg_clk`` edge with
the core out of reset, and raised the request again otherwise. A host that
captures ``csr_ack`` 2.0 ns before the edge, as the port's output delay
allows, has the acknowledge and data when the core reset falls inside that
window, and lowers ``csr_req``. The repeat's acknowledge then went to the
host's next request, which returned the first read's data or left its write
undone, and a read held through the reset reloaded ``csr_rdata``. The front
end now follows the host's hold on the request being performed. A repeat
whose request the host has lowered completes without ``csr_ack`` and leaves
``csr_rdata`` alone, and the next request waits for it. A read is raised
again only when the reset gated its acknowledge from the edge that raised
it (commit eaa672f).

**SSRC restart below highest.** Commit 7df1d02 kept ``highest`` for an SSRC
change in the late window, so a sender that restarted with a new SSRC up to
1,023 below the old highest number had its packets classified late,
counted and discarded. Every SSRC change again restarts the sequence at the
packet's number (commit faf5eda). A gap fill with a new SSRC therefore
restarts at the fill's number, and the new source's next packet can start a
hold for the numbers that it skipped.

**Pixel rate at 13 and 15 lanes.** A step took whole two-pixel groups of
4:2:2, so an odd lane count left one lane empty in every step. At an odd
lane count a step that the lanes end early now also takes the first pixel
of the next group, and the next step starts at its second pixel (commit
d665e9e). The logic sits under generate conditions on the lane count; at
12 lanes a sequential equivalence run in Yosys proved the slice equal to the
previous RTL (56,662 equivalence cells).

Before and after
----------------

The "before" column is commit 9adbb57 with the new bench cases (commit
59533c0), the "after" column commit 59533c0.

===================  =============================================  ==================================
Run                  Before                                         After
===================  =============================================  ==================================
resets               58 errors, such as ``register 0001 reads       passes
                     50544101 after a core reset 200 ps before
                     the edge at which the host had the
                     acknowledge of ID``
sequence, reorder    sequence: six SEQUENCE_LATE events,            pass
                     ``LATE_DISCARDED`` 6, 4 of 10 packets
                     unpacked; reorder: HOLD_LOSS for the fill's
                     skipped numbers missing
formats, 13 lanes    62 and 49 cycles a packet (at most 58 and 48)  57 and 48
formats, 15 lanes    53 and 48 cycles a packet (at most 51 and 48)  50 and 48
formats, 12, 14, 16  62 and 49; 53 and 48; 48 and 48                the same
===================  =============================================  ==================================

The sign-off mutant check on the mended RTL caught 29 of 30 mutants and 20
of 20 of control logic, with the same survivor as before in the reorder
unit. No mutant was drawn in the new logic of the front end or the
unpacker. The 13- and 15-lane logic is not timed, since only the 12-lane
build is laid out.

Layout of the mended RTL (runs closure_5 and closure_5_eco)
-----------------------------------------------------------

Run closure_5 laid the mended RTL out once, from synthesis to the final
stage, on 12 threads with the flow of run closure_4. The ECO stage's named
cell lists were emptied (commit 449370a), because their names belong to
closure_4's tree and repair.

The first start stopped in global placement: on the new placement, chain 12
of the scan stitching ended on the register port's request synchronizer,
and the flop before it was a synchronizer stage too, so the swap with its
neighbour did not clear it. The stitching now moves the nearest flop before
the end that is not a synchronizer stage to the end of the chain (commit
43424e4); in closure_5 that flop lay two places back. The run was started
again from global placement.

=============================  ======================================================
Stage                          Result
=============================  ======================================================
Synthesis                      75,993 cells, 13,417 flops, 10,944.6 um2
Placement with repair          setup +10.0 ps on estimates; 10 min from global
                               placement
Clock tree with repair         setup -0.8 ps, hold -39.5 ps (repair stopped short of
                               its margin, RSZ-0064); 360 hold buffers; 14 min
Global route                   no overflow; setup +0.4 ps, hold at its 15 ps margin
                               on estimates; 935 hold buffers; 9 min
Detailed route                 23,532, 3,250, 2,255, 98, 10, 10, 0 markers; 55 min,
                               40.1 GB
Grid stage                     244 strap segments, 10,160 vias, 679 nets rerouted and
                               6 reopened by the router, listed; markers 5,879, 284,
                               76, 51, 51, 0; 20 min, 38.5 GB
ECO stage                      116 cells faster for setup, 1 for slew; setup +2.5 ps,
                               hold +0.4 ps on its own extraction
Global placement to final      1 h 57 min
Sign-off                       SIGNOFF FAIL on slew alone; 27 checks passed
=============================  ======================================================

The tree and global route stages needed 1,295 hold buffers, against 17,273
in closure_4, and the cells after routing fell from 96,262 to 94,998. Why
closure_4's tree needed so many was not looked into.

Sign-off failed on one check. A BUFx24 that placement repair inserted,
already on SLVT, drives 89 pins over a long net (``net9717``), and 8 of them
saw up to 322.3 ps at FF against Liberty's 320 ps. The ECO stage had no
faster driver to swap in. Setup passed at every corner (+2.5 ps at SS in
``func``), hold too (+0.4 ps at FF), and so did every other check. Among the
project's own checks, the port skew check failed: 7 ``core_clk`` port
registers were over 30 ps from the mean at SS, the worst
``u_picture.u_accumulate.finished_q[255]`` (the first flop of a scan chain)
at +53.2 ps, and one was over at FF (+32.7 ps). All of them sit on gated
trees that the tree builder hung below a chain of six delay buffers.
Sign-off's own port register measure passed.

The ECO stage then ran again on closure_5's routed design (run
closure_5_eco, commit 44e59e1) with two changes:

- each load of a net still over its slew limit takes the threshold voltage
  whose input capacitance gives the net the least slew, where setup allows
  (46 loads of ``net9717``, 322.3 to 319.3 ps on the ECO's extraction);
- six clock cells are named: two shared delay buffers, the picture
  accumulator's leaf buffer, the gates of its finished and context
  registers and the finished gate's leaf buffer, each one threshold voltage
  faster. What-if timing on closure_5's final database, one corner a
  session, put the five worst port registers at +28.1 ps or less at SS,
  with setup at SS +2.0 ps and hold at FF +1.4 ps.

Run closure_5_eco passed sign-off (28 checks, setup +2.0 ps at SS, hold
+1.4 ps at FF, slew 319.3 ps at FF on that net), and the port skew check
passed at TT and FF, but at SS ``u_picture.u_accumulate.crc_fresh``, on
another branch of the tree, stood at +32.5 ps. The two buffers of its clock
gate's tree one threshold voltage faster took it 9.7 ps earlier in what-if
timing, and the ECO stage ran once more with them (run closure_5_eco2,
commit 6e8f31b).

=============================  ==========================  ==========================  ==========================
Figure                         closure_5                   closure_5_eco               closure_5_eco2
=============================  ==========================  ==========================  ==========================
Sign-off                       FAIL (electrical)           PASS, 28 checks             PASS, 28 checks
Setup, SS, func                +2.5 ps                     +2.0 ps                     +6.6 ps
Hold, FF                       +0.4 ps                     +1.4 ps                     +1.4 ps
Worst slew                     322.3 ps at FF, 8 pins      319.8 ps at SS              319.8 ps at SS
Port skew, project's check     53.2, 40.5, 32.7 ps         32.5, 23.2, 22.0 ps         27.4, 22.1, 22.0 ps
(SS, TT, FF; at most 30)
Port skew, sign-off (SS)       45.6 ps (at most 47.05)     30.1 ps                     30.1 ps
IR drop, VDD and VSS           8.5 and 10.2 mV             8.5 and 10.2 mV             8.5 and 10.2 mV
Cells changed by the ECO       117                         158                         169
=============================  ==========================  ==========================  ==========================

Closure_5_eco2's other figures: 144.3 mW in the power-virus window, clock
pin slew 34.0 ps at TT, IR drop 1.22% on VDD and 1.46% on VSS (1.52% and
1.83% at 1.25 times the power by ``make ir-report``), 94,998 cells, 8.9%
of them SLVT, and every own check passed (scan, four-state reset, SLVT
share, floorplan and scan targets, port skew and its bad input, the grid
stage's wires and its bad input). Its margins are thin: hold +1.4 ps at FF
on ``u_lookup.lookup_descriptor[45]`` to ``u_model.stage1_rtp_time[6]``,
and slew 0.2 ps under the limit at SS.
