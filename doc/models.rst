Protocol models
===============

Two protocols in the slice decide ownership and order on their own: the reorder
pool, which holds payload until its descriptor allows it to be unpacked, and
the flow-state read-modify-write pipeline, which shares each flow's words
between descriptors and host writes. Both are checked with Murphi models before
their RTL is written. The reorder model works at the level of messages (slot
takes, last beats, classified descriptors, releases), and the pipeline model
steps cycle by cycle through the three-cycle slot grid.

Each fault that a model found is removed by a rule change behind a constant.
The specification has adopted these changes and the constants are set to them,
so the models as committed check the rules that the specification states.
Setting a constant to false gives the rule as first written, which is how each
finding is reproduced.

Running the models
------------------

The models need the Debian package ``rumur`` and a C compiler::

   apt-get update
   apt-get install rumur

You run them from the top of the repository with the fragment
``model/model.mk``::

   make -f model/model.mk model

A top-level Makefile that includes the fragment gives the same target as
``make model``.

The target generates each verifier in ``build/model/``, compiles it with
``cc -O2 -mcx16 -pthread``, runs it with four threads and writes its log next to
it. A run passes only if the verifier exits cleanly, prints ``No error found``
and hits every cover point. A missing ``rumur``, a sed edit that matches nothing
or a verifier that stops early is a failure. The same target then rebuilds each
finding with its constant set back to the rule as first written, and expects
the verifier to fail with the finding's message. The counterexample, shortest
because those runs use one thread, is kept in ``build/model/NAME.trace``. A
summary is written to ``build/model/summary.txt``. The targets
``model-check`` and ``model-findings`` run the two halves alone.

The table gives one run of the target on the project machine, with other
jobs sharing it.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (s)
     - Result
   * - ``reorder_pool``
     - 4 slots, margin 1, one hold entry
     - 959,868
     - 31
     - pass
   * - ``reorder_pool_two_holds``
     - 4 slots, margin 1, two hold entries
     - 986,802
     - 37
     - pass
   * - ``reorder_pool_design_margin``
     - 6 slots, margin 3, one hold entry
     - 2,297,964
     - 187
     - pass
   * - ``flow_state_pipeline``
     - two flows, one update register
     - 106,300
     - under 1
     - pass

Every configuration stays under five minutes, and the whole target took 4 min
47 s. Each of the five finding runs reproduced its counterexample within a few
seconds.

Reorder pool model
------------------

``model/murphi/reorder_pool.m`` follows packets through the pool. A packet
takes a free slot at E, or has its payload dropped when no slot is free. Only
one packet is written at a time, because the stream is serial, and its last
beat says whether it is good or bad (malformed, oversize or MAC error).
Descriptors are classified in arrival order, at most three behind the slot
takes, as in the descriptor path. Classification picks any flow and
sequence number, so the model tries every order, loss, duplicate and restart
that the sizes allow. The hold table, the release queue and the unpacker then
act on the release rule of the specification. The free-slot margin is checked
at every slot take and the arrival count at every classification. Traffic can
stop at any point and resume once the pool has drained.

The sizes are cut down as follows.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Model
   * - Slots
     - 8
     - 4 (6 in ``reorder_pool_design_margin``)
   * - Free-slot margin for starting and ending a hold
     - 3
     - 1 (3 in ``reorder_pool_design_margin``)
   * - Hold entries
     - 2
     - 1 (2 in ``reorder_pool_two_holds``)
   * - Flows
     - 256
     - 2
   * - Restart distance D
     - 1,024
     - 3
   * - Arrivals without progress that end a hold
     - 8
     - 2
   * - Descriptors pending behind the slot takes
     - 3
     - 3
   * - Sequence numbers
     - 32-bit extended
     - 0 to 4

The restart distance is 3 rather than 2 because a packet D or more above the
gap ends the hold. At 2, only the number just after the gap could wait, and a
hold would never keep more than one packet.

The model checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A slot is taken only when free and freed only when taken. Every open
       slot has exactly one pending descriptor, every released slot is queued
       exactly once, and the unpacker holds exactly the slot that it unpacks.
   * - Data
     - The unpacker only reads a slot in the unpacking state, and no slot is
       handed over before its last beat.
   * - Order
     - Each flow is released in strictly increasing sequence order, except that
       a restart starts the order again. The release queue is first in, first
       out and the unpacker takes one packet at a time, so the unpacking order
       is the release order.
   * - Holds
     - Every waiting packet belongs to a held flow and lies above the expected
       number, and one flow has at most one hold.
   * - Sequence state
     - A packet that fills a held gap is classified late by the sequence
       check, so a fill never sets ``highest`` back.
   * - Deadlock
     - Once traffic stops, every rule left consumes work, so a state with no
       rule enabled is an error unless the pool has drained.
   * - Counters
     - Each slot is freed exactly once, on one path (unpacked, late or bad),
       and no packet is counted both as late and as dropped or bad.
   * - Margin
     - While a hold is active, more slots are free than the margin. A hold
       therefore never leaves the pool without a free slot, and no payload is
       dropped while a hold is active. This holds at margin 1 and at the
       design's margin of three, which ``reorder_pool_design_margin`` keeps.

