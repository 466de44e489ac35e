Verification
============

The slice is verified by one self-checking testbench, ``pta_slice_tb``,
against a reference model written from the specification and the Interface
document. The model is a Python program that takes packets one at a time and
keeps the flow table, the state words, the reorder holds, the picture checks,
the counters and the register map. A generator runs the model over each test
and writes the stimulus and the expected results into ``tests/cases``. The
testbench drives the slice from those files and checks every event word,
every register read and every alarm strobe. It ends with ``BENCH PASS`` or
``BENCH FAIL``.

Files
-----

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``model/pta_model.py``             Reference model of the slice at the packet level
``model/make_cases.py``            Generator of every run's case files
``model/test_model.py``            Checks of the model against hand-worked cases (pytest)   
``tb/pta_slice_tb.sv``             Testbench top ``pta_slice_tb``
``tb/lanes.mk``                    Builds and runs of the testbench at 13 to 16 pixel lanes
``tb/latency.mk``                  Build and runs of the testbench with the latency probes
``tests/cases/RUN.core``           Beats, idle cycles, resets and flags on the core clock
``tests/cases/RUN.reg``            Register accesses and their expected read data
``tests/cases/RUN.events``         Expected event words and how each source is compared
=================================  ==========================================================

The case files are generated, and each begins with a line that names
``model/make_cases.py``. The generator also reads
``tests/cases/model_counterexamples.txt``, the cases found by the protocol
models, when that file is present, and it stops with an error if the model
gives a result other than the one that a case expects. After you change the
model or a run, write the files again and check the model from the project
root::

    python3 model/make_cases.py            # every run
    python3 model/make_cases.py formats    # one run
    python3 -m pytest -q model/test_model.py

How the testbench works
-----------------------

The testbench reads two command tracks and runs them side by side. The core
track presents beats at one per cycle, with idle cycles, pauses inside
packets and the PTP time of each start of packet, and it sets the event
stream's ready pattern. The register track performs four-phase accesses on
``reg_clk`` at 4.0 ns and compares the read data. Its host samples
``csr_ack`` just before each rising edge. A second host, which some phases
of ``resets`` use, takes ``csr_ack`` and ``csr_rdata`` at the falling edge,
2.0 ns before the rising edge, as the port's output delay allows. The
tracks hand over to each other through numbered flags. A register read
therefore sees the slice after the traffic before it has drained, and a
race between the two is written out on purpose. The core clock takes its
period from ``+period_ns``.

Inputs are driven 80 ps after a clock edge and outputs are sampled 50 ps
before the next, so a reset asserted within a cycle is seen at the edge that
follows it. While ``rx_tvalid`` is low, the data, keep, last and user inputs
carry random values. On every beat but the last, ``rx_tkeep`` and
``rx_tuser`` are random too, because the slice reads them only on the last
beat. The PTP time is the packet's stamp in the cycle in which its first
beat is presented and moves on by one nanosecond in every other cycle, so a
stamp taken a cycle early or late shows in the drain reference read back.

SRAM contents start unknown. Every run therefore first writes all 512 flow
table rows, valid only for the flows that it uses, and the four state words
of each of those flows. The slice discards the first packet after a core
reset, so each run sends a one-beat packet first and again after every core
reset. Every variable of the testbench has an initial value, so runs from a
random or all-ones start behave the same.

Checks
~~~~~~

======================  =============================================================================
Check                   Rule
======================  =============================================================================
Event words             Each source (buffer model, reorder buffer, picture checks, event queue) is
                        compared in its own order. The order between sources is free. Where holds of
                        several flows end together, their events may come in any order among
                        themselves.
Register reads          Equal to the model under a mask of the bits that have a defined read value
Memory words            Read from word 0 up and equal to one of the candidates that the model lists
Alarms                  Strobes of each ``ptp_alarm`` bit equal the events of its class received
                        while the class was enabled, compared at quiet points and at the end
Ports in reset          ``rx_tready``, ``evt_tvalid`` and ``ptp_alarm`` low while ``core_rst_n`` is
                        low, ``csr_ack`` low while ``reg_rst_n`` is low, and ``csr_ack`` never rising
                        while ``core_rst_n`` is low
Reset release           ``rx_tready`` high within five cycles after ``core_rst_n`` rises
Event stream            ``evt_tdata`` held while ``evt_tvalid`` is high and ``evt_tready`` is low
Watchdog                Every run ends within its time limit, and every access within 10 us
======================  =============================================================================

Reserved bits of the state words and of the flow table entry are not
compared, because the Interface gives only what to write into them. The line
fields of picture state word A and the sums of word B are compared only
while ``line_open`` is set, because they describe no line once it has
closed.

Where the outcome depends on timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench accepts more than one outcome only where the specification
leaves the timing to the design.

- A core reset ends an epoch of events. What a source had not yet sent when
  the reset came is lost with the queue, so within an epoch that a reset
  ends, each source's events must be a prefix of the expected ones.
- A core reset can also drop descriptors still in the pipeline, up to ten
  cycles of them. The state words of the flows that sent before the reset
  may hold any prefix of their updates, and only other flows send after it.
  The runs then write those flows' words again.
- A register commit racing descriptors of its flow may fall before or after
  each of them. The word read back must equal the result of one such order,
  with every descriptor taking effect at its read and the commit at its
  write.
- The unpacker starts at most one packet per frame, and the specification
  gives no rate at which it must keep up with short packets. In the runs
  that send picture-checked packets at one descriptor every three cycles,
  and in the part of ``stream`` above the frame-end rate, each packet is a
  frame of one line, its picture events are optional, and a
  PAYLOAD_DISCARDED event with reason 0 is accepted. The testbench counts
  those events and checks ``NO_SLOT``, ``PACKETS_UNPACKED`` and
  ``FRAMES_CHECKED`` against that count.
