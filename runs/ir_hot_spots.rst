IR hot spots: what sets them
============================

Sign-off's IR map of the power-virus run on the layout of run
``closure_1_eco`` (``make ir-report``) puts the worst drop of each rail at
the eastern SRAM column (x = 156 to 173 um): 10.20 mV on VDD at the timing
state SRAM, 10.07 mV at lookup way 0 and 9.94 mV at the sequence state SRAM,
against 7.8 to 8.7 mV in the logic beside them. The bumps stand on the
architecture's 50 um grid from 25 um inside the die's south-west corner, so
the last bump column is at x = 125 um and the column at x = 175 um would lie
on the die's edge. The segments that carry the most current in
``ir/VDD.current.csv`` are M8 segments at x = 132.6 to 136.8 um (2.7 to
4.0 mA): current leaves the bumps sideways, eastward on M8.

Sensitivity
-----------

To find which layer sets that drop, the project's own static IR estimate on
the floorplan (``flow/ir_estimate.tcl``: OpenROAD's power-grid analysis, the
bump feed points, the specification's SRAM power and the netlist's logic
power spread over the free sites) was run on the floorplan that the flow built
with the inputs of commit ``0d564c9`` (unchanged since), with one layer's resistance cut to a tenth at a time
(``set_layer_rc`` for M1 to M7 and the vias, the database's sheet resistance
for M8 and M9). The script that scaled them was a copy kept outside the
repository, run once; the figures are these:

===========================  ===========  ===========
Layer made 10 times better   VDD (mV)     VSS (mV)
===========================  ===========  ===========
none (the estimate as is)    12.94        14.73
M8 and M9                    4.80         11.62
M6                           8.80         11.93
M7                           10.84        12.02
V7 and V8                    11.42        13.13
M4                           11.23        13.66
M5                           12.18        13.16
V4, V5 and V6                12.41        14.22
===========================  ===========  ===========

The M8 and M9 straps set most of the drop, M6 and M7 some of it. The M8 and
M9 straps are 2.0 um wide with 1.0 um between them, a pair every 6.0 um: the
technology LEF gives both layers a ``MAXWIDTH`` of 2.0 um and a spacing of
1.0 um between wide straps on long runs, so no more metal fits on them.

A trial floorplan (a copy of the repository outside it, ``flow/pdn.tcl``
with M6 and M7 pairs added halfway between the existing ones over the
eastern SRAM column, three of each) took the estimate from 12.94 to
12.29 mV on VDD and from 14.73 to 14.57 mV on VSS: 5%. It was not put into
the flow.

Reading
-------

With M8 and M9 at the densest the deck allows, the drop at the eastern
column follows its distance from the last bump column. Added straps on M6
and M7 there would take about 5% off it, not clear it. The hot spots stay as
they are, and the figures stand: 1.46% (VDD) and 1.50% (VSS) at the
power-virus power on run ``closure_1_eco``, 1.82% and 1.87% scaled to 1.25
times, against 2.4% and 3%. What would clear them is a supply nearer the
column, a bump column at the die's east edge or the array's origin moved,
both fixed by the architecture, or a floorplan with that column further
west, which was not tried. Spreading
clock buffers was not tried: the map's worst terminals are the SRAMs'
own pins.

Not run: sign-off on a layout with the added straps, and the sensitivity on
the routed layout.
