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