- With ``evt_tready`` driven at random, which events are dropped depends on
  timing. Each source's events must then come in order, and the number that
  did not come must equal the sum of the EVENTS_DROPPED values and the
  ``EVENTS_DROPPED`` counter.
- When several holds end together, each flow's packets come in sequence
  order but the order between flows is free. The events that those holds
  raise (HOLD_LOSS and the picture events of the packets released) are
  written as a group, and the testbench takes them in any order.

The generator follows the core clock through the idle cycles and beats that
it writes, and it bounds the time that the register track can take at 500 ns
an access. A hold's 2^16-cycle time-out is started when the hold's
descriptor is classified, which can be up to 32 cycles after its packet
ends. The generator refuses a case in which a time-out falls within 32
cycles of a packet's arrival or of the end of an idle stretch, or in which
it can fall while the register track runs, so that every time-out in a case
has one outcome.

Runs
----

Sign-off runs the testbench with ``signoff run signoff/pta_slice.toml --only
design,bench``. Each run is one ``+test=`` argument. The times are for one
run of each, one after the other, from a plain Verilator build of the
testbench on the project machine with other jobs sharing it, 16.2 s in all.
Keep the whole set under 30 s, because the mutant check repeats it for every
mutant. Only the ``counterexamples`` run idles long enough to reach the hold
time-out.

===================  ==========================================================================  ========================  =======
Run                  Stimulus and checks                                                         Covers                    Time
===================  ==========================================================================  ========================  =======
``power_virus``      256 flows of 8-bit 4:2:2 with picture checks and 2,400 three-beat packets   Power activity,           2.5 s
                     of random payload back to back, one descriptor every three cycles. Events,  throughput
                     counters and 16 flows' state words are checked, and the figures below are
                     printed. With ``evt_tready`` high no event may be dropped, so no
                     EVENTS_DROPPED event may come and ``EVENTS_DROPPED`` must read 0.
``registers``        Reset values, read-only and reserved addresses, every read and write        Picture state written     0.7 s
                     register, memory words of every region, the shared snapshot and staging     between two packets
                     register, each ``FLOW_WRITE_MASK`` group, flow table commits against
                     lookups (both ways hit, way 1 only, two keys on one flow index), and
                     picture state written by the host and used by the next packet. Picture
                     state written between two packets of one flow with no other packet
                     between, once with no line open and 100 lines closed and once with a line
                     open, which the flow's next packet must take in place of its own result.
``sequence``         First packet, next, loss, late and duplicate packets, the restart distance  Jumps of 2^31 and 2^30,   0.6 s
                     at 1,024 and 1,025, jumps of 2^31 and 2^30, SSRC changes, once-per-frame    counter flushes, SSRC
                     reports, the event priority, and the flush of every counter, including a    and first packet taking
                     flush that waits for a higher report and a counter that saturates. SSRC     the number, SSRC restart
                     changes 5,000 above, 40 below and 2^31 away from ``highest``, each          below ``highest``
                     followed by the next number, and a first packet whose stored SSRC differs
                     from the sender's. Ten marked packets of a flow, then a new SSRC 6 below
                     ``highest`` and later one 1,000 below it. Each new source's ten packets
                     must be next and unpacked, and nothing may be counted late.
``timing_model``     Narrow and wide senders against the floors and stored limits, peaks,        DR-3, drain reference     1.5 s
                     violations and their counter flushes, the nanosecond rollover, the 256 s    ahead, time stepped
                     wrap, a packet 10,000 ns before its drain reference, PTP time stepped back  back, every carry of the
                     by 100 ns, and a gap long enough to saturate the drain. Then 138 runs of    time difference
                     time differences, each after a written reference, reciprocal and fills,
                     with the fills read back: borrows that stop at each block edge of the
                     subtraction, the saturation and reference-ahead limits, differences across
                     the 256 s wrap, short and long random differences, any two times, and
                     packets that come before their references.
``formats``          Every pixel format and format 6, lines across packets, several lines in     DR-5, DR-11, cost of a    0.9 s
                     one packet, field changes, part groups, black, freeze and range frames,     packet at every lane
                     changed black level and range limits, picture chaining A, B, A and A, A     count, MAC error on a
                     with one-word and long packets, and a 45-beat packet of three segments      45-beat packet, lane
                     whose last beat has ``rx_tuser``. Lines in formats 0, 3 and 4 whose last    reduction, CRC alignment
                     lane step puts the smallest and the largest value of each component at
                     every pair of lanes in a group of four, up to the twelfth lane, each line
                     a frame that reports its range, and lines continued by packets shorter and
                     longer than the padding of the line's CRC block, sent apart and sent back
                     to back so that each packet chains, with paddings up to 31 bytes. Frames
                     of 4 and of 12 full-size packets of 8-bit and of 10-bit 4:2:2 that time
                     the cost of a packet (Rate of the checks below).
``parser``           Headers cut at every byte from 57 to the end of one, two and three SRD      DR-1, DR-12, DR-15,       0.6 s
                     headers with and without a tag, runts, packets that are not RTP, segments   counting once
                     past the end, MAC errors, payloads of 64, 65 and 280 words, and 72
                     three-beat packets back to back whose headers end in beat 1 or beat 2.
                     Late packets that are malformed, oversize or have a MAC error, counted
                     once, and late, malformed and MAC-error packets of a flow whose pictures
                     are not checked and of an unknown flow. Four-beat packets of every header
                     length whose segments end at the payload's end or one byte past it.
