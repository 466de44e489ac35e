pta_slice specification
=======================

``pta_slice`` analyses the ST 2110 traffic of one 200GbE port. It takes the
MAC's 256-bit receive stream at one beat per cycle, stamps each packet with
PTP time, finds its flow in a two-way hashed table of 256 flows, runs the ST
2110-21 receiver model on every packet descriptor, reassembles ST 2110-20
payload into pixel lanes for per-line picture checks, and reports what it
finds as 64-bit events to the host queue. A 32-bit register port on its own
clock reads and writes the flow table, the per-flow state and the global
registers. The ports, registers and word layouts are in the Interface
document, and this document gives the behaviour behind them.

The slice is one flat block on ASAP7 at 1.0625 GHz (941 ps) with ten SRAM
macros. One size parameter is free, ``PIXEL_LANES`` (12 to 16), the number
of pixel lanes.

Clocks, resets and modes
------------------------

========  ======  ===========  ===========  ==========================================
Clock     Port    ``func``     ``shift``    Domain
========  ======  ===========  ===========  ==========================================
core      core    0.941 ns     10 ns        Everything but the register front end
register  reg     4.0 ns       10 ns        Register port front end
========  ======  ===========  ===========  ==========================================

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both clocks in both modes, with 5% on-chip variation.
Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. In mode
``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks come from
the tester at 100 MHz. In mode ``func`` both are 0.

Resets
~~~~~~

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each
passes through a reset synchronizer in its own domain, which asserts at
once and releases after two clock edges. Its output gates the outputs that
accept or offer transfers (``rx_tready``, ``evt_tvalid``, ``ptp_alarm`` in
the core, ``csr_ack`` at the register port), so no port accepts a transfer
at the first edge of a reset. Every other flop is reset synchronously, or
not at all where a valid bit qualifies it, from a registered copy of that
output. This copy asserts on a clock edge, so every flop and SRAM enable of
a domain enters reset in the same cycle, timed as an ordinary path. A reset
therefore leaves every SRAM word either at its old value or correctly
updated, and never half written. In ``scan_mode`` the synchronizer is
bypassed and the reset pin drives both outputs.

Each reset is also synchronized into the other domain. The register reset
clears the core side of the register-port handshake. The core reset passes
through a reset synchronizer on ``reg_clk``, chained from the core's own,
whose output gates ``csr_ack`` as well. It asserts at once and releases two
``reg_clk`` edges after the core's synchronizer. While its registered copy
is low, the front end takes no new request and completes none, so a
response that the core raised before the reset is never acknowledged. The
request that the reset met stays raised, and the core performs it once it
leaves reset. If the reset gates an acknowledge before it has been high at
a rising edge of ``reg_clk`` with the core out of reset, and ``csr_req`` is
still high, the front end withdraws the acknowledge and raises the request
again. An acknowledge that reached the pin may already have been captured,
because ``csr_ack`` can fall inside the port's output delay, so only a write
is raised again then, and a read keeps its acknowledge and ``csr_rdata``. A
repeated request whose ``csr_req`` you lower completes without ``csr_ack``
and leaves ``csr_rdata`` unchanged, and the next request waits for it. A
commit takes ``FLOW_WRITE_MASK`` from a copy that follows the register only
while the core is idle and sees no request, so a commit performed again
after a core reset uses the mask that was in force before it. Either reset
alone therefore leaves the crossing in a state from which the next request
completes.

=========================  ==========================================================================
Reset                      What it does
=========================  ==========================================================================
``core_rst_n`` alone       Clears every core register: the ingress, the parser and every pipeline, the
                           reorder pool, the event queue, the global counters and the global
                           configuration registers (to their reset values). SRAM contents are kept.
                           ``rx_tready``, ``evt_tvalid`` and ``csr_ack`` are low and ``ptp_alarm`` is
                           zero while it lasts. A register request that it meets waits unacknowledged
                           and is performed afterwards, again if the core had performed it already.
                           The staging register, the snapshot and the mask of a waiting commit are
                           kept.
                           After it, the ingress discards beats up to and including the first
                           ``rx_tlast``, because the first beat accepted can lie inside a packet.
``reg_rst_n`` alone        Clears the register front end. ``csr_ack`` is low while it lasts. A write in
                           flight is either performed whole or not at all, and a read in flight is
                           dropped. The core keeps running.
