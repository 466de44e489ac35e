Interface
=========

This document gives what you see at the ports of ``pta_slice``, its
registers and its event words. The behaviour behind them is in the
specification. Every bus is little-endian in bit numbering, and byte ``k``
of a 256-bit beat is ``rx_tdata[8*k+7:8*k]``, so byte 0 is the first byte
on the wire.

Ports
-----

=================  ====  =========  ==========  ===============================================
Port               Dir   Width      Clock       Function
=================  ====  =========  ==========  ===============================================
``core_clk``       in    1                      Core clock, 1.0625 GHz (941 ps)
``core_rst_n``     in    1                      Core reset, asynchronous, active low
``reg_clk``        in    1                      Register port clock, 250 MHz
``reg_rst_n``      in    1                      Register port reset, asynchronous, active low
``rx_tdata``       in    256        core_clk    MAC receive beat
``rx_tkeep``       in    32         core_clk    Byte enables, contiguous from byte 0, read on the last beat only
``rx_tlast``       in    1          core_clk    Last beat of a packet
``rx_tuser``       in    1          core_clk    MAC error, read on the last beat only
``rx_tvalid``      in    1          core_clk    Beat valid
``rx_tready``      out   1          core_clk    High whenever the core is out of reset
``ptp_time``       in    80         core_clk    PTP time, ``[79:32]`` seconds, ``[31:0]`` nanoseconds
``ptp_alarm``      out   16         core_clk    One-cycle strobe per alarm class
``evt_tdata``      out   64         core_clk    Event word
``evt_tvalid``     out   1          core_clk    Event valid
``evt_tready``     in    1          core_clk    Host queue ready
``csr_req``        in    1          reg_clk     Register request (four-phase)
``csr_write``      in    1          reg_clk     1 for a write, 0 for a read
``csr_addr``       in    14         reg_clk     32-bit word address
``csr_wdata``      in    32         reg_clk     Write data
``csr_ack``        out   1          reg_clk     Register acknowledge (four-phase)
``csr_rdata``      out   32         reg_clk     Read data, valid while ``csr_ack`` is high after a read
``scan_en``        in    1                      Scan shift enable, also the clock gates' test enable
``scan_mode``      in    1                      Scan mode, hands both resets to their pins
``scan_in``        in    16                     Scan chain inputs
``scan_out``       out   16                     Scan chain outputs
=================  ====  =========  ==========  ===============================================

The receive stream is never back-pressured. A beat is accepted in every
cycle in which ``rx_tvalid`` and ``rx_tready`` are both high, and
``rx_tready`` is low only while the core is in reset. The event stream is
an AXI4-Stream master: a word is transferred in a cycle in which
``evt_tvalid`` and ``evt_tready`` are both high, and ``evt_tdata`` is held
while ``evt_tvalid`` is high and ``evt_tready`` is low.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The
slice raises ``csr_ack`` when the access is done, with ``csr_rdata`` valid
for a read. You then lower ``csr_req``, and the slice lowers ``csr_ack``.
The next request may be raised once ``csr_ack`` is low. Inputs must stay
stable from the rising edge of ``csr_req`` until ``csr_ack`` is seen high.
Every access crosses into ``core_clk`` and is performed there, so the
latency is tens of core cycles and depends on the slot grid.

Address map
~~~~~~~~~~~

================  ==================  ==========================================
Address           Region              Access
================  ==================  ==========================================
0x0000 - 0x03FF   Global registers    32-bit registers, below
0x0400 - 0x07FF   Flow table          way ``a[9]``, row ``a[8:1]``, word ``a[0]``
0x0800 - 0x0BFF   Timing model state  row ``a[9:2]``, word ``a[1:0]``
0x0C00 - 0x0FFF   Sequence state      row ``a[9:2]``, word ``a[1:0]``
0x1000 - 0x13FF   Picture state A     row ``a[9:2]``, word ``a[1:0]``
0x1400 - 0x17FF   Picture state B     row ``a[9:2]``, word ``a[1:0]``
0x1800 - 0x3FFF   Reserved            reads return 0, writes are ignored
================  ==================  ==========================================

