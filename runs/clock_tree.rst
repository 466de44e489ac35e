Clock tree
==========

The clock tree stage builds both trees with ``clock_tree_synthesis`` on M5 wire
estimates (``set_wire_rc -clock -layer M5``), BUFx12 branches and leaves and a
BUFx24 root, reads the SDC again with ``::clock_tree_built`` set, and repairs
setup and then hold at both corners with a hold margin of 15 ps. The trials
below ran on the placed database of commit ``8850b31`` (ideal-clock setup
+3.0 ps), each in a session of its own, and were judged before timing repair.
The arrival figures are the slow corner's, over the 13,241 flops.

The tree builder puts the 184 clock gates and the ten SRAMs on a macro tree
of their own and the ungated flops on a register tree, and balances the two
with delay buffers (85 on ``core_clk``). A gated flop sees five levels, the
gate and three more levels; an ungated flop sees ten delay buffers and five
levels. ``-balance_levels`` gave the same tree to the picosecond.

SRAM clock pins
---------------

An SRAM clock pin loads its net with 25 fF, as much as forty flop clock
pins. ``flow/cts_setup.tcl`` takes the pins off the clock net before the tree
is built, and ``flow/sram_clock.tcl`` hangs them on the register tree after
it. Three ways of hanging them were tried:

=====================================  ===============  ===============  ===============
Figure                                 On the nearest   One level up     Own buffer
                                       leaf (trial)     (flow run)       beside the
                                                                         leaf (trial)
=====================================  ===============  ===============  ===============
SRAM arrivals                          555 to 631 ps    up to 266 ps     557 to 650 ps
                                                        behind leaves
Flop arrivals, 1st to 99th percentile  483 to 566 ps    not measured     518 to 597 ps
Worst hold before repair               -128 ps          -333 ps          -115 ps
Worst setup before repair              -194 ps          -244 ps          -120 ps
Hold endpoints failing                 2,904            8,558            3,040
=====================================  ===============  ===============  ===============

On the leaf itself, a far SRAM pin made its leaf late. One level up, three
SRAMs on one branch net put 120 fF on a repeater, whose leaf buffer then took
266 ps at the fast corner, and hold repair stopped at -284 ps
(``RSZ-0064``) with 2,531 hold buffers in. The own buffer shares the leaf
buffer's input and keeps the wire to the macro's edge on a net of its own.
The flow uses it.

::

   SRAM clock: u_model.u_sequence_state.u_ram  from net11603  beside clkbuf_leaf_54_core_clk_regs, 39.9 um away
   worst slack max -119.6
   worst slack min -115.4

The worst hold endpoints that remain are the SRAM write data (the macro
needs 50 ps of hold) and the MAC stream's input registers. The worst setup
endpoints are the read paths of the sequence-state SRAM, which sits on a
late branch (650 ps), and the enables of some clock gates, which are clocked
about 300 ps ahead of their flops.

Scan enable in the flow
-----------------------

In the first trial 190 setup endpoints failed by up to 194 ps on clock gate
test pins, all from ``scan_en``. The flow's mode leaves ``scan_en`` free, so
that shift paths get hold repair, and so timed it at the core period from an
input delay that counts from the mean flop arrival, while the gates are
clocked 300 ps earlier. ``scan_en`` only changes around shift cycles, so the
flow's mode now bounds its paths by the shift period less the tester's input
delay (7 ns), as the shift mode does at sign-off. Its hold checks stay.

Not checked in these trials: routing, extracted parasitics, and the arrival
of port registers against their mean, which sign-off's clocks check judges.

Leaf distance, macro avoidance and port register taps
-----------------------------------------------------