``reorder``          Loss ended by eight arrivals, delay by one and by several positions,        DR-4, the order of the    0.6 s
                     duplicates, a hold ended by the pool, a second gap behind the first, two    rows of a held flow, a
                     flows held and a third released at once, a hold ended by a restart, a       fill with a new SSRC,
                     malformed packet filling a gap, and holds at the highest descriptor rate.   arrivals of no flow
                     A duplicate of a waiting packet, a fill that leaves packets waiting and
                     clears the arrival count, packets 1,023 and 1,024 above the gap, a
                     MAC-error and a malformed packet that start a hold and wait in it, a new
                     SSRC on the expected number and above it, flows with ``check_enable`` 0
                     and with format 6 sending late, ahead and malformed packets, and two holds
                     ended together by a take that leaves three slots free. Fills followed at
                     once by the new gap's number and by a number 1,023 above it, which arrive
                     while the fill releases the packets behind the old gap. The expected
                     number with a new SSRC while two packets wait, which restarts the sequence
                     at that number, so that the next number starts a hold that ends with
                     HOLD_LOSS for the two numbers that the new source skipped, and a hold
                     ended by eight arrivals of which five are descriptors that hit no flow.
``stream``           Pauses of ``rx_tvalid`` of 1 to 20 cycles inside 48-beat packets, long      DR-9, DR-10, payloads     1.7 s
                     packets back to back so that reads and writes meet on one bank, and a       dropped, rate of the
                     64-word packet followed by short packets until no slot is free. Among the   checks
                     payloads dropped are a late, a malformed and an ahead packet, counted only
                     in ``NO_SLOT``, and one of a flow whose pictures are not checked, which is
                     not reported. 400 packets of 46 words of 8-bit 4:4:4 back to back, two to
                     a frame, none of them dropped, and long packets freed when they are
                     classified, each followed at once by a long packet that can take the same
                     slot. Full-size packets at and above the frame-end rate (Frame ends
                     below). Seven full-size packets of one line back to back in 8-bit and in
                     10-bit 4:2:2, timed from the first packet's last beat to FRAME_SUMMARY
                     (Rate of the checks below), and 200 full-size packets of 8-bit 4:2:2 at
                     the rate of a full 200GbE port, every second ending a frame, in an epoch
                     of their own. None of the 200 may be dropped, and their picture events
                     must come in order.
``commit_race``      Commits of the reciprocal and limits at 54 offsets against eight            DR-2, host                2.0 s
                     back-to-back descriptors of the flow, and host read-modify-write of the     read-modify-write of a
                     counters alone and of the limits alone on a live flow.                      live flow
``events``           Alarm classes and enables, the event queue full with ``evt_tready`` low     Event queue under         0.5 s
                     (six events kept and one EVENTS_DROPPED event behind them with the count    overload
                     of the rest), and random back-pressure. An overload in an epoch of its
                     own: 300 three-beat packets back to back of a flow whose pictures are not
                     checked, each with a new SSRC and a new frame, so that each raises
                     SSRC_MISMATCH, with ``evt_tready`` high one cycle in four. The events
                     received and the EVENTS_DROPPED values must add up to the 300 raised, and
                     at most 83 and one for each report may be dropped: the 75 in excess of
                     the 225 words taken while they are raised, the queue's eight words, and
                     the host word that each report takes. At most one report comes in three
                     events.
``resets``           Each reset alone in mid-traffic, both at their minimum length together and  DR-13, DR-17, resets      3.0 s
                     overlapping, a reset at each nanosecond of a register access, a register    during write-backs,
                     port reset during a commit, the snapshot and staging register kept through  register access across
                     a core reset, resets with a transfer on each port in the same cycle, and a  a core reset
                     core reset at every cycle of nine back-to-back descriptors. A core reset
                     of 20 to 30 ns starting 1 to 70 core cycles after ``csr_req`` rises, in
                     writes of ``BLACK_LEVEL`` and of picture state words and reads of ``ID``
                     and ``PACKETS``. A write acknowledged after the reset began must hold its
                     value. A read must return the value after the reset if its ``csr_ack``
                     first rose after the reset began, and the value before it otherwise.
                     A timing model commit under ``FLOW_WRITE_MASK`` 0x04 that a core reset
                     meets at 16 offsets must write only the fills. Reads whose ``csr_req``
                     stays high through a core reset that starts after ``csr_ack`` was seen
                     must keep the value read before the reset. A second host, which takes
                     ``csr_ack`` 2.0 ns before each rising edge, reads ``ID`` with a 20 ns core
                     reset 0.2 to 1.6 ns before the edge at which it has the acknowledge, keeps
                     ``csr_req`` high one to three more cycles, and then reads ``PARAMETERS``
                     or writes ``BLACK_LEVEL``, which must give its own result. It also holds a  a core reset in the
                     read of ``PACKETS`` through such a reset, and ``csr_rdata`` must keep its   host's capture window
                     value.
``counterexamples``  The cases found by the protocol models, replayed on fresh flows: a fill     Protocol model            1.5 s
                     far below ``highest``, a duplicate of a waiting packet, a hold on a quiet   counterexamples, hold
                     port that must time out, and a late packet that is also malformed. The      time-out
                     quiet port idles 2^16 + 64 cycles, and ``HOLD_LOST`` is read 20,000 cycles
                     before the time-out to show that the hold has not yet ended. The pipeline
                     case runs as a commit race.
===================  ==========================================================================  ========================  =======

The slice is built with twelve pixel lanes, the value that brings its cell
count nearest to the plan. Builds at other lane counts are not sign-off
runs, because a sign-off testbench may not override a parameter. ``make
lanes`` builds the testbench with ``-GPIXEL_LANES`` at 13, 14, 15 and 16
in ``build/lanes13`` to ``build/lanes16``, four side by side with Verilator
on two threads each, and runs ``formats`` and ``stream`` in each. These
runs hold every pixel format, read ``PARAMETERS`` (finding DR-11), and time
the rate of the checks and the cost of a packet. ``make lanes13`` to
``lanes16`` build and run one count alone. CI runs ``make lanes``. On the
project machine, shared with a layout run, it took 36 s. The sign-off runs
cover twelve lanes.