Both                       Both of the above.
=========================  ==========================================================================

Each reset must be held low for at least 20 ns. That covers the two-stage
synchronizer and its registered copy in the reset's own domain (three
cycles), the two-stage synchronizer into the other domain plus one cycle
there, and for ``core_rst_n`` the request that the front end raises again,
which reaches the core's request synchronizer within two ``reg_clk`` and
three ``core_clk`` cycles (11 ns), with margin.
Every pipeline is cleared in the one cycle in which the registered reset is
low, so no pipeline depth adds to this. The first cycle in which
``rx_tready`` is high after ``core_rst_n`` rises is at most five
``core_clk`` cycles later, and the front end can take a new request at most
five ``reg_clk`` cycles after it, or once a repeated request that you have
lowered has completed. The first register request is accepted at most four
``reg_clk`` cycles after ``reg_rst_n`` rises.

Clock gating
~~~~~~~~~~~~

Every register group with a common enable is clock gated by the wrapper
``pta_clock_gate`` around ``ICGx1_ASAP7_75t_R``, whose test enable is
``scan_en``. The 256-bit payload stages, the pixel lanes and the per-unit
pipelines are gated by their valid bits. Synchronizers are the wrapper
``pta_sync`` and reset synchronizers ``pta_reset_sync``. SRAMs are the
wrappers ``pta_sram_256x128`` and ``pta_sram_256x64``.

Ingress and time
----------------

A start of packet is the first accepted beat after a beat with ``rx_tlast``.
The 80-bit time capture register loads ``ptp_time`` in the cycle in which a
start of packet is accepted, so the stamp carries the arrival cycle's time.
Beats are numbered from 0 within a packet. A packet of one or two beats is a
runt: it is counted in ``RUNTS`` and nothing else happens to it. ``rx_tkeep``
and ``rx_tuser`` are read on the last beat only. ``PACKETS`` counts every
start of packet accepted after the first ``rx_tlast`` that follows a core
reset.

The stamp is turned into a 38-bit linear time in nanoseconds,
``T = seconds[7:0] * 10^9 + nanoseconds``, which wraps at 256 x 10^9 ns,
not at a power of two. ``nanoseconds`` is below 10^9.

Header parser
-------------

The parser reads beats 0, 1 and 2. A packet is an ST 2110-20 packet if all
of these hold, and is otherwise counted in ``NOT_RTP`` and dropped:

- The EtherType at bytes 12 and 13 is 0x0800, or it is 0x8100 and the
  EtherType after the tag, at bytes 16 and 17, is 0x0800. The IPv4 header
  starts at byte 14, or 18 with the tag.
- The IPv4 header's first byte is 0x45 (no options) and its protocol is 17.
- The RTP version, the top two bits of the RTP header's first byte, is 2.

The UDP header follows the IPv4 header, and the 12-byte RTP header follows
the UDP header. The RFC 4175 payload header follows it: a 16-bit extended
sequence number and one to three six-byte sample row data (SRD) headers,
each holding a 16-bit length in bytes, the field bit and a 15-bit line
number, and the continuation bit and a 15-bit offset. The continuation bit
set marks that another SRD header follows. The header length ``H`` is 62,
68 or 74 bytes without a tag and 66, 72 or 78 with one. A continuation bit
set on the third SRD header makes the packet malformed.

The extended sequence number is ``{extended, RTP sequence}``, 32 bits. The
flow key (IPv4 destination and UDP destination port), the RTP header and the
extended sequence number end by byte 59, inside beat 1, so every descriptor
is issued from the registered beat 1. A descriptor is issued for every
ST 2110-20 packet of three beats or more, in the cycle called E below.
Descriptors are therefore as far apart as starts of packet, at least three
cycles. It carries the key, the SSRC, the extended sequence number, the RTP
timestamp, the marker bit and the linear time ``T``.

The SRD headers, which can reach beat 2, go only to the payload path. At the
packet's end its length is known. A packet is malformed if it ends inside
its header, or if the sum of its SRD lengths is larger than its payload
``P`` (packet bytes less ``H``). It is oversize if ``P`` is more than 2,048
bytes (64 words). A packet whose last beat has ``rx_tuser`` set has a MAC
error. Each descriptor packet is counted once, under the first that applies of
``NO_SLOT``, ``MALFORMED``, ``OVERSIZE``, ``MAC_ERRORS`` and
``LATE_DISCARDED``, so a packet whose payload was dropped is not counted
again as malformed, and a malformed packet is not counted again as late. None of the three writes or
releases payload, but the descriptor, issued earlier, still updates the
buffer model. Bytes after the last SRD segment are padding and are not
checked.

