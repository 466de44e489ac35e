IR hot spots: cause and clearing
================================

Before
------

Sign-off's IR map of the power-virus run on the layout of run
``closure_2_eco`` (``make ir-report``, 20 x 20 um regions) puts the worst
drop of each rail at the eastern SRAM column (x = 156 to 173 um), against
7.8 to 8.6 mV in the logic beside it:

=============================  ==================  =========  =========
Region (x, y in um)            Under it            VDD (mV)   VSS (mV)
=============================  ==================  =========  =========
160-180, 120-140               timing state SRAM   10.20      10.48
160-180, 180-200               lookup way 0        10.07      10.38
160-180, 40-60                 sequence state      9.94       9.99
140-160, 160-180               logic               8.47
140-160, 120-140               logic                          8.55
100-120, 100-120               logic                          8.52
=============================  ==================  =========  =========

The requirements expected the hot spots at the realigner, unpacker and
reorder banks beside the SRAMs; on this layout they are at the eastern
column's SRAMs instead, whose own pins are the worst terminals. The bumps
stand on the architecture's 50 um grid from 25 um inside the die's
south-west corner, so the last bump column is at x = 125 um; the column at
x = 175 um would lie 0.04 um outside the 174.96 um die. The segments that
carry the most current in ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
are M8 segments at x = 132.6 to 139.8 um, up to 3.95 mA (VDD) and 3.51 mA
(VSS): the SRAM current leaves the last bump column eastward on M8. ASAP7's
technology LEF and its design rule manual state no current density limit,
so these currents are reported and not judged.

Sensitivity on the routed layout
--------------------------------

Sign-off's IR script of that run (OpenROAD's power-grid analysis with the
run's instance powers and the committed bump feed points), copied outside
the repository, was run again with one layer's resistance halved at a time
on the routed database of ``closure_2_eco``. The copies and their changes
are not in the repository; each ran once:

=====================================  ===========
Layer with half its resistance         VDD (mV)
=====================================  ===========
none (sign-off's figure)               10.20
M8 and M9                              6.92
M8                                     7.63
M9                                     9.32
M6                                     9.33
M4                                     9.55
V7 and V8                              9.82
M7                                     9.83
V4, V5 and V6                          9.98
M5                                     10.00
M6 at a quarter                        8.28 (VSS 8.62)
=====================================  ===========

M8 sets most of the drop and M6 the next part. M8 and M9 cannot take more
metal: their straps are 2.0 um wide, the technology LEF's largest width,
with 1.0 um between them, the deck's spacing for long wide edges, a pair
every 6.0 um. The die area is fixed by the specification. M6 can: the
core's M6 pairs stand every 5.4 um, and the signal wiring over the eastern
columns uses little of M6 (0.13 um of wire per um2 over column 4, 0.78 in
the corridor beside it).

Added straps, trials
--------------------

With the same copied script, M6 straps of the core's width (0.288 um) were
added to the routed database between its M6 pairs, each joined to its
rail's M7 and M5 straps by the pdngen vias of those crossings, without
moving the signal wires in their way (so the trials show the drop only):

==============================================================  =========  =========
Added M6 straps                                                 VDD (mV)   VSS (mV)
==============================================================  =========  =========
none                                                            10.20      10.48
3 pairs between core pairs, x 117 to 172.6 um (columns 3, 4)     7.87       8.21
3 pairs, x 100 to 172.6 um                                      7.84       8.09
3 pairs, x 134.5 to 172.6 um                                    8.51
3 pairs over column 4 only                                      9.52
1 pair, x 117 to 172.6 um                                       9.07
3 pairs broken where a signal wire is in the way                8.85       9.27
==============================================================  =========  =========

Three pairs from column 3's west edge take the east column below the
logic beside it; starting further west adds little. Straps broken around
the signal wires lose half the gain, so the signal nets in their way are
rerouted instead.

The grid stage
--------------

``flow/grid.tcl`` (stage ``grid``, between routing and the ECO) does this
on the routed database before fill: from column 3's west edge
(x = 117.36 um) to the core grid's east end, and from the core's bottom to
the columns' top (y = 216.48 um), it adds ``PTA_GRID_ADDED_PAIRS`` (3) M6
straps of each rail between the core pairs (a 1.35 um step) with vias to
the rail's M7 and M5 straps, removes the wires of the signal nets that come
within ``PTA_GRID_SPACING`` (0.1 um) of an added strap on M6, and routes
them again with the detailed router, which keeps every other net's wires.
Fill is placed afterwards, as the flow's fill step does. Each strap is cut
into 10 um bins from the region's west edge (``PTA_GRID_LOAD_BIN``), and a
bin is left out:

- where the signal wiring already on M6 within half a core pitch of the
  strap, counted in track lengths, exceeds ``PTA_GRID_LOAD_LIMIT`` (0.75)
  of the M6 tracks that the straps, the core's and the added ones, leave
  free in that window (about 36 of 84). Over the SRAMs, whose obstructions
  fill M1 to M4, M6 is the only horizontal signal layer;
- where a clock net's M6 wire comes within the spacing of the strap, so
  that the clock tree keeps its wires.

A segment that crosses no M7 or M5 strap of its rail is left out too. The
stage lifts the clock tree's non-default rules from the nets that keep
their wires while it routes and puts them back afterwards (see below), and
also reroutes the nets listed in ``PTA_GRID_FREED_NETS``. It stops on an M6
port pin in a strap's way, on a clock net in a strap's way, on an unrouted
net or on a router marker, and lists the rerouted nets in
``5_3_grid_rerouted.txt``. A router patch counts as a 0.2 um square around
its point, since the database's decoder gives a patch's size only by
reference, which Tcl cannot take; a larger patch in a strap's way would be
missed and would show as a router marker. ``make grid-wires`` compares
every signal net's wires before and after the stage and fails when a net
that is not on that list changed (``make grid-wires-bad`` takes one net off
the list and must fail).

Runs of the stage
-----------------

All on the routed database of a clean rebuild (run ``closure_2_rebuild_2``,
whose routing repeats ``closure_2``), three pairs, 14 threads:

==================================  =====================================================================
Run (grid.tcl at commit)            Result
==================================  =====================================================================
``closure_2_grid_filled``           on the filled database: 9,648 markers after the first pass,
(``d69ba27``)                       1,839 after the second; stopped in the third with ``DRT-1231``
                                    (``counter_q[124]`` D pin without an access point, at
                                    x = 84.6 um, outside the region, on a net the stage had not
                                    touched)
``closure_2_grid_before_fill``      before fill: 9,501 and 1,692 markers (390 M1 and 678 M2 spacing
(``067a8ec``)                       markers unchanged from the first pass); the same stop
``closure_2_grid_report``           as the run before, with that pin's net freed and a marker report
(``344cd5b``, report each pass)     after each pass: 9,501 and 1,692 markers; stopped by hand after
                                    the second pass. 1,067 of the 1,068 M1 and M2 spacing markers
                                    had a net with one of the clock tree's non-default rules
                                    (``CTS_NDR_*``, doubled spacing on M1 to M3) as one side: the
                                    root clock nets' vias at their cells' pins, against the M1 and
                                    M2 rails, spread over the whole die. The flow's router had left
                                    no marker on the same wires, and sign-off's deck passes them;
                                    reloaded, the router reads them under the rule, cannot clear
                                    them, and keeps reopening nets around them
``closure_2_grid_ndr``              rules lifted from the 401 untouched nets: 8,699 markers after the
(``9799c4a``, no load rule)         first pass (3 on M1, 6 on M2), 650, 192, 138, then 115 from the
                                    fifth pass to the ninth, all at x = 117 to 135 um, y = 180 to
                                    200 um, over lookup way 1, where the routed design had about 35
                                    wires per core pitch on M6; stopped by hand
``closure_2_grid_load``             straps left out of 41 of 1,422 bins by the M6 load (the bins
(``9799c4a``)                       over way 1 and one at y = 93 um): 742 nets rerouted with no
                                    marker after six passes (6,992, 393, 56, 39, 39, 0), 38 min,
                                    peak 38 GB. Nine of them were clock nets, three on the port
                                    registers' tree. After the ECO and final stages, sign-off:
                                    IR 7.92 mV (VDD) and 8.23 mV (VSS), but the port register
                                    spread was 48.2 ps at SS (at most 47.05) and one scan path from
                                    a port register (``evt_tdata[9]`` to a model register's scan
                                    input) missed hold by 8.5 ps at SS and 1.8 ps at TT; the run
                                    was stopped during the DRC check
``closure_2_grid``                  also 24 bins left out for clock wires: 241 strap segments, 9,926
(``d4b4a95``)                       vias, 723 nets rerouted (no clock net) with no marker after six
                                    passes (6,364, 370, 42, 28, 28, 0), 37 min, peak 38.0 GB. After
                                    the ECO and final stages, sign-off found the same two misses
                                    (hold -8.5 ps at SS on the same scan path, port register spread
                                    48.2 ps), so the clock nets' reroutes had not caused them; the
                                    run was stopped during the IR check
``closure_2_grid_eco``              the same grid result; the ECO stage also slows the cells named in
(``993ed3a``)                       ``PTA_ECO_SLOWER_CELLS`` (below). SIGNOFF PASS, 28 checks
                                    passed (see After)
==================================  =====================================================================

The two misses and the ECO
--------------------------

Sign-off times each port register's clock against the reference register
that the port delays name (``u_picture.u_reduce.half_range_q[128]``, at
515.7 ps at SS on the grid layout). After the grid stage the event port
registers, on their own trunk (``port_clock_7``), arrived 48.2 ps before it
(at most 47.05 ps; 47.0 ps on ``closure_2_eco``), and the scan path from
``evt_tdata[9]`` to ``u_model.stage2_block_wrapped[0][18]``'s scan input,
whose capture clock runs through the stage-2 gate at x = 135 um under the
straps, missed hold by 8.5 ps at SS and 1.9 ps at TT. The project's own
spread check (the midpoint of early and late arrival at each corner, against
the mean) read 22.7, 22.9 and 25.2 ps, as before. With no clock net rerouted
(``closure_2_grid``) the misses were the same, so they come from the straps
themselves; their capacitance on the clock wires that run under and beside
them is the likely cause, which was not measured net by net.

The ECO stage's own rounds leave flops, clock cells and hold buffers alone,
and its own timing misreads the 16 renamed trunk nets. It now also slows the
cells named in ``PTA_ECO_SLOWER_CELLS`` by one threshold voltage, and stops
if setup goes below zero or a name is not found: ``port_clock_7`` (BUFx12,
LVT to RVT), which drives only the event port registers' gate, and the
launching flop ``evt_tdata[9]``. In ``closure_2_grid_eco`` that took the
event port registers to 38.7 ps before the reference (``evt_tdata[38]`` at
477.0 ps against 515.7) and the scan path to +26.5 ps at SS.

After
-----

Sign-off's IR maps of the power-virus run (``make ir-report``, 20 x 20 um
regions), before the stage (run ``closure_2_rebuild_2``, whose figures
equal ``closure_2_eco``'s) and after it (run ``closure_2_grid_eco``), in mV:

=============================  ==================  =============  =============
Region (x, y in um)            Under it            VDD before,    VSS before,
                                                   after          after
=============================  ==================  =============  =============
160-180, 120-140               timing state SRAM   10.20, 7.76    10.38, 8.22
160-180, 180-200               lookup way 0        10.07, 7.94    9.99, 7.87
160-180, 40-60                 sequence state      9.94, 7.47     10.48, 7.86
140-160, 160-180               logic               8.47, 7.07
140-160, 120-140               logic                              8.55, 7.41
100-120, 100-120               logic                              8.52, 8.23
80-100, 140-160                logic               7.84, 7.75     <8.19, 7.69
=============================  ==================  =============  =============

The worst drop of each rail went from 10.20 to 7.94 mV (VDD, 1.13% of
0.7 V) and from 10.48 to 8.23 mV (VSS, 1.18%); at 1.25 times the power,
by linear scaling, 9.92 mV (1.42%) and 10.29 mV (1.47%), against 3%. The
east column's SRAMs are no longer each rail's worst regions by a margin:
VDD's worst is still lookup way 0, 0.19 mV above the logic at x = 80 to
100 um, and VSS's worst is now the logic at x = 100 to 120 um, y = 100 to
120 um, outside the straps. ``doc/ir_VDD_before.png`` and
``doc/ir_VSS_before.png`` are the maps before, ``doc/ir_VDD.png`` and
``doc/ir_VSS.png`` after, on one scale (0 to 11 mV, ``make pictures
PICTURES_IR_TOP=11``).

The densest supply segments are still the M8 straps east of the last bump
column: up to 3.69 mA (VDD, 3.95 before) and 3.12 mA (VSS, 3.51 before).
ASAP7 states no current density limit, so they are reported, not judged.

Timing, route and sign-off after the stage, in run ``closure_2_grid_eco``
(``make signoff SIGNOFF_ARGS=--record`` at commit ``993ed3a``): the router
left no marker, and sign-off's DRC and LVS passed; setup +1.0 ps at SS in
func (+112.1 ps at TT, +154.6 ps at FF), +729.5 ps in shift; hold +12.7 ps
at SS, +14.2 ps at TT and +2.8 ps at FF in both modes (+1.7 ps at FF
before); sign-off's port register spread 42.1 ps (47.0 before), clock pin
slew 36.5 ps, power 143.3 mW (143.3 before); the project's spread check
21.4, 22.0 and 24.6 ps at SS, TT and FF. Verdict: SIGNOFF PASS, 28
checks passed (frozen, antenna, rebuilt, levels, faults and record do not
apply). The project's own checks ran after it in the same ``make signoff``,
``make grid-wires`` and ``make grid-wires-bad`` among them. Scan shift,
four-state reset, SLVT share, the floorplan and scan targets and the port
register spread (and its bad input) passed. ``make grid-wires`` first
crashed on the Python binding of a router patch (fixed: a patch now counts
by its opcode and layer, so one that changes only its size is not seen)
and then, rerun by hand after ``make signoff`` ended, fails: 728 nets have
changed wires against the 723 listed, and 6 changed nets are not on the
list (``_036230_``, ``memory_request[21]``, ``net10736``, ``net18282``,
``net9310``, ``net9313``), which the router reopened while it cleared its
markers. One listed net kept its wires. ``make grid-wires-bad`` fails on
the net left off, as it must. The stage's list does not yet take the nets
that the router itself reopened, so this check stays a listed miss.

Not tried
---------

Spreading clock buffers: before the grid stage the worst terminals were the
SRAMs' own pins, not clock buffers. Moving buffers would mean building the
clock tree and routing again, which also renews the port register trunks
and the ECO's list of faster trunk cells.