Cover points confirm that the model reaches a gap filled with packets still
waiting, a duplicate discarded, a bad packet waiting in a hold and freed at
the head of the release queue, a late packet discarded before its last beat,
and a hold ended by a restart, by a packet D or more above the gap, by the
arrival limit, by the margin and by the time-out. One more cover point
confirms the case that the margin rule allows, a gap fill discarded as late
because its own slot take ended the hold.

Decisions in the reorder rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first rules left the following open. The specification now states each
choice below, and the model implements it.

* On a held flow the rows are taken in this order: the expected number fills
  the gap whatever its class, a number that is already waiting is a
  duplicate and late, a restart class or a number D or more above the
  expected one ends the hold, a higher number waits, and a lower number is
  late. Taken in the order of the first rules, the restart case could never
  be reached.
* The arrival count is applied when a descriptor is classified, after that
  descriptor's own hold action. The descriptor that starts a hold and one
  that fills it do not count as arrivals, and a fill that leaves packets
  waiting clears the count.
* The free-slot margin is applied at the slot take. When a take leaves only
  the margin's slots free (three in the design), every hold ends. The model
  first applied the margin at classification, after the descriptor's own hold
  action, and the specification did not take that. With the margin at the
  take, a packet that would fill a gap can itself take the slot that reaches
  the margin. Its hold then ends before it is classified, its number is
  counted in ``HOLD_LOST``, and the packet arrives behind ``highest`` and is
  discarded as late. This is a property of the adopted rule, and the model
  reaches it (see the cover points above). Order, ownership, deadlock, the
  counters and the margin property all pass with it.
* A bad packet goes through classification and the hold like a good one. It
  waits in its slot when held and is freed, not unpacked, when it reaches the
  head of the release queue. This is how its number counts as arrived.
* A descriptor whose payload was dropped fills a gap that it matches, and
  ends a hold when its class is restart or its number is D or more above the
  gap. It never starts a hold and cannot wait, so a number above the gap
  whose payload was dropped is not recorded. If the hold ends with a higher
  number waiting, that number is counted in ``HOLD_LOST`` as well as in
  ``NO_SLOT``.
* A late packet's slot is freed when the descriptor is classified, even if its
  last beat is still being written. This is safe because the next slot take
  happens at the next packet's E, after this packet's last beat.
* The release queue is first in, first out, and its head waits for its last
  beat before it is handed over.
* When several holds end together, each releases its own packets in sequence
  order. The order between flows is free.

Findings in the reorder rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finding is replayed at the design's sizes by a case of the same name in
``tests/cases/model_counterexamples.txt``.

**A fill far below the highest number moved the flow back.** Under the first
rules, a held flow's later packets waited however far above the gap they were.
In the model (D = 3), flow A sends 0, 2 and 4. Packet 2 starts a hold for 1 and
4 waits behind it. Then 1 arrives and fills the gap. Relative to the highest
number 4 it is D behind, outside the late window, so the sequence check
classifies it as a restart and sets ``highest`` back to 1. A second copy of 2
is then classified as next and released after 4. At the design's sizes the
case is 100, 102, 1125 and 101 of flow A, eight packets of flow B, then 102
again, which was unpacked after 1125. Ordering the restart row first instead
would release 101 after 102 and 1125, so the first rules fail in either order.