Slot grid
---------

A free-running counter divides time into frames of three cycles, slots A,
B and C. Every SRAM but the reorder banks is accessed on this grid: slot A
is a descriptor's or packet's read, slot B a write-back, and slot C the
register port. At most one descriptor enters each frame, and it waits at
most two cycles for slot A, so no queue builds up.

Flow lookup
-----------

At E+1 both hashes of the key are formed (Interface, Flow table entry), and
both ways are read in the next slot A, at E+1 to E+3. In the cycle after the
read both keys are compared and both ways registered, and in the next the
hit way is selected and the flow index registered. An entry hits if it is
valid and its address and port equal the key. Way 0 wins if both hit. A
descriptor that hits nothing is counted in ``UNKNOWN_FLOW``, updates no
state, and its payload is freed without unpacking.

Buffer model
------------

The buffer model owns two 256x128 macros, the timing model words and the
sequence words, both read in slot A and written in slot B at the flow's
index.

========  =========================================================================
Cycle     Step
========  =========================================================================
R         Read both state words in slot A, at most E+6
R+1       Forwarding mux, SSRC and sequence check, time difference
R+2       Drained count by the stored reciprocal, first multiply stage
R+3       Second multiply stage, VRX fill, CMax bucket, peaks, violations, event candidates
R+4       Event choice, write back in slot B, at most E+10
========  =========================================================================

The loop from a read to the write-back that the next read of the flow can
use takes five cycles, within the six allowed. The next descriptor of the
same flow reads at R+3 and takes the result registered at R+3 in place of
the SRAM data, so only the immediately preceding descriptor is ever
forwarded. The end of the header (beat 1 registered, E) to the model state
written back takes at most ten cycles. The descriptor's event, if any, is
written into the event queue in the cycle after the write-back (R+5, at most
E+11).

Sequence check
~~~~~~~~~~~~~~

Let ``d`` be the received extended number less ``highest``, modulo 2^32 and
taken as signed. The restart distance ``D`` is 1,024.

===================================  =================  ======================================================================
Condition                            Class              Action
===================================  =================  ======================================================================
``seen`` is 0                        restart            ``ssrc`` and ``highest`` take the packet's values, RESTART with the first-packet bit
SSRC differs from ``ssrc``           restart            ``ssrc`` and ``highest`` take the packet's values, ``ssrc_mismatch`` counts, SSRC_MISMATCH
``d`` = 1                            next               ``highest`` takes the number
2 <= ``d`` <= ``D``                  ahead              ``lost`` grows by ``d - 1``, ``highest`` takes the number, SEQUENCE_LOSS
-(``D`` - 1) <= ``d`` <= 0           late               ``late`` counts, SEQUENCE_LATE
any other ``d``                      restart            ``highest`` takes the number, RESTART
===================================  =================  ======================================================================

The first row that matches applies. A restart never counts a loss, so a
flow whose sender restarts, or whose number was corrupted, recovers with
the next packet. ``seen`` is set by every descriptor of the flow, and
``rtp_time`` takes the low 16 bits of every descriptor's RTP timestamp.

ST 2110-21 model
~~~~~~~~~~~~~~~~

The model is a fluid form of the ST 2110-21 virtual receiver buffer (VRX)
and the network compatibility bucket (CMax). Both fill by one packet per
packet. VRX drains at one packet per TRS and CMax at 1.1 packets per TRS.
The drain is computed from the time since the flow's previous packet,
``drain_ref``, by the stored reciprocal of TRS, so no divider is needed.

1. ``diff = T - drain_ref``. If it is negative, 256 x 10^9 is added.
2. If ``diff`` is 255 x 10^9 or more, the reference lies ahead of the
   packet (a packet before the drain reference, or PTP time stepped back),
   and ``drain = 0``. Otherwise ``t = min(diff, 2^26 - 1)`` and
   ``drain = min((t * trs_recip) >> 24, 0xFFFF)``, packets in 12.4 fixed
   point.