Word 0 of a memory word holds bits ``[31:0]``, word 1 bits ``[63:32]`` and
so on. A memory word is never torn. A read of word 0 reads the whole word
from its SRAM into a snapshot register and returns its bits ``[31:0]``. A
read of any other word returns that word of the snapshot, whatever its row
or region, so you read words 1 to 3 after word 0. After a flow table read,
words 2 and 3 of the snapshot read 0. A write of any word but
the last goes into a staging register. A write of the last word (word 1 of
the flow table, word 3 of the state words) commits the staging register
with that last word to the addressed row. One snapshot and one staging
register serve every region, and both keep their contents through a core
reset.

Global registers
~~~~~~~~~~~~~~~~

=======  ====================  ======  ============  =====================================================
Address  Name                  Access  Reset         Contents
=======  ====================  ======  ============  =====================================================
0x000    ``ID``                RO      0x5054_4101   Block identifier and version
0x001    ``PARAMETERS``        RO      see text      ``[4:0]`` pixel lanes, ``[12:8]`` reorder slots, ``[23:16]`` event queue depth
0x002    ``FLOW_WRITE_MASK``   RW      0x0000_00FF   Field groups that a state word commit writes
0x003    ``BLACK_LEVEL``       RW      0x0000_0110   ``[11:0]`` black level, 12-bit scale
0x004    ``RANGE_LIMITS``      RW      0x0FEF_0010   ``[11:0]`` lowest legal value, ``[27:16]`` highest legal value, 12-bit scale
0x005    ``ALARM_CLASS_LOW``   RW      0x7654_3210   Alarm class of event types 0 to 7, four bits each
0x006    ``ALARM_CLASS_HIGH``  RW      0xFEDC_BA98   Alarm class of event types 8 to 15, four bits each
0x007    ``ALARM_ENABLE``      RW      0x0000_FFFF   ``[15:0]`` one enable per alarm class
0x010    ``PACKETS``           RO      0             Packets started, after the first ``rx_tlast`` that follows reset
0x011    ``RUNTS``             RO      0             Packets of one or two beats
0x012    ``MAC_ERRORS``        RO      0             Descriptor packets whose last beat has ``rx_tuser``, neither malformed nor oversize
0x013    ``NOT_RTP``           RO      0             Packets of three beats or more that are not IPv4, UDP and RTP version 2
0x014    ``UNKNOWN_FLOW``      RO      0             Descriptors that hit no flow table entry
0x015    ``MALFORMED``         RO      0             Descriptor packets that end inside their header, or whose segments pass the end
0x016    ``OVERSIZE``          RO      0             Descriptor packets of more than 64 payload words, and not malformed
0x017    ``NO_SLOT``           RO      0             Packets whose payload was dropped with no reorder slot free
0x018    ``LATE_DISCARDED``    RO      0             Packets not unpacked because they were late or duplicate
0x019    ``HOLD_LOST``         RO      0             Sequence numbers counted as lost when a hold ended
0x01A    ``EVENTS_DROPPED``    RO      0             Events dropped by a full queue
0x01B    ``DESCRIPTORS``       RO      0             Descriptors written back by the buffer model
0x01C    ``PACKETS_UNPACKED``  RO      0             Packets whose payload reached the picture checks
0x01D    ``LINES_CHECKED``     RO      0             Lines closed by the picture checks
0x01E    ``FRAMES_CHECKED``    RO      0             Frames closed by the picture checks
=======  ====================  ======  ============  =====================================================