Figures of the power-virus run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==================================================================
Figure                         Meaning
=============================  ==================================================================
``descriptor_cycles``          Cycles from the first to the last beat of the workload, over the
                               difference of ``DESCRIPTORS`` read before and after it
``beat_cycles``                The same cycles over the beats accepted at the port
``cycles``                     The cycles of the workload
``workload_start_ns``          Time of the workload's first beat, for the power window
``workload_end_ns``            Time at which the workload's last beat was accepted
=============================  ==================================================================

Frame ends
~~~~~~~~~~

The Unpacker section of the specification gives the frame-end rate that the
slice sustains: with full-size packets back to back (46 words in 48 beats),
at most every second packet ends a frame. The ``stream`` run holds one flow
of 8-bit 4:4:4, whose words fit twelve lanes, at that rate and above it:

- 400 packets two to a frame, and later 200 packets in which four frame
  ends and four packets inside a frame take turns. No payload may be
  dropped, so a PAYLOAD_DISCARDED event fails the run, and the flow's
  picture words must equal the model's.
- At the end, 250 packets that each end a frame, inside a drop window. The
  testbench prints the number of payloads dropped and fails unless it is at
  least one, and ``NO_SLOT`` must read the drops that the model expects
  from the earlier phases plus the PAYLOAD_DISCARDED events received.

On the RTL the run prints ``run stream: 4 payloads dropped for want of a
reorder slot``, 4 of the 250 packets. Both checks were seen to fail on
copies of ``pta_unpacker`` built outside the repository. With the wait after
a frame end two cycles longer, payloads were dropped in the packets two to a
frame and the run failed on the unexpected PAYLOAD_DISCARDED events. With no
wait after a frame end, nothing was dropped above the rate and the run
failed with ``0 payloads dropped for want of a reorder slot, at least 1
expected``.

Trials of the same traffic, outside the runs, gave the figures behind the
specification's paragraph:

=======================================================  =======  =======
Frame ends among full-size packets back to back          Packets  Dropped
=======================================================  =======  =======
Every second packet                                      2,000    0
Four in a row, then four packets inside a frame          1,000    0
Two of every three packets                               600      3
Every packet                                             200      2
Every packet                                             600      18
140 in a row from empty, then 100 inside a frame         240      0
145 in a row from empty, then 100 inside a frame         245      1
=======================================================  =======  =======

At one frame end in two packets the unpacker was busy in all but two of the
96,000 cycles in which 2,000 packets arrived. It took a word in 92,000 of
them, idled after a frame end in 3,000, and waited in about 1,000 for a
read that had met a write on its bank. With the wait after a frame end one
cycle longer, the reads stayed out of step with the writes and the total was
the same.

Rate of the checks
~~~~~~~~~~~~~~~~~~

With twelve lanes the checks must take twelve pixels a cycle wherever a word
holds twelve or more, as words of 8-bit and 10-bit 4:2:2 do. The ``stream``
run sends seven full-size packets of one line back to back, 5,152 pixels of
8-bit 4:2:2 and then 4,116 of 10-bit 4:2:2, and counts the cycles from the
first packet's last beat to its FRAME_SUMMARY. It fails when they exceed the
pixels over the lanes, or the arrival of the last packet where that is
longer, plus an allowance of 38 cycles (``RATE_ALLOWANCE_CYCLES`` in the
generator). The allowance holds the 24 cycles of pipeline and frame end that
the sixteen-lane build takes where the arrival sets the pace, and two cycles
a packet. The bounds are 468 and 381 cycles at twelve lanes and 372 at
sixteen.

The ``formats`` run also times the cost of a full-size packet in steady
state, for one flow of 8-bit and one of 10-bit 4:2:2. It sends a frame of 4
and then a frame of 12 packets back to back, each packet one 1,472-byte
segment of its own line (46 words in 48 beats), and times each frame from
its first packet's last beat to its FRAME_SUMMARY. The difference of the two
holds eight packets, and neither the pipeline nor the frame end. It fails
when the difference exceeds eight times the limit below and an allowance of
4 cycles (``COST_ALLOWANCE_CYCLES`` in the generator). The limit is the
largest of three costs, which the testbench takes from ``PIXEL_LANES`` and
the format:

- the lanes, ceil(pixels / ``PIXEL_LANES``), with one cycle more where the
  lanes hold no whole number of groups (an odd lane count in 4:2:2), for the
  segment's last step,
- the words, 46 cycles,
- the port, 48 cycles.

======  ===============  ========  ========  ========  ========  ========
Format  Pixels a packet  12 lanes  13 lanes  14 lanes  15 lanes  16 lanes
======  ===============  ========  ========  ========  ========  ========
0       736              62        58        53        51        48
1       588              49        48        48        48        48
======  ===============  ========  ========  ========  ========  ========

A full 200GbE port delivers a full-size packet every 67 core cycles, since
the packet takes 1,558 bytes of line time with its FCS, preamble and gap
(62.3 ns). At twelve pixels a cycle a packet of 8-bit 4:2:2 takes 61.3
cycles, so with every second packet ending a frame about seven cycles a pair
are spare and the reorder slots must not fill.

Latency checks
--------------

The specification bounds two latencies of the descriptor path. The
flow-state loop, from the read of both state words in slot A (R) to their
write-back, takes at most six cycles counting both, and the next descriptor
of the flow, reading at R+3, must take the forwarded result. The model state
must be written back at most ten cycles after E, the cycle in which the
parser issues the descriptor. Sign-off's bench sees only the ports, so
``make latency`` builds the testbench again with ``PTA_LATENCY_PROBES``
defined, which binds two probes into the RTL, and runs every sign-off run
(the ``plusargs`` of ``design.json``) with them. Without the define the
testbench is the one that sign-off builds, and it prints that the latencies
were not measured.