3. ``cmax_drain = min((drain * 141) >> 7, 0xFFF)``, which is 1.1 times
   ``drain`` within 0.2%.
4. ``vrx_fill = min(max(vrx_fill - drain, 0) + 0x10, 0xFFFF)``, and
   ``cmax_fill = min(max(cmax_fill - cmax_drain, 0) + 0x10, 0xFFF)``.
5. The integer fills are ``vrx_fill >> 4`` and ``cmax_fill >> 4``. The
   peaks take the larger of themselves and these.
6. The limit in force is the larger of the stored limit and the sender
   type's floor: VRX 8 and CMax 4 for a narrow sender, VRX 720 and CMax 16
   for a wide one. An integer fill above its limit is a violation, which
   counts in ``vrx_violations`` or ``cmax_violations`` and raises
   VRX_VIOLATION or CMAX_VIOLATION.
7. ``drain_ref = T``.

Events and counters of a descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new frame starts at a descriptor whose RTP timestamp's low 16 bits differ
from ``rtp_time``, and the ``reported`` bits are cleared before the
descriptor is judged. SEQUENCE_LOSS, SEQUENCE_LATE, SSRC_MISMATCH,
VRX_VIOLATION and CMAX_VIOLATION are each reported at most once per flow
per frame, and their ``reported`` bit is set when the event is queued.
Counters count every occurrence.

A counter whose new value has its top bit set is flushed: a COUNTER event
carries the value, and the counter is written back as zero. A descriptor
queues at most one event. Its candidates are taken in this order, and the
first is queued: RESTART, SSRC_MISMATCH, SEQUENCE_LOSS, SEQUENCE_LATE,
CMAX_VIOLATION, VRX_VIOLATION, then COUNTER for the lowest numbered counter
due. A kind reported once per frame is a candidate only while its
``reported`` bit is clear. A candidate that is not queued, because another
came first or because the event queue's entry for the buffer model was
still full, leaves its ``reported`` bit clear or its counter unflushed, so
it is tried again at the flow's next packet. A counter that is not flushed
saturates at all ones. ``DESCRIPTORS`` counts every write-back.

Register access to flow state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read of a timing or sequence word reads the SRAM in slot C and
is forwarded from any write-back of that row still in flight, so it returns
the newest value. A commit (Interface, Register port) is performed in two
frames: the row is read in slot C (cycle W), merged with the staging
register under ``FLOW_WRITE_MASK``, and written in the next slot C (W+3).
The base of the commit takes the write-back of any descriptor of that flow
that read before W and writes back before W+3. One update register holds
the flow, the data and the mask. It is merged into the write-back and into
the forwarding register of every descriptor of that flow whose read falls
between the commit's read and its write (the descriptor that reads at W+1),
and never into an earlier descriptor's result. It is retired when that
descriptor has written back. A second commit waits while one is pending.
The result is the same as if every descriptor took effect at its read and
the commit at its write. The flow-state pipeline model (Models) checks this
rule.

Payload path
------------

Realigner
~~~~~~~~~

The realigner shifts the payload by ``H`` into beat-aligned payload words,
word ``k`` holding payload bytes ``32k`` to ``32k + 31``. The last word is
partial, with its byte count.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer holds 16 KB in four 256x128 macros, two banks of 256
bits with a low and a high macro each. It has eight slots of 64 words.
Word ``i`` of slot ``s`` is in bank ``i[0]`` at line ``{s, i[5:1]}``. Writes
take one bank per cycle and alternate within a packet, and reads also
alternate. A write always wins, and a read that meets it waits one cycle,
which leaves the two out of phase for the rest of the packet. The reorder
banks are outside the three-cycle slot grid. Each slot keeps a count of
words written, and the reader never passes it.

An ST 2110-20 packet of three beats or more takes a slot at E, if one is
free. With no slot free its payload is dropped, counted in ``NO_SLOT`` and
reported as PAYLOAD_DISCARDED with reason 0 once its descriptor names the
flow. A slot is freed without unpacking when the descriptor hits no flow,
when the flow's ``check_enable`` is 0 or its format is 6 or 7, when the
packet is late, and when the packet is oversize, malformed or has a MAC
error (reported as PAYLOAD_DISCARDED with reasons 1, 2 and 3). Only flows
whose pictures are checked (``check_enable`` 1 and format 0 to 5) are held,
counted in ``LATE_DISCARDED`` or reported as PAYLOAD_DISCARDED. A late
packet's slot is freed when it is classified, even before its last beat. A late
packet that turns out bad is counted as malformed, oversize or MAC error and
is not reported. A slot is handed to the unpacker only when its descriptor
has classified it, its last
beat has been written and the packet is good. Results of a packet that turns
out bad are therefore never seen: no event, alarm or state change comes from
its payload.

