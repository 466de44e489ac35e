Closure run 2
=============

This run rebuilt the clock tree and everything after it on the placement of
run ``closure_1`` (whose stages up to ``3_place`` were unchanged), on 8
threads, to answer sign-off's two misses: clock pin slew at TT and the port
register spread. The tree stage and routing ran with the flow inputs of
commit ``a27302e``; the ECO and final stages ran again at commit
``153fe36`` (see the last section). Against ``closure_1`` it changed:

- the tree is built without the builder's macro avoidance
  (``-no_obstruction_aware``);
- ``flow/clock_leaves.tcl`` moves each leaf buffer with a flop more than
  40 um away to its flops, and gives flops apart from the rest a buffer of
  their own on the same net;
- ``flow/port_clock.tcl`` gives each late group of port registers a trunk
  from higher in the tree;
- the ECO stage leaves the clock network out of its setup swaps, slows the
  cells of hold paths under 0 ps where setup can spare it, and renames nets
  that share a cell's name.

The trials behind the first three are in ``clock_tree.rst``.

Stages
------

==========================  ==========================================================
Stage                       Figures
==========================  ==========================================================
Tree (16 min)               15 leaf buffers moved, 16 added; 8 port register groups
                            on trunks, flow measure -13.2 to +17.2 ps of the mean;
                            hold repair ended at -44.5 ps (``RSZ-0064``), setup -0.1 ps;
                            14,419 hold buffers (14,310 in ``closure_1``)
Global route (17 min)       no overflow; setup -5.2 ps (``RSZ-0062``); hold +15.0 ps,
                            its margin, with 890 more hold buffers (111 in
                            ``closure_1``)
Detailed route              1 h 38 min, peak 39.2 GB; markers 22,743 after the first
                            pass (23,027), then 3,367, 2,482, 105 and none
==========================  ==========================================================

The tree stage's check on estimates (``make checks-port-skew
CHECKS_PORT_SKEW_STAGE=4_cts``) read 20.2, 22.6 and 24.3 ps at SS, TT and
FF, and the estimated clock slew at TT was 32.0 ps at worst.

A mistake found by sign-off
---------------------------

The tree stage named each trunk's buffers and nets alike (``port_clock_0``
for the cell and its output net). A Verilog netlist cannot hold both, and
sign-off's power and IR stopped in Yosys:

::

   error run: yosys exited with 1: .../layout/final.v:328728: ERROR: Cannot add cell `\port_clock_0' because a sign...

The ECO stage now renames the 16 such nets (``<name>_net``); nothing else
changes. The same clash had also misled the ECO's own timing: its
extraction writes a SPEF from the database before the renaming, and on
those 16 nets the parasitics were read wrongly, so the ECO reported setup
-24.2 ps and hold -26.7 ps before its swaps, and hold -26.7 ps after them,
where sign-off found +0.4 ps and +1.7 ps on the same layout. The ECO's
swaps were judged by sign-off, not by those figures. Renaming before the
extraction would need the ECO to run again on a different SPEF; it was not
changed after this run, so that the committed flow rebuilds this layout.

First sign-off of the routed design
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the design after the ECO (commit
``c846ded``) failed only on the two pending rows for clock slew and port
skew, whose misses were gone ("nothing fails under the pending row ...:
remove the row"). Every other check passed: setup +0.4 ps (func, SS),
+113.2 ps (TT), +155.2 ps (FF); hold +1.7 ps (FF), +11.8 ps (SS); clock
pin slew 36.4 ps at worst (60 ps at TT); sign-off's port skew 47.0 ps (its
bar 47 ps); no router marker; DRC and LVS clean; IR 10.48 mV, 1.50% of
0.7 V; power 143.3 mW; 92,354 cells, 12,677.7 um2 of cells.

The project's port skew check (30 ps) failed by 0.7 ps:

::

   check port_skew_SS            FAIL  core_clk u_events.read_pointer_q[2]$_SDFFE_PN0P_ is +30.7 ps from the mean of 423 port registers, 3 over, against at most 30 ps
   check port_skew_TT            FAIL  core_clk u_events.read_pointer_q[2]$_SDFFE_PN0P_ is +30.5 ps from the mean of 423 port registers, 3 over, against at most 30 ps
   check port_skew_FF            FAIL  core_clk u_events.read_pointer_q[2]$_SDFFE_PN0P_ is +30.5 ps from the mean of 423 port registers, 3 over, against at most 30 ps

against 70.1, 52.1 and 43.3 ps in ``closure_1``. The three registers are the
event queue's read pointer, on the trunk ``port_clock_1``. The other SLVT,
scan, reset, utilization and floorplan checks passed (8.3% SLVT).

The ECO's last swap
-------------------

On a copy of the routed database with the extracted wires, the two buffers
of ``port_clock_1`` one threshold voltage faster (BUFx12 and BUFx24, LVT to
SLVT, same layout) gave the port skew check 22.7, 22.9 and 25.2 ps at SS, TT
and FF. In the flow's timing mode the worst setup (+0.4 ps) and hold
(+1.7 ps) stayed, hold from the read pointer went from 29.7 to 25.2 ps, and
setup into it from 130.8 to 119.1 ps. The ECO stage makes that swap
(``PTA_ECO_FASTER_CLOCK_CELLS``), and stops if a named cell is missing.

Sign-off of the swapped design (run ``closure_2_eco``)
------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``153fe36`` ran the ECO and
final stages again and then sign-off in full:

::

   SIGNOFF PASS pta_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +0.4 ps at SS in func (+113.2 ps at TT, +155.9 ps at FF, +734 ps in
shift); hold +1.7 ps at FF in both modes; clock pin slew 36.4 ps at worst;
sign-off's port skew 47.0 ps (bar 47 ps); no router marker; DRC and LVS
clean; IR 10.48 mV (1.50%) on VSS and 10.20 mV (1.46%) on VDD, 1.87% and
1.82% at 1.25 times the power by ``make ir-report``; power 143.3 mW;
mutants 29 of 30 and 19 of 20; 92,354 cells. The project's own checks then
passed, the port register spread among them:

::

   check port_skew_SS            PASS  core_clk 22.7 ps over 423, reg_clk 3.7 ps over 82 port registers, against at most 30 ps
   check port_skew_TT            PASS  core_clk 22.9 ps over 423, reg_clk 5.5 ps over 82 port registers, against at most 30 ps
   check port_skew_FF            PASS  core_clk 25.2 ps over 423, reg_clk 6.1 ps over 82 port registers, against at most 30 ps

with SLVT at 8.3% (7,661 of 92,354 cells), scan, reset, utilization and
floorplan checks as before. The stages up to placement were not run again
for this run: their inputs were those of ``closure_1``, whose digests the
flow compares.