==============================  ========================  ==============================================
Probe                           Bound into                Records
==============================  ========================  ==============================================
``pta_latency_header_probe``    ``pta_parser``            E of every descriptor issued
``pta_latency_loop_probe``      ``pta_buffer_model``      For each descriptor, its lookup result, the
                                                          read R, the values taken at R+1 and R+2, and
                                                          the write-back with the data written
==============================  ========================  ==============================================

A run fails on any of these, each reported as a failed assertion:

- A descriptor not written back within six cycles of its read (``latency
  loop``) or by E+10 (``latency header``), or with no lookup result by E+10.
- A read of a flow whose previous descriptor has not yet written back that
  is not forwarded, or a forwarded read without such a descriptor.
- A forwarded read that takes values other than those that the previous
  descriptor writes back: the reciprocal, limits, drain reference, fills and
  peaks, SSRC, ``highest`` and RTP time at R+1, and the counters and
  ``reported`` bits at R+2. Groups that a register commit merged into either
  word are left out, because the ``commit_race`` run judges them.
- A read or write-back that does not access both state words at the flow's
  row, or a write-back with no descriptor in flight.
- A descriptor left unaccounted at the end of the run. Every descriptor
  issued must have written back, hit no flow, or been cleared by a core
  reset, and at least one must have written back.

``make latency-bad`` shows the latency and forwarding checks failing. The
accounting checks (a descriptor left in flight, none written back, counts
that do not add up, probes not bound) have not been seen to fail on a bad
input.

Each run prints its figures. These are from ``make latency`` on the RTL as
committed:

===================  ===========  =======  ========  =====  ============  ======================  =========
Run                  Descriptors  Hit no   Cleared   Worst  Worst E to    Written back at E+8,    Forwarded
                                  flow     by reset  loop   write-back    E+9 and E+10            reads
===================  ===========  =======  ========  =====  ============  ======================  =========
``power_virus``      2,400        0        0         5      10            0, 0, 2,400             0
``registers``        21           1        0         5      10            8, 5, 7                 0
``sequence``         190          0        0         5      10            63, 64, 63              0
``timing_model``     724          0        0         5      10            215, 425, 84            0
``formats``          585          0        0         5      10            198, 205, 182           61
``parser``           194          5        0         5      10            108, 32, 49             0
``reorder``          241          5        0         5      10            0, 63, 173              39
``stream``           1,122        0        0         5      10            100, 288, 734           14
``commit_race``      1,034        0        0         5      10            600, 169, 265           896
``events``           429          0        0         5      10            112, 300, 17            313
``resets``           189          0        74        5      10            31, 54, 30              17
``counterexamples``  86           0        0         5      10            39, 25, 22              18
===================  ===========  =======  ========  =====  ============  ======================  =========

Every descriptor that hit a flow wrote back in the fifth cycle of its loop,
at E+8, E+9 or E+10 as the slot A of its lookup read fell, and every
forwarded read took the values of the descriptor before it.

``make latency-bad`` shows that each check fails. It builds three copies of
the design, each with one RTL file changed by a ``sed`` script in
``tb/latency.mk``, and runs ``commit_race`` on each, which has back-to-back
descriptors of one flow and descriptors in every slot of the frame. It
fails unless each copy's run fails with the errors listed below, and unless
the ``lookup`` and ``forwarding`` copies raise no other latency error.

==============  ==================================  ===================================  ================================
Copy            Change                              Figures of the run                   Errors
==============  ==================================  ===================================  ================================
``loop``        The write-back one frame later      Worst loop 8, worst E+13, all        ``loop`` and ``header``
                                                    1,034 descriptors over both limits
``lookup``      The lookup's pending register       Worst loop 5, worst E+11, 600 of     ``header`` only
                loaded a cycle after the            1,034 over
                descriptor
``forwarding``  No forwarding                       Worst loop 5, worst E+10, 0 of 896   ``forwarding`` only: reads not
                                                    close reads forwarded                forwarded, and timing word,
                                                                                         sequence fields and counters
                                                                                         that differ
==============  ==================================  ===================================  ================================

``make ci`` runs both targets with the function checks. On the project
machine ``make latency`` took 27 s and ``make latency-bad`` 34 s to 50 s, each with
Verilator on four threads. The build folder is ``build/latency``, or
``LATENCY_DIR``.

Coverage
--------

Sign-off's coverage check counts the lines of the RTL and the arms of its
branches (both arms of every ``if`` and ``?:`` and every case item) that the
twelve runs reach, and it requires 90% of each. Run it with ``make
coverage``, which fails unless the check passes. CI runs it with the other
function checks.

Verilator 5.046 builds the coverage simulation of a constant function wrongly
where the function forms a part-select index: the line counter lands inside
the index expression, and the index is used before it is set. The payload
shift of ``pta_realigner`` met this while its byte offsets came from a
function, and every run that carries payload then failed in the coverage
build alone. The offsets are now a constant table (``SHIFT_BYTES``), which
gives the same logic, and the check passes on the RTL.

==========  =====  =================  =================
Measure     Bar    Before the runs    With the runs
                   were extended      as they are now
==========  =====  =================  =================
Lines       90%    99.47% (2234 of    99.78% (2240 of
                   2246)              2245)
Branches    90%    97.32% (870 of     99.33% (887 of
                   894)               893)
==========  =====  =================  =================

These phases were added to reach what the runs had missed:

- ``formats``: the chaining sequences start in each cycle of the slot frame
  and include B, A, C, A; segments of zero length open a line; a frame of
  132 lines passes the line count's limit of 127.
- ``parser``: two packets of 530 beats pass the payload count's limit of
  16,383 bytes, and packets one and two idle cycles apart put a descriptor
  in the cycle of the previous packet's end.
- ``timing_model``: a flow's violation counters are written at their limit
  of 63 and then violated.