Release rule
~~~~~~~~~~~~

Release is in arrival order across flows and in sequence order within a
flow. The class of each packet comes from its descriptor (Sequence check).
A hold table of two entries keeps, for each held flow, the next expected
number and a count of arrivals.

======================  ===========  ==============================================================
Flow                    Class        Action
======================  ===========  ==============================================================
not held                next         Released in arrival order
not held                restart      Released in arrival order
not held                ahead        If a hold entry is free and more than three slots are free, the
                                     flow is held with the expected number ``highest + 1`` and the
                                     packet waits. Otherwise the packet is released at once.
not held                late         Not unpacked, counted in ``LATE_DISCARDED``
held                    (any)        Matched against the held gap first, as below
held, number expected                The gap fills. The packet is released, then the flow's waiting
                                     packets with consecutive numbers in sequence order. If packets
                                     still wait, the hold goes on at the smallest missing number with
                                     its count cleared, otherwise the entry frees.
held, number waiting                 A duplicate of a waiting packet: not unpacked, counted in
                                     ``LATE_DISCARDED``
held, class restart,                 The hold ends: the waiting packets are released in sequence
or number at least                   order, the numbers skipped are counted, then this packet is
expected + ``D``                     released
held, number above                   The packet waits
held, number below                   Not unpacked, counted in ``LATE_DISCARDED``
======================  ===========  ==============================================================

The rows of a held flow are taken in this order. Because a packet at least
``D`` above the expected number ends the hold, every waiting number lies
within ``D`` of it, so a packet that fills the gap is always in the late
window of the sequence check, and moves ``highest`` only when it carries a
new SSRC, which restarts the sequence at its number. A bad packet goes through classification and the hold like a good
one: it waits in its slot when held and is freed, not unpacked, when it
reaches the head of the release queue. A descriptor whose payload was
dropped can fill a gap or end a hold, but never starts a hold and never
waits. The descriptor that starts a hold and one that fills it do not count
as arrivals, and a fill that leaves packets waiting clears the count.

A hold also ends after eight further arrivals (every descriptor, one that
hits no flow included) without the gap filling, after 2^16 core cycles
(about 62 us) without the gap
filling, or when a slot is taken and only three slots remain free (every
hold ends then). The waiting packets are then released in sequence order,
the numbers skipped (between the expected number and the highest waiting
one, not received) are counted in ``HOLD_LOST``, and HOLD_LOSS is queued
with the first number skipped and their count. When several holds end
together, each releases its own packets in sequence order, and the order
between flows is free. The release queue is first in, first out, and its
head waits for its last beat before it is handed over. A bad packet of a held
flow counts as its number having arrived. The reorder model (Models) checks
this rule for ownership, order and deadlock.

Unpacker
--------

The unpacker takes released packets in release order and starts at most
one per frame. It reads at most one word a cycle and fills ``PIXEL_LANES``
lanes with pixels, in transmission order, from the packet's SRD segments.
The payload bytes of segment ``j`` follow those of segment ``j - 1``. Each
pixel has up to three components, scaled to 12 bits (an 8-bit value is
shifted left by 4, a 10-bit value by 2).

======  ==========  ==============  =================================================
format  Group size  Pixels/group    Samples in order (MSB first)
======  ==========  ==============  =================================================
0       4 bytes     2               Cb, Y0, Cr, Y1 (8 bit)
1       5 bytes     2               Cb, Y0, Cr, Y1 (10 bit)
2       6 bytes     2               Cb, Y0, Cr, Y1 (12 bit)
3       3 bytes     1               R, G, B (8 bit)
4       15 bytes    4               R, G, B for each pixel (10 bit)
5       9 bytes     2               R, G, B for each pixel (12 bit)
======  ==========  ==============  =================================================

