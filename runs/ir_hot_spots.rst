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
on the routed database: from column 3's west edge (x = 117.36 um) to the
core grid's east end, and from the core's bottom to the columns' top
(y = 216.48 um), it adds ``PTA_GRID_ADDED_PAIRS`` (3) M6 straps of each rail
between the core pairs (a 1.35 um step) with vias to the rail's M7 and M5
straps, removes the wires of the signal nets that come within
``PTA_GRID_SPACING`` (0.1 um) of an added strap on M6, and routes them
again with the detailed router, which keeps every other net's wires. It
stops on an M6 port pin in the strap's way, on an unrouted net or on a
router marker, and lists the rerouted nets in ``5_3_grid_rerouted.txt``.
A router patch counts as a 0.2 um square around its point, since the
database's decoder gives a patch's size only by reference, which Tcl cannot
take; a larger patch in a strap's way would be missed and would show as a
router marker. ``make grid-wires`` compares every signal net's wires before
and after the stage and fails when a net that is not on that list changed
(``make grid-wires-bad`` takes one net off the list and must fail). Neither
has run yet, for want of a grid result.

Where the stage stands
----------------------

The stage has no routed result, so the committed flow has it off
(``PTA_GRID_ADDED_PAIRS = 0``, which writes the filled database on
unchanged, so that ``make signoff`` builds the layout that sign-off and
release 1.0 passed). The pass-through has run once, at commit ``067a8ec``,
and wrote a database equal byte for byte to ``5_3_fillcell.odb``.

A first run of the stage on the routed database of ``closure_2_eco``,
outside the repository on 8 threads, added 237 straps and 10,469 vias and
found 786 of 92,866 routed signal nets in the straps' way. The router left
9,648 markers after the first pass and was stopped by a restart of the
machine in the second.

The build was then made again from an empty folder, twice. The second time
(at commit ``d69ba27``, whose inputs up to routing are those of
``closure_2``) every stage through routing ran in one ``make signoff``:
synthesis to the clock tree in 39 min, global route 23 min, detailed route
1 h 56 min on 8 threads (peak 36.9 GB). It repeats ``closure_2``: the tree
stage's repair ended at -44.5 ps hold and -0.1 ps setup, global route added
890 hold buffers, and routing left 22,743, 3,367, 2,482, 105 and 0 markers
after its five passes.

The stage then ran with three pairs on 14 threads:

======================================  =========================================================
Run of the stage                        Result
======================================  =========================================================
On ``5_3_fillcell.odb`` (after fill)    9,648 markers after the first pass (18 min), 1,839 after
                                        the second (22 min, 537 M1 and 678 M2 spacing markers
                                        left of 540 and 684); in the third the router stopped
                                        with ``DRT-1231`` (``counter_q[124]`` D pin without an
                                        access point), at x = 84.6 um, outside the region, on a
                                        net that the stage had not touched
On ``5_2_route.odb`` (before fill),     9,501 markers after the first pass (23 min), 1,692 after
fill to be placed afterwards            the second (21 min, 390 M1 and 678 M2 spacing markers
                                        left of 393 and 684); the router stopped at 70% of the
                                        third with the same ``DRT-1231`` on the same pin
======================================  =========================================================

The decap fill cells have M1 obstructions that the flow's router never saw,
since the flow places fill after routing. With them loaded, 147 more M1
spacing markers came in the first pass, so the stage now reroutes on the
database before fill and then places fill as the flow's fill step does.
That did not move the stop: the router reopens the net of the
``counter_q[124]`` D pin far from the straps and then finds no access point
for the pin. The net is now listed in ``PTA_GRID_FREED_NETS``, whose nets
lose their wires with those in the straps' way, so that the router connects
them afresh; that has not run. The M1 and M2 spacing markers that stayed
from the first pass to the second (about 390 and 680) are not located,
because the router writes its marker report only at the end, and whether
later passes clear them is not known. Each run of the stage to its third
pass took about an hour at a peak of 42 GB.

Still open: a run of the stage that routes with no marker, then the ECO,
final and sign-off on its result with timing closed, ``make grid-wires``
and ``make grid-wires-bad``, the IR maps after, and the release on that
layout.

Not tried
---------

Spreading clock buffers: before the grid stage the worst terminals were the
SRAMs' own pins, not clock buffers. Moving buffers would mean building the
clock tree and routing again, which also renews the port register trunks
and the ECO's list of faster trunk cells.