- ``commit_race``: the drain reference, fills, peaks, reserved bits and the
  sequence group are committed among back-to-back descriptors of the flow.

One point is excluded in ``signoff/pta_slice.toml``, with its reason: the
default arm of the format case in ``pta_pixel_lane``. The lanes see only the
format of a packet that the unpacker has issued, and the reorder buffer
releases only packets of checked flows with formats 0 to 5.

The runs do not reach these points:

=================================  ==================================================================
Place                              What it needs
=================================  ==================================================================
``pta_event_queue.sv``, 259        More than 2^32 events dropped before one EVENTS_DROPPED report
``pta_picture_state.sv``, 227      A packet that loads its state from the newer write-back queue
                                   entry, which no chaining sequence has hit at any frame phase
``pta_reorder_release.sv``, 540    A take that leaves three slots free while a hold releases the
and 552                            packets behind a filled gap
``pta_reorder_release.sv``, 563    A fill with no packet waiting behind the gap
``pta_reset_sync.sv``, 27          ``scan_mode`` high, which hands the resets to the pins in test mode
=================================  ==================================================================

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The mutant check keeps a mutant as a survivor when no run catches it and its
own proof does not finish within about a minute, so the survivors of two runs
can differ. On the present sources, with the check's default draw, it
catches 29 of 30 and 20 of 20 (``signoff run signoff/pta_slice.toml -j 3
--only design,bench,mutants``, 411 s on three cores). It sets two control
mutants aside by its own rule, without proof: one in ``pta_parser`` and the
reset value of ``since_previous_q`` in ``pta_unpacker``. The one survivor is
the reorder write record load, which is proved equivalent. Without the two
phases added for the line CRC and the register front end below, the same
draw caught 28 of 30 and 19 of 20. Each mutant is settled as follows, by its
number in ``mutants.csv``:

======  ==========================================  ================  =====================================
Number  Mutant                                      Check's verdict   Settled by
======  ==========================================  ================  =====================================
7       ``pta_reorder`` write record load           Survivor          ``make mutant-proofs``, proved
                                                                      equivalent in 22 s
11      ``pta_line_crc`` alignment by 16 bytes      Caught by         New phase of ``formats``
                                                    ``formats``
106     ``pta_register_front`` acknowledge seen     Caught by         New phase of ``resets``
                                                    ``resets``
101     ``pta_unpacker`` reset value                Set aside         ``make mutant-proofs``, proved
                                                                      equivalent in 26 s
======  ==========================================  ================  =====================================

**Line CRC alignment.** Mutant 11 holds bit 31 of ``data_value`` in
``pta_line_crc`` at 0 when the last alignment stage advances a chunk by 16
bytes (``middle_power_q`` is 1). The stage takes that step only when a
packet continues its line inside a CRC block whose padding is 16 bytes or
more, and the packet's first word holds more bytes than the padding. The
padding is carried into a packet only when the packet chains to the
previous packet of its flow, which needs it to start within four cycles of
that packet's last step. The line's CRC enters the frame signature, so the
mutant can be seen in FRAME_SUMMARY. No run reached the step: a probe bound
to ``pta_line_crc`` in a scratch build counted the alignment selects of all
twelve runs and found no advance by 16 bytes. The lines continued by pieces
in ``formats`` are sent 40 cycles apart, so they do not chain, and the
chaining sequences carry paddings of 2 and 8 bytes.

``formats`` now also sends three lines of ten pieces each for a 10-bit
4:2:2 flow and an 8-bit 4:4:4 flow, back to back so that every piece
chains. Two pieces longer than the padding are followed by two that fit it
(a piece is longer where no group fits), so the second longer piece meets a
padding of 17 bytes or more. The probe counted 21 advances by 16 bytes in
that run, 28 retreats with a padding of 16 bytes or more and 3 with less.
The design passes. The testbench built with sign-off's mutated netlist at
mutant 11 (``+signoff_mutant=11``), and again with a patched copy of
``pta_line_crc.sv``, fails ``formats`` with 4 errors, the first at the
first frame of the phase (``event from source 2 is b33000019f98cb1b,
expected b33000012702905e``).

**Acknowledge seen by the host.** Mutant 106 inverts ``ack_q`` in the update
of ``ack_seen_q`` in ``pta_register_front``, so ``ack_seen_q`` is 0 after
every cycle in which ``ack_q`` was 1. A core reset that finds ``csr_req``
and ``ack_q`` high then withdraws the acknowledge and raises the request
again, also after the host has seen ``csr_ack``, and the core performs the
access a second time. The Interface (Requests that meet) counts such a reset
as not meeting the request, so the design keeps the acknowledge, and
``csr_ack`` comes back after the reset with the same read data. The
difference shows only while the host keeps ``csr_req`` high after it has
seen ``csr_ack``. The testbench's host samples ``csr_ack`` just before a
rising edge of ``reg_clk`` and lowers ``csr_req`` just after that edge, so
no run caught the mutant.

``resets`` now also reads ``BLACK_LEVEL`` four times, each after writing
0x0A00 to 0x0A03 into it, with ``csr_req`` kept high after ``csr_ack`` is
seen. A 20 ns core reset starts 0.6, 2.3, 3.9 and 9.1 ns after the sample at
which the host saw the acknowledge. The testbench waits for ``csr_ack``
again, requires the written value, lowers ``csr_req``, and a new read must
return the reset value 0x110. The design passes. The testbench built with
the mutated netlist at mutant 106, and again with a patched copy of
``pta_register_front.sv``, fails ``resets`` at all four delays (``register
0003 reads 00000110 after a core reset 600 ps after its acknowledge,
expected 00000a00 as before it``).