For 4:2:2, component 0 is Y, component 1 is Cb and component 2 is Cr. Pixel
0 of a group carries Y0 and Cb and pixel 1 carries Y1 and Cr, so each
chroma sample is counted once. For 4:4:4, components 0, 1 and 2 are R, G
and B. A segment whose length is not a whole number of groups ends at its
last whole group, and the bytes of the part group enter the CRC only.

A word of 8-bit 4:2:2 holds 16 pixels and one of 10-bit 4:2:2 holds 12.8,
so 16 lanes keep up with a full beat. The unpacker issues at most one step
a cycle, and a step takes at most one new word. A step fills the lanes with
pixels of one segment, at most g = floor(``PIXEL_LANES`` / p) whole groups
of p pixels. A step ends at the end of its word or of its segment, or
earlier where the lanes are full, and the groups of a word that
do not fit the lanes are issued in the next step together with the groups
of the segment's next word. With an odd lane count a step that ends early
also takes the first pixel of the next group in its last lane, and the next
step starts at that group's second pixel. Lane 0 then takes the step's last
pixel, which is a second pixel, so every pixel keeps its own chroma sample.
Where a word holds more pixels than there are lanes (8-bit 4:2:2 below 16
lanes, 10-bit 4:2:2 at 12 lanes), the lanes set the rate: a segment of m
pixels in whole groups takes ceil(m / ``PIXEL_LANES``) cycles if it starts
at a word boundary, and at most one cycle more if it starts inside a word.
Otherwise the words set the rate, and a segment takes one cycle for each
word that holds bytes of it. At 13 lanes a segment of 10-bit 4:2:2 can take
one cycle more, because its last word and the bytes carried into it can
hold 14 pixels. A segment with no bytes takes one cycle. A full-size
packet of one segment (46 words) therefore takes 62 cycles in 8-bit 4:2:2 and 49 in
10-bit 4:2:2 at 12 lanes, and 57 and 46 at 13 lanes. Over a long segment
the lanes take these pixels a cycle:

======  ==============  ========  ========  ========  ========  ========
Format  Pixels a word   12 lanes  13 lanes  14 lanes  15 lanes  16 lanes
======  ==============  ========  ========  ========  ========  ========
0       16              12        13        14        15        16
1       12.8            12        12.8      12.8      12.8      12.8
======  ==============  ========  ========  ========  ========  ========

Formats 2 to 5 hold at most 10.7 pixels a word and are issued at one word
a cycle at every lane count.

After the last step of a packet with the RTP marker bit set, the unpacker
idles three cycles before it starts the next packet. Where the lanes set the
rate, a frame end costs these three cycles. Where the words set it, a frame
end costs four cycles, because that shift brings the reads into step with
the writes on the reorder banks, so one read then meets a write and waits a
cycle. A full-size packet of 46 words arrives in 48 beats and leaves two
cycles spare. Back-to-back full-size packets in a format whose words fit the
lanes are therefore unpacked as fast as they arrive while at most every
second packet ends a frame. Above that rate each further frame end puts the
unpacker two cycles behind, and released packets wait in their slots. From
empty, the eight slots absorb about 140 full-size packets in a row that each
end a frame. After that about one payload in 25 finds no slot free and is
dropped and counted in ``NO_SLOT``.

Picture checks
--------------

Lines
~~~~~

Each segment belongs to the line and field that its SRD header names. A line
stays open across packets. It is closed when a segment of another line or
field starts, at the end of a packet's segment that is followed by another
segment in the same packet, and at the end of a packet with the RTP marker
bit set. A segment opens its line even when it holds no whole group. For the
open line the checks keep:

- the CRC-32 (IEEE 802.3: reflected, polynomial 0x04C11DB7, initial value
  0xFFFFFFFF, final inversion) over the line's payload bytes in
  transmission order,
- the sum of each component, modulo 2^20,
- the smallest and the largest value of each component.

When a line closes:

- It is a range fault if any component's smallest value is below
  ``RANGE_LIMITS[11:0]`` or any largest value above ``RANGE_LIMITS[27:16]``.
  The first range fault of a frame queues RANGE_FAULT with the line, field
  and the components out of range.
- It is black if the largest Y is at most ``BLACK_LEVEL`` (4:2:2), or if
  every component's largest value is (4:4:4).
- The frame signature becomes ``rotl1(signature) ^ crc ^ fold``, where
  ``fold = sum0 ^ (sum1 << 6) ^ (sum2 << 12)`` within 32 bits, and
  ``crc`` is the line's final CRC-32.
