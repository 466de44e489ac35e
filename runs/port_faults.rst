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
then held and counted lost. The sequence check now keeps ``highest`` for any
packet in the late window, whatever its SSRC.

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
