Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and had only the requirements and the plan. A second set of cases was
found later by reading the plan and the requirements. Each finding below
gives its failing case, its severity, the fix (now in the specification) or
the reason for none, and the testbench run or flow run that covers it. The
runs are described in the Verification document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A three-beat packet with its header ending in beat 2 followed by one
       ending in beat 1 put two descriptors two cycles apart. The second
       slipped a frame and wrote back at E+11.
     - Serious
     - Every descriptor is issued from the registered beat 1, so descriptors
       are as far apart as starts of packet.
     - Run ``parser`` (72 three-beat packets back to back, headers ending in
       beat 1 or 2, tagged and not, no descriptor lost) and ``power_virus``.
       The E+10 write-back bound cannot be seen at the ports, so ``make
       latency`` measures it with probes on the design's internal signals on
       every descriptor of every run (worst E+10), and ``make latency-bad``
       shows the probes failing on a copy whose lookup read is a cycle late.
   * - DR-2
     - A register write to flow state landed between a descriptor's read and
       its write-back, and the write-back restored the old word.
     - Serious
     - One update register, merged into the write-back and forwarding
       register of every descriptor that read before the commit, retired when
       they have written back.
     - Run ``commit_race`` (54 offsets against back-to-back descriptors) and
       the flow-state pipeline model
   * - DR-3
     - The linear time wraps at 256 x 10^9 ns, not at a power of two, so a
       packet just after the wrap emptied every bucket.
     - Serious
     - 38-bit time with 256 x 10^9 added to a negative difference.
     - Run ``timing_model`` (nanosecond rollover and the 256 s wrap)
   * - DR-4
     - Holding one packet let later packets of its flow overtake it, and a
       delayed packet was then discarded as late.
     - Serious
     - The flow is held, later packets wait in sequence order, an arrival is
       matched against the held gap first, and the hold ends on fill, after
       eight arrivals or at three free slots.
     - Run ``reorder`` and the reorder model
   * - DR-5
     - Picture state forwarding from the preceding packet cannot work, because
       the picture loop spans the whole packet.
     - Serious
     - A two-entry write-back queue, and a starting packet takes the newest
       result of its flow from the accumulate stage or the queue.
     - Run ``formats`` (A, B, A and A, A with one-word and long packets)
   * - DR-6
     - The planned grid could not meet the IR limit in the payload corridor.
     - Serious
     - Static IR estimate on the floorplan with the bump feed points, wide
       M8 and M9 straps, dense via arrays, M7 straps over the corridor.
     - The floorplan IR estimate (runs): VDD 1.52%, VSS 1.69%. Sign-off's
       ir on the power-virus activity, routed: 1.15% (8.1 mV)
   * - DR-7
     - Unreduced lane results could not cross column 2 on M6.
     - Serious
     - Lane results are reduced inside the payload corridor, so about 170 bits
       cross.
     - Global-route congestion map over column 2 at the first placement
       (runs): no overflow, M6 over column 2 at 72%
   * - DR-8
     - The 3:2 outline might be read as wide rather than tall.
     - Serious
     - None needed. The outline is upright, and the floorplan script states
       it.
     - The placed-design check in CI
   * - DR-9
     - The unpacker could overtake the writer when ``rx_tvalid`` pauses.
     - Minor
     - A per-slot count of words written, and a packet is released only once
       its last beat is written.
     - Run ``stream`` (pauses of 1 to 20 cycles)
   * - DR-10
     - The reorder banks cannot follow the three-cycle frame.
     - Minor
     - The banks are outside the slot grid. A write wins and a read waits one
       cycle.
     - Run ``stream`` (long packets back to back)
   * - DR-11
     - Twelve lanes cannot take a word of 16 pixels per cycle.
     - Minor
     - The groups of a word that do not fit the lanes are issued with the
       next word's groups, so 12 lanes take 12 pixels a cycle.
     - Runs ``formats`` and ``stream`` (rate) at 12 lanes, and ``make
       lanes`` at 13 to 16 lanes
   * - DR-12
     - A packet ending inside its header got a negative payload length.
     - Minor
     - Counted as malformed, no payload written.
     - Run ``parser`` (headers cut at every byte)
   * - DR-13
     - The first beat after a core reset could lie inside a packet.
     - Minor
     - Beats are discarded up to and including the first ``rx_tlast``.
     - Run ``resets``
   * - DR-14
     - SRAM outputs are unknown after an idle slot, so a select spread over
       two cycles read X.
     - Minor
     - Every SRAM output is used and registered in the cycle after its read.
     - Every bench run on the fakeram model, and the four-state simulation
   * - DR-15
     - A packet of more than 64 payload words overwrote its own slot.
     - Minor
     - Counted as oversize, no payload written.
     - Run ``parser`` (64, 65 and 280 words)
   * - DR-16
     - Shift paths got no hold repair if the flow held ``scan_en`` by case
       analysis.
     - Minor
     - The flow's constraints leave the hold paths of ``scan_en`` and
       ``scan_mode`` free, and the sign-off modes hold them.
     - Sign-off's hold at FF in mode ``shift`` after routing: +5.9 ps
   * - DR-17
     - A port could accept a transfer at the first edge of a reset.
     - Minor
     - ``rx_tready``, ``evt_tvalid``, ``ptp_alarm`` and ``csr_ack`` are gated
       by the asynchronously asserted reset of their domain, and ``csr_ack``
       by the core reset too, which a reset synchronizer brings into the
       register domain.
     - Run ``resets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A flow whose sequence number jumps far (a sender restart, a corrupted
       number, or a flow's first packet) counted every later packet as late
       for hours.
     - Serious
     - A number more than 1,024 from the highest in either direction, and a
       flow's first packet, restart the flow without counting a loss.
     - Run ``sequence`` (jumps of 2^31 and 2^30, 1,024 and 1,025)
   * - SR-2
     - An asynchronous reset assertion reached synchronous-reset flops in
       different cycles and could write one flow's word into another's row.
     - Serious
     - Logic flops and SRAM enables take a registered reset that asserts on a
       clock edge. The asynchronous one gates only the port outputs.
     - Run ``resets`` (core reset at every cycle of nine back-to-back
       descriptors, state words checked)
   * - SR-3
     - A host read-modify-write of a live flow's word restored stale sequence
       and fill values.
     - Serious
     - ``FLOW_WRITE_MASK`` selects the field groups that a commit writes, and
       the rest keep the hardware's values.
     - Runs ``registers`` and ``commit_race``
   * - SR-4
     - Line events and alarms from a packet with ``rx_tuser`` on its last beat
       were issued before the error was known.
     - Serious
     - A packet is handed to the unpacker only after its last beat is written
       and good. This changes the plan, which released a packet once
       classified.
     - Run ``formats`` (45-beat, three-segment packet with ``rx_tuser``)
   * - SR-5
     - A drain reference slightly ahead of the packet time was read as 256 s
       of draining.
     - Serious
     - A wrapped difference of 255 x 10^9 ns or more drains nothing.
     - Run ``timing_model`` (10,000 ns ahead, time stepped back by 100 ns)
   * - SR-6
     - The state words had no room for violation counters or usable loss
       counters.
     - Serious
     - Fixed word layouts with short counters that flush through COUNTER
       events before they overflow, retried until queued, and report flags.
     - Run ``sequence`` (every counter flushed, a flush that waits, a
       saturated counter)