**Register core load condition.** An earlier draw kept a mutant that inverts
the load condition of the request registers in ``pta_register_core``
(``write_q``, ``address_q``, ``data_q``), and ``resets`` ends with the phase
written for it: a commit of timing row 201 raised during a 25 ns core reset,
a register port reset 0 to 7.9 ns after the core reset ends, and a read of
snapshot word 1 raised during the port reset, which must return the word
read just before. The present draw takes another mutant of these registers
(the value loaded into ``write_q`` stuck at 1), which ``events`` catches.
The phase no longer catches the inverted condition: a copy of the RTL with
it passes all twelve runs, and so does the phase swept from 0 to 50 ns in
steps of 0.25 ns in a scratch copy of the testbench. A request starts in the
front end only while ``core_sync_rst_n`` is high, and a trace of the design
shows the front end taking the read's fields 10.8 to 15.8 ns after the core
leaves reset, over the 80 steps. Whether another sequence shows the inverted
condition at the ports has not been settled.

**Unpacker reset value.** In ``pta_unpacker``, the reset value of
``since_previous_q`` changed from 5 to 4 (bit 0 inverted) is equivalent to
the design. The check sets it aside in the present draw, and ``make
mutant-proofs`` proves it. The counter is read when a packet retires, to
set ``since_older_q``, which is used only while ``older_valid_q`` is set,
and at a packet's first step, where it decides chaining only while
``previous_valid_q`` is set. Both valid bits are clear until the first
retire after a reset, which sets ``since_previous_q`` to 1, so no reset
value of ``since_previous_q`` reaches an output. The 4 also becomes 5 one
cycle after the reset, before any packet can start.

``formal/unpacker_since_previous.patch`` makes the mutated copy (renamed
``pta_unpacker_mutant``) in ``build/formal``.
``formal/unpacker_equivalence.sv`` instantiates it beside ``pta_unpacker``,
both with ``PIXEL_LANES`` = 12 as in the slice, feeds them the same inputs
and asserts that every output is equal in every cycle. Yosys builds the
miter (``read_slang``, ``clk2fflogic``) and ABC's ``dprove`` decides it.
The proof rests on these assumptions:

- Every flop of both copies starts at zero, as in sign-off's own proofs.
- ``rst_n`` is low at the first clock edge and free after it, so a reset in
  any later cycle is covered. The clock, ``scan_en`` and every other input
  are free.
- The clock gate cell is the latch model in
  ``formal/clock_gate_model.sv``.

It ends with ``proved equivalent in 26 s``. ``make mutant-proofs-bad`` runs
the same comparison on a copy in which ``first_issued_q`` resets to 1
(``formal/unpacker_first_issued.patch``), which the outputs show, and
passes only if it ends in a counterexample. It finds one at frame 6 in
41 s, and ``make mutant-proofs FORMAL_UNPACKER_PATCH=unpacker_first_issued.patch``
fails on it.

**Reorder write record load.** The check's mutant in ``pta_reorder`` ties
the compare ``index == int'(writing_count)`` of write record 1 (line 107) to
one. Record 1 then loads the new packet's slot at every descriptor that comes
without a packet end, where the design loads it only while one packet is
being written. This mutant is equivalent to the design. In the order that
the front end keeps, the extra load comes only while no packet is being
written, and record 1 holds no packet then. The next descriptor without a
packet end loads it again, and a packet end before that moves it into record
0 while ``writing_count`` returns to 0, where record 0 is not read until the
next descriptor loads it. A stale record could reach an output only after a
descriptor without a packet end while two packets are being written, or
after a packet end while none is, and the front end produces neither. A
packet ends four cycles after its last beat leaves the ingress, and a
descriptor comes one cycle after beat 1 leaves it. With three-beat packets
back to back, as in ``power_virus``, the next descriptor comes three cycles
after the last beat, so two packets are written together for one cycle. The
descriptor after that comes six cycles after the last beat at the earliest,
two cycles after the end. In every run the extra load happens at the first
packet after each idle stretch, so no run can catch the mutant, and neither
the host nor the event stream can see it.

``make mutant-proofs`` proves it in two parts, which share the counter of
packets in flight in ``formal/reorder_in_flight.sv``:

=======================  ===================================================================
Part                     What is proved
=======================  ===================================================================
``front_end_order``      ``formal/front_end_order.sv`` builds ``pta_ingress``,
                         ``pta_parser`` and ``pta_realigner`` with free stream inputs and
                         asserts in every cycle that a packet ends only while a packet is in
                         flight, and that no descriptor without a packet end comes while two
                         are.
``reorder_record_load``  ``formal/reorder_record_load.patch`` makes the mutated copy
                         (renamed ``pta_reorder_mutant``). ``formal/reorder_equivalence.sv``
                         places it beside ``pta_reorder`` and feeds both the same inputs.
                         Descriptor and packet end requests that would break the order of
                         the first part are dropped, so the copies see every sequence that
                         keeps it, and the other inputs are free. It asserts that every
                         output and every bank pin is equal in every cycle.
=======================  ===================================================================

The assertion of the second part also holds the write records. Both copies'
``writing_count`` must equal the packets in flight, and a record that holds a
packet must be equal in both. Compared at the outputs alone, ABC's
``dprove`` left the proof undecided after 478 s. The proofs rest on these
assumptions:

- Every flop starts at zero, as in sign-off's own proofs.
- In the first part, the logic reset is the asynchronous reset a cycle later,
  as the reset synchronizer makes it, and the asynchronous reset is free. In
  the second part the reset is low at the first clock edge and free after
  it.
- ``scan_en`` is held low, as sign-off's configuration holds it for the
  functional comparison.
- The clock gates are the latch model in ``formal/clock_gate_model.sv``.
  Yosys (``formalff -declockgate``) turns each into an enable of the flops
  that it clocks, and the build fails if a latch is left, which would mean a
  flop still on a gated clock. A copy of the model with its latch open while
  the clock is high was seen to fail that check.