- ``LINES_CHECKED`` counts it.

Frames
~~~~~~

A frame closes at the end of a packet with the RTP marker bit set, after
its last line. A frame starts with ``frame_black`` set and ``frame_open``
and ``range_reported`` clear. FRAME_SUMMARY is queued with the signature and the number of
lines closed in the frame, which the picture state keeps in seven bits,
saturating at 127. If every line of the frame was black and at
least one was closed, BLACK_FRAME is queued. If a previous frame exists and
its signature equals this one, FREEZE_FRAME is queued. ``previous`` then
takes the signature, ``previous_valid`` is set, and the signature and the
frame flags start again. ``FRAMES_CHECKED`` counts it. Where several events
are due at a frame's end they are queued in consecutive cycles in the order
FRAME_SUMMARY, BLACK_FRAME, FREEZE_FRAME, after any RANGE_FAULT of the
frame's last line.

Picture state
~~~~~~~~~~~~~

The picture state (words A and B, two 256x128) is read in slot A when a
packet starts, accumulated over the packet, and written back through a
write-back queue of two entries in slot B. A packet that starts while an
earlier packet of its flow is still accumulating or queued takes the newest
of those results, from the accumulate stage or the queue, in place of the
SRAM word, so back-to-back packets of one flow chain without a read. Every
other packet takes the SRAM word, which includes a word that the host wrote
after the flow's last write-back. The loop is as long as the packet.

Events and alarms
-----------------

The event queue holds eight words and presents its head on ``evt_tdata``.
The buffer model, the reorder buffer and the picture checks each hand their
events to the queue, which takes up to one event from each source in a
cycle while at least three of its words are free. An event that arrives
while fewer than three words are free, or while a report of earlier drops
waits, is dropped and counted in ``EVENTS_DROPPED``.

The report is one EVENTS_DROPPED event with the number dropped since the
previous one. It is due from the first drop after the previous report, and
it is queued in the first cycle in which at most two words are stored (the
word on ``evt_tdata`` included), that is, with six free. No event is queued
between the first drop and the report, and the report counts every event
dropped before it. Events that arrive in the cycle in which it is queued
are taken behind it. A drop leaves at least five words stored, so the host
always has a word to take while a report waits, and at least three events
come between two reports. Events are therefore dropped only where the
sources raise more than the host takes, and the loss beyond that excess is
one event for each report. ``ptp_alarm`` strobes as the Interface document
gives, when an event is written into the queue.

Register port
-------------

The front end captures a request on ``reg_clk`` and holds address and data
stable while a toggle, synchronized into ``core_clk``, passes it to the
core. The core performs it, global registers at once and SRAM words in
slot C, and returns data with a second toggle synchronized back. A read of
the flow table reads both words of a row into the snapshot. A commit to the
flow table or the picture state writes the row in the next slot C.

Throughput and latency
----------------------

=============================================  ============================
Quantity                                       Value
=============================================  ============================
Beats accepted                                 one per cycle, always
Descriptors                                    one every three cycles, any mix of flows
Flow-state read to write-back (loop)           five cycles, six allowed
End of header to model state written back      at most ten cycles
Reorder slots                                  eight of 64 words
Flows held at once                             two
Event queue                                    eight words
=============================================  ============================

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle of 3:2, upright (taller than wide), at 54%
utilization, counted as standard cells with taps, plus macros, over the
core, on the scan netlist at floorplan. It is upright because every macro
column holds two 84 um macros and the west edge carries the 290 MAC pins.
The macros take 12,640 um2 (eight of 16.72 x 84 um and two of 16.72 x 42
um). The core was sized from the scan netlist of the frozen design, 170.64
x 254.88 um, and is held there, so a netlist that grows after the freeze
raises the utilization instead of the die area.

Macros
~~~~~~

All macro pins are on one long edge, on M4, so every macro stands upright
and faces the logic that it serves. Macros sit flush with the core edges or
in columns that leave channels of at least 15 um, so no row is too short
for taps.

=========================  ====================================================  =============  ======================
Column (west to east)      Macros, south to north                                Orientation    Pins face
=========================  ====================================================  =============  ======================
1, on the west edge        reorder bank 0 high, bank 0 low                       MY             east, payload corridor
2                          reorder bank 1 high, bank 1 low                       R0             west, payload corridor
3                          picture state A, picture state B, flow table way 1    R0, R0, MY     west, west, east
4, on the east edge        sequence state, timing model state, flow table way 0  R0             west, state corridor
=========================  ====================================================  =============  ======================