``PARAMETERS`` reads ``{8'd0, 8'd8, 3'd0, 5'd8, 3'd0, PIXEL_LANES}``, which
is 0x0008_0810 for 16 lanes. Every counter is 32 bits wide, wraps, and is
cleared only by a core reset. A read never changes a counter. Writes to
read-only registers and reads of unlisted global addresses behave as
reserved addresses. Bits outside a register's fields read as 0 and ignore
writes.

``FLOW_WRITE_MASK`` selects field groups of the timing model and sequence
words, as the state word tables below give. A commit writes the fields of
the selected groups and leaves every other field at the value that the
hardware holds at the moment of the commit. The mask that governs a commit
is the one in force when you raise ``csr_req`` for it. A core reset returns
the register to its reset value, but a commit that the reset meets is
performed afterwards with the mask from before the reset. The reset value
selects every group, which is what you need to set a flow up. Commits to
the flow table and the picture state words always write the whole word.

Flow table entry
~~~~~~~~~~~~~~~~

=========  =====  =================  ===================================================
Bits       Width  Field              Meaning
=========  =====  =================  ===================================================
[31:0]     32     ``dst_ip``         IPv4 destination address
[47:32]    16     ``dst_port``       UDP destination port
[55:48]    8      ``flow``           Flow index, the row of the flow's state words
[58:56]    3      ``format``         Pixel format, below
[59]       1      ``sender_wide``    0 for a narrow sender, 1 for a wide sender
[60]       1      ``check_enable``   1 to reassemble and check the flow's pictures
[62:61]    2      reserved           Write 0
[63]       1      ``valid``          Entry valid
=========  =====  =================  ===================================================

Entry ``(dst_ip, dst_port)`` is placed in way 0 at row ``hash0`` or in way
1 at row ``hash1``. Take the six key bytes in network order,
``K0..K3 = dst_ip[31:24], [23:16], [15:8], [7:0]`` and ``K4, K5 =
dst_port[15:8], [7:0]``. ``hash0`` is ``K0 ^ K1 ^ K2 ^ K3 ^ K4 ^ K5``.
``hash1`` is the CRC-8 of ``K0`` to ``K5`` with polynomial 0x07, initial
value 0, no reflection and no final inversion. Two entries may name the
same flow index, and they then share its state.

Placement is left to you, and not every set of keys fits, because a key can
sit only in its two rows. Of random sets of multicast keys, about one in
four sets of 256 and a few in a hundred sets of 192 cannot all be placed.
To free a row for a new key, you can move the entry in it to its other row,
and so on along a chain of moves. Write the moved entry into its other row
before you clear the old one, so that no lookup misses it. A key whose two
rows are both taken by entries that cannot move cannot be added.

=======  ======================
format   Pixel format
=======  ======================
0        YCbCr 4:2:2, 8 bit
1        YCbCr 4:2:2, 10 bit
2        YCbCr 4:2:2, 12 bit
3        RGB 4:4:4, 8 bit
4        RGB 4:4:4, 10 bit
5        RGB 4:4:4, 12 bit
6, 7     Not checked
=======  ======================

Timing model word
~~~~~~~~~~~~~~~~~

==========  =====  =================  =====  ==========================================
Bits        Width  Field              Group  Meaning
==========  =====  =================  =====  ==========================================
[21:0]      22     ``trs_recip``      0      ``round(2^28 / TRS)``, TRS in ns
[59:22]     38     ``drain_ref``      1      Linear time of the last packet, ns
[75:60]     16     ``vrx_fill``       2      VRX fill, packets, 12.4 fixed point
[87:76]     12     ``vrx_peak``       3      Highest integer VRX fill
[99:88]     12     ``vrx_limit``      0      VRX limit, packets
[111:100]   12     ``cmax_fill``      2      CMax bucket, packets, 8.4 fixed point
[119:112]   8      ``cmax_peak``      3      Highest integer CMax bucket
[127:120]   8      ``cmax_limit``     0      CMax limit, packets
==========  =====  =================  =====  ==========================================

Sequence word
~~~~~~~~~~~~~

==========  =====  ====================  =====  ==========================================
Bits        Width  Field                 Group  Meaning
==========  =====  ====================  =====  ==========================================
[31:0]      32     ``ssrc``              4      SSRC of the flow
[63:32]     32     ``highest``           4      Highest extended sequence number received
[79:64]     16     ``rtp_time``          4      Low 16 bits of the last RTP timestamp
[95:80]     16     ``lost``              5      Lost count, flushed at 0x8000
[103:96]    8      ``late``              5      Late or duplicate count, flushed at 0x80
[107:104]   4      ``ssrc_mismatch``     5      SSRC mismatch count, flushed at 0x8
[113:108]   6      ``vrx_violations``    5      VRX violation count, flushed at 0x20
[119:114]   6      ``cmax_violations``   5      CMax violation count, flushed at 0x20
[120]       1      ``seen``              4      A packet of the flow has been received
[125:121]   5      ``reported``          6      Kinds reported in this frame: loss, late, SSRC, VRX, CMax (bit 121 first)
[127:126]   2      reserved              7      Write 0
==========  =====  ====================  =====  ==========================================

Picture state word A
~~~~~~~~~~~~~~~~~~~~

==========  =====  ===================  ==========================================
Bits        Width  Field                Meaning
==========  =====  ===================  ==========================================
[14:0]      15     ``line``             Line number of the open line
[15]        1      ``field``            Field bit of the open line
[16]        1      ``line_open``        A segment of the line has started and the line is not closed
[17]        1      ``frame_black``      Every line closed in this frame was black
[18]        1      ``range_reported``   A range fault was reported in this frame
[19]        1      ``frame_open``       A line was closed in this frame
[51:20]     32     ``crc``              Running CRC-32 register of the open line
[63:52]     12     ``min0``             Smallest component 0 of the open line
[75:64]     12     ``max0``             Largest component 0
[87:76]     12     ``min1``             Smallest component 1
[99:88]     12     ``max1``             Largest component 1
[111:100]   12     ``min2``             Smallest component 2
[123:112]   12     ``max2``             Largest component 2
[127:124]   4      ``lines_low``        Bits 3 to 0 of the lines closed in the open frame
==========  =====  ===================  ==========================================

Picture state word B
~~~~~~~~~~~~~~~~~~~~

==========  =====  ===================  ==========================================
Bits        Width  Field                Meaning
==========  =====  ===================  ==========================================
[19:0]      20     ``sum0``             Sum of component 0 over the open line
[39:20]     20     ``sum1``             Sum of component 1
[59:40]     20     ``sum2``             Sum of component 2
[91:60]     32     ``signature``        Running signature of the open frame
[123:92]    32     ``previous``         Signature of the last closed frame
[124]       1      ``previous_valid``   A frame has been closed
[127:125]   3      ``lines_high``       Bits 6 to 4 of the lines closed in the open frame
==========  =====  ===================  ==========================================

Event word
----------

=========  =====  ==========  ==========================================
Bits       Width  Field       Meaning
=========  =====  ==========  ==========================================
[63:60]    4      ``type``    Event type, below
[59:52]    8      ``flow``    Flow index (0 for type 15)
[51:48]    4      ``detail``  Counter or reason code, where the type has one
[47:0]     48     ``value``   Type-specific value
=========  =====  ==========  ==========================================

====  ===================  ================  ============================================================
Type  Name                 Source            ``detail`` and ``value``
====  ===================  ================  ============================================================
0     RESTART              buffer model      ``value[31:0]`` new sequence number, ``value[32]`` first packet of the flow
1     SEQUENCE_LOSS        buffer model      ``value[31:0]`` first missing number, ``value[47:32]`` numbers missing
2     SEQUENCE_LATE        buffer model      ``value[31:0]`` the late number
3     SSRC_MISMATCH        buffer model      ``value[31:0]`` the SSRC received
4     VRX_VIOLATION        buffer model      ``value[11:0]`` VRX fill, ``value[27:16]`` limit in force
5     CMAX_VIOLATION       buffer model      ``value[7:0]`` CMax fill, ``value[23:16]`` limit in force
6     COUNTER              buffer model      ``detail`` counter, ``value[15:0]`` count flushed
7     HOLD_LOSS            reorder           ``value[31:0]`` first number skipped, ``value[47:32]`` numbers skipped
8     RANGE_FAULT          picture checks    ``value[14:0]`` line, ``value[15]`` field, ``value[18:16]`` components below, ``value[21:19]`` components above
9     BLACK_FRAME          picture checks    ``value[31:0]`` frame signature
10    FREEZE_FRAME         picture checks    ``value[31:0]`` frame signature
11    FRAME_SUMMARY        picture checks    ``value[31:0]`` frame signature, ``value[47:32]`` lines closed in the frame (saturating at 127)
12    PAYLOAD_DISCARDED    reorder           ``detail`` reason (0 no slot, 1 oversize, 2 malformed, 3 MAC error), ``value[31:0]`` sequence number
13    reserved             never sent
14    reserved             never sent
15    EVENTS_DROPPED       event queue       ``value[31:0]`` events dropped since the last such event (saturating)
====  ===================  ================  ============================================================

The counters of a COUNTER event are 0 ``lost``, 1 ``late``, 2
``ssrc_mismatch``, 3 ``vrx_violations`` and 4 ``cmax_violations``. Bits
that a type does not use are 0.

``ptp_alarm[k]`` is high for exactly one cycle each time an event whose
type maps to alarm class ``k`` in ``ALARM_CLASS_LOW`` or ``ALARM_CLASS_HIGH``
is written into the event queue, if ``ALARM_ENABLE[k]`` is set. The strobe
comes three cycles after the cycle in which the event is written. Where
several events of one class are written close together, their strobes
follow one a cycle.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address
or resource.

==============================================  ===========================================================
Requests                                        Outcome
==============================================  ===========================================================
Register commit and descriptor, one flow        The descriptor that reads the state word before the commit's write uses the old
                                                word, and its write-back keeps the committed fields. A descriptor that reads
                                                after it uses the committed word. Either way, the committed fields hold the
                                                written values once the commit is acknowledged, and the other fields keep every
                                                descriptor's update.
Register read and descriptor, one flow          The read returns the newest value, including a write-back still in flight.
Flow table commit and lookup, one key           A lookup whose read comes after the commit's write sees the new entry, and one
                                                whose read comes before sees the old. Every lookup that starts after
                                                ``csr_ack`` rises sees the new entry.
Picture state commit and a packet of the flow   The packet's own write-back follows the commit and overwrites it. Write picture
                                                state only while the flow's ``check_enable`` is 0.
Picture state read and a packet of the flow     The read returns the SRAM word. A packet's result still waiting in the
                                                write-back queue is not included, so read picture state of a quiet flow.
Reorder write and read, one bank                The write is performed. The read waits one cycle.
Event queue full                                The event is dropped and counted in ``EVENTS_DROPPED``. Later events are dropped
                                                too until the report, one EVENTS_DROPPED event, is queued before any other
                                                (Specification, Events and alarms).
Events of several sources in one cycle          Each source keeps its own order. The order between sources is free.
Hold ending with bad packets waiting            HOLD_LOSS is queued after the PAYLOAD_DISCARDED events of the bad packets that
                                                waited in the hold. A bad packet whose restart or distance ends the hold is
                                                released last, and its event follows the HOLD_LOSS. If that packet's payload
                                                was dropped, its event (reason 0) comes at its classification, ahead of the
                                                hold's events.
Two counters of one descriptor flushing         Only one event leaves per descriptor, so the other counter keeps its value and
                                                flushes at a later packet of the flow.
Core reset during a register access             ``csr_ack`` is low while the core is in reset. A request that the reset meets
                                                waits unacknowledged until the core leaves reset, and is then performed. If the
                                                core had already performed it, it is performed a second time. A write or commit
                                                gives the same result, because the staging register, the snapshot and the
                                                commit's ``FLOW_WRITE_MASK`` are kept from before the reset. A read returns the
                                                value after the reset. The reset meets a request if it asserts after the last
                                                rising edge of ``reg_clk`` at which ``csr_req`` was low, and before the edge
                                                that launches ``csr_ack``, one ``reg_clk`` period before the edge at which you
                                                capture it. It does not meet the request if it asserts after that capture edge.
                                                Between the two edges ``csr_ack`` can fall inside the port's 2.0 ns output
                                                delay, so a reset there may count either way for the acknowledge of a write.
                                                For a read it counts as not meeting the request. A reset that asserts at one of
                                                these edges may count either way. A request that the reset does not meet is
                                                taken once the core is out of reset. If you keep ``csr_req`` high after an
                                                acknowledge that the reset did not meet, the access is not performed again, and
                                                ``csr_ack`` rises once the core is out of reset, with ``csr_rdata`` unchanged.
                                                Either way, the request that you raise after lowering ``csr_req`` is performed
                                                and acknowledged with its own result.
Register port reset during an access            ``csr_ack`` falls at once. A write may or may not be performed, and is never torn.
==============================================  ===========================================================