- The four banks are the model in ``formal/sram_model.sv``, which holds no
  contents. Its read data is free in every cycle and the same for both
  copies, and its pins are compared instead.

``make mutant-proofs-bad`` runs each part on an observable bad input and
passes only if each ends in a counterexample. ``make mutant-proofs
FORMAL_REORDER_PATCH=reorder_record_lost.patch`` fails with ``FAIL,
counterexample after 9 s``.

=========================  ===============================================  ==========================
Bad input                  Change                                           Result
=========================  ===============================================  ==========================
``realigner_mark_kept``    The realigner's descriptor mark is never         Counterexample at frame
                           cleared, so a packet without a descriptor that   13, in 1 s
                           follows one with a descriptor also ends
``reorder_record_lost``    The compare of write record 1 stuck at 0, so     Counterexample at frame 3,
                           the second packet in flight never gets its       in 10 s
                           slot
=========================  ===============================================  ==========================

These checks ran once on the same models and are not kept as targets.
``dprove`` showed that every packet end comes four cycles after a last beat
leaves the ingress and every descriptor one cycle after a beat 1, and it
found two packets in flight at frame 10 of the first part. On the
``reorder_record_lost`` copy, the outputs and bank pins alone differ at frame
4 (``bmc3``).

These are the figures of one run of each target on the present sources, on
the project machine shared with other jobs. CI runs both. An undecided
proof, a patch that no longer applies or a missing tool fails the target.

==========================  ===================  ================================================
Target                      Time                 Lines of the run
==========================  ===================  ================================================
``make mutant-proofs``      48 s                 ``unpacker_since_previous: proved equivalent in
                                                 26 s``, ``front_end_order: proved that the order
                                                 holds in 0 s``, ``reorder_record_load: proved
                                                 equivalent in 22 s``
``make mutant-proofs-bad``  52 s                 Counterexamples at frames 6, 13 and 3, in 41 s,
                                                 1 s and 10 s
==========================  ===================  ================================================

Netlist checks
--------------

Three checks of the project's own, in ``checks/``, cover what sign-off does
not measure on the netlist. ``make checks`` runs them on the globally placed
database and the synthesized netlist, ``make checks-final`` on the routed
design, and ``make checks-bad`` shows each one failing on a damaged input.

==================  ====================================================  ===============================
Check               What passes                                           Bad input that must fail it
==================  ====================================================  ===============================
Scan shift          Every chain traced from its ``scan_in`` to its        A cut chain, a bypassed flop,
                    ``scan_out`` is at most 1,000 flops long, every       two chains joined, a flop whose
                    scan flop is on one, and a pattern shifted through    scan enable is tied low
                    all 16 at 100 MHz in Icarus comes out after the
                    traced length with the traced inversions
Four-state reset    From an unknown start, with both resets held for      A netlist in which the event
                    20 ns, ``rx_tready``, ``evt_tvalid``,                 queue's word count loses its
                    ``ptp_alarm`` and ``csr_ack`` are never unknown       reset
                    from reset onwards
SLVT share          At most 32% of the standard cells are SLVT            RVT cells swapped to SLVT
                                                                          until the share is 32.1%
==================  ====================================================  ===============================

The simulations have no delays, so the scan check shows the chains'
connections and not their timing, which sign-off's shift mode judges.
Capture mode is not simulated. The reset check runs one case, both resets
released together with idle inputs, and leaves out ``scan_out``,
``evt_tdata`` and ``csr_rdata``, which carry data.

Readings of the rules
---------------------

Where the specification leaves a choice, the model takes these readings:

- A PAYLOAD_DISCARDED event with reason 0 is queued once the descriptor
  names the flow, so it comes ahead of any HOLD_LOSS that the same
  descriptor causes. No run drops a payload while a hold is active.
- A hold's time-out runs from the classification of the descriptor that
  starts the hold, and starts again at a fill that leaves packets waiting,
  when the arrival count is cleared.
- Every descriptor, one that hits no flow included, is an arrival for the
  holds. No run mixes descriptors that hit no flow with a hold.
- FRAME_SUMMARY counts every line closed since the last frame closed,
  including lines of earlier packets. A host write of picture state starts
  the count again.

Open questions
--------------

These points are not settled by the specification. Each item says what the
model and the testbench do meanwhile.

- In the pipeline counterexample, a descriptor that reads one cycle after
  the commit's read must compute with the old configuration. The fault, a
  computation with the new one, gives the same word at the ports as the
  legal order in which the commit comes first, which is what happens when
  the crossing delivers the commit one frame earlier. The replay therefore
  checks only that the word read back is one legal order, and the rule
  itself rests on the flow-state pipeline model.

What the runs leave out
-----------------------

Some rules cannot be reached at the ports with a single outcome. The first
two below are covered by the model's own tests in ``model/test_model.py``,
and the last two are not checked.

- A payload dropped for want of a slot while a hold is active. A hold keeps
  more than three slots free, so a drop meets a hold only when the hold
  starts in the few cycles between the drop and the dropped packet's
  classification. The model lets such a descriptor fill or end a hold, and
  never lets it start a hold or wait.
- The time-out started again by a fill that leaves packets waiting. A
  second quiet millisecond would add about 18 s to the runs.
- The event queue taking one event from each of three sources in the
  cycle in which exactly three words are free. It depends on cycle timing
  that the runs do not fix. The ``power_virus`` run shows only that no event
  is dropped at full load.
- An arrival compared before a hold's advance steps and judged after them.
  The release rule compares the head again after every advance step, and
  the ``reorder`` run queues one arrival behind a fill while the fill
  releases the packets behind its gap. A comparison that outlives the
  steps needs two arrivals waiting behind the fill. That takes at least
  four packets at the full descriptor rate, or a fill that releases four
  packets, and either leaves three or fewer slots free, which ends every
  hold before the fill is judged.