Run ``closure_1`` failed sign-off's clock pin slew at TT (91.3 ps against
60 ps on 46 pins) and the port register spread (70.1 ps against the
specification's 30 ps at SS, ``make checks-port-skew``). The trials below
started from the placed database of that run (``3_place.odb``, commit
``0d564c9``), each in a work folder of its own, and were read on placement
estimates at TT (clock slew) and SS (port spread) with the analysis script
kept outside the flow.

Clock slew. On the tree of ``closure_1`` the estimated slew of every clock
pin over 60 ps at TT followed one figure: the distance from the leaf buffer
to its furthest flop. The worst leaf, ``clknet_4_15_0`` of the accumulate
stage's ``g_finished[0]`` gate, has seven flops within 11 um of each other
at (101, 165) um and its buffer at (62, 88) um, 122 um away. The builder's
log shows why: the gate's 159 flops lie on both sides of the reorder SRAM
column at x = 83 to 99 um, the H-tree's sub-regions were 6 by 29 um, and the
builder reported ``10 blockages from hard placement blockages and placed
macros will be used`` and an average sink wire of 87 um with no leaf
buffers. The branch points that fell on the macro were moved off it, far
from their flops. Figures (estimated, TT; "far" is a leaf buffer more than
40 um from one of its flops):

=========================================  ==========  ======  ============  ============
Tree                                       Worst pin   Pins    Far leaves    Hold buffers
                                                       > 60 ps               at the tree
=========================================  ==========  ======  ============  ============
``closure_1`` (flow run)                   139.3 ps    59      35            14,310
``-sink_clustering_size 12``,              139.3 ps    60      35            375, then
``-sink_clustering_max_diameter 30``                                         RSZ-0064 at
                                                                             -57.6 ps
``-no_obstruction_aware``                  65.1 ps     2       15            10,982
``-no_obstruction_aware`` and              32.0 ps     0       0             not repaired
``flow/clock_leaves.tcl``                                                    again
=========================================  ==========  ======  ============  ============

The smaller clusters left the gated trees as they were (the builder's
clustering does not apply to them; they are H-trees without leaf buffers)
and broke hold repair. Without the macro avoidance the buffers that fall on
a macro are legalized beside it. ``flow/clock_leaves.tcl`` then moves each
buffer with a flop more than 40 um away to its largest group of flops
(single linkage at 12 um) and gives each other group a buffer of its own on
the same input net, so that the depth is unchanged. The flow uses both.

Port registers. Of 423 port registers on ``core_clk``, the ingress beat
registers (about 260, on a gated tree) and the gate ``_066111_``'s set lie
within a few picoseconds of each other and set the mean. The event queue's
registers behind ``evt_tready`` sit on leaves 43 and 45 of the register
tree at the die's north-east corner, and others on leaves 8 to 11 and the
gate ``_066165_`` at the north-west, 30 to 60 ps after the mean at SS: the
branches to the far corners are long. ``flow/port_clock.tcl`` takes each
late port register (with the other late ones of its leaf, or its clock gate
when port registers are at least half of the gate's flops) onto a branch of
its own, and times a tap on each net above the leaf in turn, keeping the
one nearest the target.

The first version put a single BUFx12 at the group's centroid on the net
above. On the tree built without macro avoidance it took the port spread to
-6.5 to +21.9 ps (flow measure), and the check to 24.3, 25.5 and 26.7 ps at
SS, TT and FF. But each tap hung a long wire on an upper net of the register
tree, and slowed the whole tree (one group moved from 556 to 584 ps after
later moves; the script then made more passes, which climbed to the root).
In the flow run of commit ``ef8f163`` hold repair at the tree stopped at
-74.8 ps (``RSZ-0064``, on ``u_registers.u_request_sync.sync_out`` SI, with
the register tree's leaf 54 at 697 ps against its launch flop's 503 ps), and
global route's repair at -29 ps on ``u_model.u_sequence_state`` write data.
That run was stopped at global route. A BUFx8 or a BUFx24 in place of the
BUFx12 had moved an arrival by under 4 ps.

The flow's version gives each group a trunk: a BUFx24 beside the driver of
the net above, which then carries one more input pin and no long wire, and a
BUFx12 at the group. The taps run up through the register tree's delay
chain, about 20 to 35 ps a level, until the arrival falls below the target
by more than the window. The target is the mean less 8 ps, because in
``closure_1`` the latest port register went from +61.2 ps on placement
estimates to +70.1 ps extracted: the estimates leave out the vias of the
long clock wires that make it late. Flow run of commit ``ef8f163`` with
``flow/port_clock.tcl`` as committed after it (the tree stage's log):

::

   Port clock: clknet_leaf_43_core_clk_regs     9 handles on port_clock_0 from clknet_0_core_clk_regs, 4 levels up: 543.2 ps, was 601.9 (mean 552.0, target 544.0)
   Port clock: clknet_leaf_9_core_clk_regs      13 handles on port_clock_5 from core_clk_regs, 5 levels up: 533.1 ps, was 613.1 (mean 547.5, target 539.5)
   Port clock: core_clk after the moves, mean 540.0 ps, from -13.2 to +17.2 ps of it

and the project's check on that tree stage's database, on placement
estimates (``make checks-port-skew CHECKS_PORT_SKEW_STAGE=4_cts``):

::

   check port_skew_SS            PASS  core_clk 20.2 ps over 423, reg_clk 3.0 ps over 82 port registers, against at most 30 ps
   check port_skew_TT            PASS  core_clk 22.6 ps over 423, reg_clk 5.0 ps over 82 port registers, against at most 30 ps
   check port_skew_FF            PASS  core_clk 24.3 ps over 423, reg_clk 5.8 ps over 82 port registers, against at most 30 ps

The flow measures the slow corner's late arrival, and the check the midpoint
of early and late at each corner; the two differ by up to 11 ps on the
trunks (the event queue's read pointer: +9 ps against the flow's target,
+20.2 ps in the check). A flow measure equal to the check's is the next
step. On the same database the estimated clock slew at TT is 32.0 ps at
worst and no leaf buffer is more than 40 um from a flop. Hold repair at the
tree again ended short of its margin (``RSZ-0064``, -44.5 ps on the same SI
pin, 7,784 endpoints found); the repair at global route then met its 15 ps
margin (+15.0 ps, 890 buffers) with setup at -5.2 ps.