The specification adopted the change local to the reorder unit: on a held
flow, a packet whose number is D or more above the expected number ends the
hold like a restart (constant ``FAR_AHEAD_ENDS_HOLD``). The waiting packets
are released in sequence order, the numbers skipped are counted, and then the
packet itself is released. Every waiting number then lies within D of the
expected number, so a fill is always in the late window. The model has no
SSRC, so a fill there never moves ``highest``. The model asserts this at
every fill, and the finding run stops there with the message that a gap
fill sets the highest number back. The alternative, in which the sequence check classifies every gap fill as late
whatever its distance (which needs the hold table's expected number at R+1),
was the change first modelled. The specification did not take it, and the
model no longer contains it.

In the replay case, 1125 is exactly D above the expected number 101, so it
ends the hold. Packet 102 is released, 101 is counted in ``HOLD_LOST``, and
1125 is released. When 101 arrives it is 1,024 below ``highest``, outside the
late window, so the sequence check classifies it as a restart and it is
unpacked. The second 102 is next and is unpacked as well. Both are in order
under the restart rule.

**A duplicate of a waiting packet was released twice.** Flow A sends 0 and 2,
which starts a hold for 1, and then 2 again. The copy is above the expected
number, so it waited as well, and when the hold ended both were released. At
the design's sizes, 100, 102 and 102 of flow A followed by seven packets of
flow B end the hold by the arrival count, and the unpacker gets 102 twice. If
the gap is filled first, the copy stays in its slot below the expected number
while every later in-order packet fills the next gap, so it is released only
when the hold finally ends, far out of order. The specification adopted the
change that a packet of a held flow whose number is already waiting is
discarded and counted as late or duplicate (constant ``DUPLICATE_CHECK``). This
row comes right after the gap match. The hold logic compares the number with
those of the waiting slots, which it already holds to release them in order.

**A hold on a quiet port never ended.** Flow A sends 0 and 2, packet 2 starts
a hold, and traffic stops. Without a time limit a hold ends only when a
descriptor arrives or a slot is taken, so packet 2 stays in the pool for as
long as the port is quiet. The specification adopted the change that a hold
also ends after a fixed time without progress, timed like the arrival count
and cleared with it (constant ``HOLD_TIMEOUT``). The model lets the time-out
fire at any moment, so any value passes the model. The design uses 2^16
cycles (about 62 us), which is longer than the packet spacing of the slowest
flow, and the replay case idles 64 cycles beyond that.

**A bad or dropped packet was counted twice.** Flow A sends 0, then a second 0
that turns out malformed. The second is late, so it was counted in
``LATE_DISCARDED`` when classified and in ``MALFORMED`` at its end. A packet
whose payload was dropped and whose descriptor is late is counted in both
``NO_SLOT`` and ``LATE_DISCARDED`` in the same way. The specification adopted
the change that a packet is counted once, under the first of ``NO_SLOT``,
``MALFORMED``, ``OVERSIZE``, ``MAC_ERRORS`` and ``LATE_DISCARDED`` that applies
(constant ``COUNT_ONCE``). A late packet whose last beat is still to come is
therefore counted at its last beat, and only if it is good.

What the reorder model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sequence numbers run from 0 to 4, so the model reaches long runs only
  through restarts. Wrap of the extended sequence number is not covered.
* With D = 3 a hold keeps at most two waiting numbers.
* SSRC is not modelled. A restart comes only from the first packet of a flow
  or from the distance, so a packet that fills a gap or repeats a waiting
  number with a new SSRC is not tried.
* Packets are one event each. Payload words, the bank interleave, the
  per-slot word count that keeps the unpacker behind the writer, and the
  unpacker's rate of one packet per frame are not modelled.
* Timing is free apart from the serial stream and the three pending
  descriptors, so the model also covers orders that the pipeline cannot
  produce.
* The time-out can fire at any moment. Whether the chosen value is too short
  for slow flows is not checked.
* Counters are not kept as numbers, and ``HOLD_LOST`` is not checked against
  the numbers that actually went missing.
* Descriptors that hit no flow, and flows whose pictures are not checked,
  are not modelled. Their slots are freed at classification like a late
  packet's.
* The model has two flows and at most two hold entries. Three flows with two
  entries, and a full pool of eight slots, were not run.

Flow-state pipeline model
-------------------------

``model/murphi/flow_state_pipeline.m`` steps one ``core_clk`` cycle per rule
through the slot grid: slot A for the descriptor read, slot B for its
write-back and slot C for the register port. A descriptor may enter in any
slot A, so one enters every frame or fewer. It reads its flow's row at cycle R,
takes the SRAM output or the preceding descriptor's result at R+1, registers
its result at R+3 and writes it back at R+4. The SRAM output is valid only in
the cycle after a read and is undefined otherwise, so any use at another cycle
is an error.

The host stages a write at any time. The commit starts in the first slot C in
which the update register is free: it reads the row at W, merges at W+1, takes
a write-back of the same flow at W+2 as its base, and writes at W+3. The update
register is loaded at W, merged into the result of each descriptor that needs
it, and retires when the last of them has written back. A register read in
slot C captures the SRAM output at X+1 and takes the write-back at X+2 when it
is for the same flow.

Each flow's words are reduced to two fields. The live field stands for
everything that descriptors update (VRX fill, buckets, counters). A descriptor
adds one plus the config field, modulo 4, so a lost or repeated update changes
the value. The config field (one bit) stands for everything that only the host
writes (thresholds, the TRS reciprocal). The host writes with the masks config
only, live only (which clears it) and both. Two flows share two rows.

A sequential reference applies each descriptor at its read and each host write
at its commit write. The model checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Descriptor data
     - At R+1, the value after the forwarding mux equals the reference at R.
   * - Register reads
     - The value returned equals the reference at the read.
   * - No lost or repeated update
     - Whenever no descriptor is in flight and the update register is free,
       both rows equal the reference.
   * - Update register
     - It retires within five cycles of the commit read, and a staged host
       write is never held back by it.
   * - Slot grid
     - At most one descriptor is in flight per frame.

Cover points confirm that the model reaches forwarding from the preceding
descriptor, a merge into a descriptor result, a commit base taken from a
write-back and a register read forwarded from a write-back.

A second host write never waits. The update register retires by W+5 at the
latest, and the next commit cannot read before the slot C at W+6.

Decisions in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

* The update register is loaded when the commit reads the row (W) and is
  visible from W+1.
* The merge is applied when a descriptor registers its result at R+3, so its
  write-back and the forwarded value are the same.
* A register read that meets the write-back of the descriptor read at X-2
  takes the write-back data. No other pending write-back can meet it, because
  the commit occupies slot C at W and at W+3.

Finding in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~

**A forwarded result carried the host's data too early.** The rule merged the
update register into every descriptor of the flow whose read came before the
commit write. That includes descriptor D1, which read at W-2 and registers its
result at W+1, after the update register is loaded. Descriptor D2 of the same
flow, read at W+1, was forwarded D1's merged result and computed with the new
config value, although the reference applies the host write at W+3, after D2.
The counterexample is D1 of flow A at cycle 0, a commit read of flow A at
cycle 2 with mask config, and D2 at cycle 3. D2 sees the new value at cycle 4.
The model merges as the result is registered. If the merge were made at the
write-back and at the forwarding mux instead, both would happen at W+2 for D1,
and the fault would be the same whether the update register is loaded at W or
at W+1.

The specification adopted the change that the update register is merged only
into descriptors that read after the commit read and before the commit write
(constant ``MERGE_AFTER_COMMIT_READ``). With one descriptor per frame that is
exactly the descriptor that reads at W+1. D1's write-back at W+2 still reaches
memory through the commit base, which takes the write-back of any descriptor
that read before W.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The register port's clock crossing and its 32-bit staging. A staged write
  and a read simply appear in a slot C.
* The flow lookup and the wait of up to two cycles for slot A. Descriptors
  enter aligned to slot A.
* The timing and sequence macros are one row, because they are read and
  written in the same slots.
* The buffer model's arithmetic, the picture-check state and its write-back
  queue, and reset.

Replaying the counterexamples
-----------------------------

``tests/cases/model_counterexamples.txt`` holds one case per finding, written at
the design's sizes for the testbench to replay. Each case expects the result of
the rules as the specification states them.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``case NAME`` ... ``end``
     - One case, named after its finding.
   * - ``model NAME``
     - The model that found it.
   * - ``packet FLOW SEQ [malformed]``
     - A packet of three beats with one payload word and the given RTP
       extended sequence number, followed by 32 idle cycles. ``malformed``
       ends it inside its header. Flows A and B are any two configured flows.
   * - ``idle CYCLES``
     - Further idle cycles on the MAC stream.
   * - ``expect unpacked FLOW SEQ...``
     - The sequence numbers that the unpacker takes for the flow, in order.
   * - ``expect count NAME VALUE``
     - The change of a counter of the register map over the case.
   * - ``cycle N descriptor FLOW``
     - A descriptor of the flow reads its state in slot A at cycle N.
   * - ``cycle N commit FLOW mask FIELDS``
     - The commit of a staged host write reads the row in slot C at cycle N.
       ``config`` selects a field that only the host writes.
   * - ``cycle N read FLOW``
     - A register read of the flow's state in slot C at cycle N.
   * - ``expect descriptor N config old|new``
     - The config value that the descriptor read at cycle N computes with.
   * - ``expect read FLOW reference``
     - The read returns the value of the testbench's reference model.

The pipeline cycles count from a slot A cycle. The testbench reaches the stated
commit cycle by sweeping the register write across the frame.
``model/make_cases.py`` turns the cases into the testbench's
``counterexamples`` run and prints a note wherever its reference model gives a
result other than the one a case expects. No run of the cases on the RTL is
recorded here.