The payload corridor between columns 1 and 2 holds the realigner output,
the bank logic, the unpacker and the lanes. The north-west block above
columns 1 and 2 holds the ingress registers, the time capture, the parser
and the realigner. The descriptor path runs east along the north band to
the lookup between the two flow table macros, and the buffer model sits
below it in the state corridor. The check region between columns 2 and 3
holds the picture accumulators. The lane results, already reduced (about
170 bits with the CRC), cross column 2 on M6, the only horizontal signal
layer above the macros' M1 to M4 blockage. The event queue sits in the
north-east corner.

Pins
~~~~

=========================================  ===============================  =====================
Ports                                      Edge                             Budget inside
=========================================  ===============================  =====================
``rx_tdata``, ``rx_tkeep``, ``rx_tuser``   west, above column 1             535 ps
``rx_tvalid``, ``rx_tlast``                west, north end                  535 ps
``rx_tready``                              west                             488 ps
``ptp_time``, ``ptp_alarm``                north, west end                  299 ps
``evt_*``                                  east, above column 4             440 ps
``csr_*``                                  south                            1.97 ns
clocks, resets, ``scan_*``                 south, between columns           none (asynchronous or ``shift`` only)
=========================================  ===============================  =====================

Port delays count from the mean clock arrival at the port registers. The
constraints give ``scan_in`` and ``scan_out`` the tester's delays in the
functional mode too, so the first and last flop of each scan chain count
among the port registers there. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The budget
inside the block is the period less the port delay and 30 ps of
uncertainty: 941 - 376 - 30 = 535 ps for the MAC inputs, 941 - 423 - 30 =
488 ps for ``rx_tready``, 941 - 471 - 30 = 440 ps for the event stream,
941 - 612 - 30 = 299 ps for the time unit and 4000 - 2000 - 30 = 1970 ps
for the register port. The time capture register sits at the north-west
corner and loads ``ptp_time`` through at most an enable mux, and
``rx_tvalid`` and ``rx_tlast`` are pinned at the north end of the west edge
so that its enable reaches the corner in the same cycle. The alarm launch
flops sit at the same corner.

Power grid
~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry only power. The grid has M1
rails, straps on M5 and M6 over the whole core and over every macro, and a
mesh on M7, M8 and M9. Supply enters from a bump array at 50 um pitch over
the whole block, VDD and VSS alternating in a checkerboard, starting 25 um
inside the die's south-west corner. Each bump feeds the M9 straps inside a
20 um square centred on it. The IR limit is 3% per rail at 1.25 times the
power-virus power, which is 2.4% at the power itself, because static drop
is linear in current. SRAMs count 9 mW per 256x128 and 5 mW per 256x64, 82
mW in all, which is an estimate since the models carry no power.

Clock tree
~~~~~~~~~~

The ``core_clk`` pin is at the middle of the south edge. The tree is built
on M5 wire estimates, with a BUFx24 root and BUFx12 branches and leaves. The
clock gates sit on a tree of their own, which the tree builder balances
against the ungated flops with delay buffers. The SRAM clock pins are taken
off the net while the tree is built. Each SRAM then gets its own BUFx12 at
its clock pin, just outside the macro's halo, fed from the net two buffer
levels above the register leaf nearest to the pin, so that the SRAM is
clocked one buffer stage ahead of the flops around it. Port registers
should lie within 30
ps of the mean arrival at every corner.
``reg_clk`` has its own small tree in the south band.

Test
----

Full scan has 16 chains of at most 1,000 flops, stitched by placement after
global placement, with the ``reg_clk`` flops on chains of their own. The
two stages of each reset synchronizer and each synchronizer's first stage
are not scanned, and no chain ends on a synchronizer. The registered reset
copy that follows each reset synchronizer is an ordinary scan flop: in
shift mode the scan input bypasses its effect, and in capture mode it
follows the reset pin. ASAP7 scan flops have only an
inverted output, so chains invert. The flow's constraints leave ``scan_en``
and ``scan_mode`` free, so that shift paths get hold repair, and bound their
setup paths by the shift period. The sign-off modes hold them by case
analysis.
