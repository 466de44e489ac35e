Integration notes
=================

The chip carries eight ``pta_slice`` blocks, one for each 200GbE port. Each
sits between its port's MAC, the chip's time unit and the host event queue,
and has a register port on its own clock. This document tells you what the
chip top must provide and where each hand-off view comes from. The ports,
registers and event words are in the Interface document.

Views
-----

``make handoff`` builds every view from the routed database of the flow
(``6_final.odb`` with its GDS) and from the sign-off run on it. Large views
stay under ``build/handoff``. Views under 2 MB are also copied to
``handoff/`` for the repository, except netlists, layout and parasitics,
which are never committed. ``handoff/MANIFEST.txt`` lists every view with
its size, digest and the line that says how it was made, and each view
that has room for a comment carries that line too.

================================  ==================  =====================================================
View                              Committed           How it is made
================================  ==================  =====================================================
``pta_slice.gds``                 no                  The flow's GDS. The SRAM cells are empty, because
                                                      the kit's fakeram macros have an abstract only.
``pta_slice.lef``                 yes                 ``write_abstract_lef -bloat_occupied_layers``. Every
                                                      layer from M1 to M9 is blocked over the whole block.
``pta_slice_SS.lib``, ``_TT``,    yes, if under 2 MB  ``write_timing_model``, one OpenROAD session for each
``_FF``                                               corner with that corner's cells and SPEF alone
``pta_slice.v``                   no                  The flow's ``6_final.v``: logic cells only
``pta_slice.pg.v``                no                  ``write_verilog -include_pwr_gnd``: every cell with
                                                      its supply pins, taps, fill and decap included
``pta_slice.scan.v``              no                  The synthesized netlist (``1_synth.v``) after the
                                                      scan flop swap, before the chains are stitched
``pta_slice_SS.spef``, ...        no                  Sign-off's parasitics when its run read this
                                                      database, else OpenRCX with the kit's rules, one
                                                      session a corner
``pta_slice.func.sdc``,           yes                 ``constraints/pta_slice.sdc`` read in OpenSTA for the
``pta_slice.shift.sdc``                               mode, with all three corners and their SPEF loaded,
                                                      and written back by ``write_sdc``
``pta_slice.port_registers.txt``  yes                 The registers at the far end of each port group's
                                                      paths, found by OpenSTA, and where they sit
``pta_slice.scan.json``,          yes                 Each chain traced through the database, port to
``pta_slice.scan.txt``                                port, and held against the flow's stitching report
``pta_slice.supply.txt``          yes                 Bumps, feed points and grid from the database,
                                                      power and drop from the sign-off report
``MANIFEST.txt``                  yes                 Every view with its size, digest and origin
================================  ==================  =====================================================

Each step checks its own output and fails when it is missing or wrong: the
LEF must have ``VDD`` and ``VSS`` pins on M9 and a pin for every port, the
SDCs must stand alone (no ``source``, path, variable or procedure of a
tool) and, once the tree is built, count every port delay from a reference
pin, the timing models must time every functional port, carry the clock
insertion delay and be faster at FF than at SS, and every scan flop must be
on a chain. The supply view fails
when there is no sign-off report for this very database, because its power
and drop figures come from there. ``make handoff`` builds every view before
it fails, and prints which were built. ``make handoff-bad`` runs the LEF,
SDC and Liberty checks on a damaged copy of each view, and fails unless
each check fails.

To try the views on an earlier stage, name it, and write elsewhere:

::

   make handoff HANDOFF_STAGE=4_cts HANDOFF_PARASITICS=placement HANDOFF_OUT=/tmp/handoff

``HANDOFF_PARASITICS=placement`` times the SDC and the models on placement
estimates where no SPEF exists. Views of any stage but ``6_final`` are never
copied to ``handoff/``.

The SDCs carry every figure resolved. The port delays count from the
register clock pin nearest the mean clock arrival at every corner
(``-reference_pin``), as sign-off counts them, so they name pins of the
routed netlist and serve it alone. The exceptions are written without the
reasons that ``constraints/pta_slice.sdc`` gives beside each one. The
timing models are written from a copy of the functional SDC without the
port drivers, because ``write_timing_model`` would count the driver of the
clock port into every arc. Their clock source latency is zero, and each
clock pin carries the block's own insertion delay, so that your tree
builder can balance the block against the chip's registers.

Clocks and resets
-----------------

================  ===========  ==========  ==================================================
Port              Frequency    Edge        Notes
================  ===========  ==========  ==================================================
``core_clk``      1.0625 GHz   south, mid  Everything but the register front end
``reg_clk``       250 MHz      south       Register port, asynchronous to ``core_clk``
``core_rst_n``    reset        south       Asynchronous assertion, at least 20 ns low
``reg_rst_n``     reset        south       Asynchronous assertion, at least 20 ns low
================  ===========  ==========  ==================================================

Drive each clock as ``BUFx4_ASAP7_75t_R`` would. Setup uncertainty is 30
ps and hold uncertainty 8 ps, and the block takes 5% on-chip variation on
both edges. The specification places the block's port registers within
30 ps of the mean arrival of their clock, and the port budgets below count
from that mean. In run ``closure_2_grid_eco`` they lie within 21.4, 22.0
and 24.6 ps at SS, TT and FF by the project's check, and sign-off measures
their spread as 42.1 ps against its limit of 47.05 ps. The skew between
the block's mean arrival and the register
at the far end of a port path is yours, and counts against the delay
outside the block.

The block has its own reset synchronizers, so you can drive both resets
straight from the chip's reset controller. Inside the block, assertion
reaches every synchronizer and gated output within 1,882 ps
(``core_rst_n``) or 8 ns (``reg_rst_n``) of the pin. ``csr_ack``, which
the core reset gates as well, falls within one ``reg_clk`` period less
its output delay of ``core_rst_n`` falling. Release needs no timing from
you, because the synchronizers retime it.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, to
which the port registers are held, and every port expects to be driven by
``BUFx4_ASAP7_75t_R`` and loaded with about 4 fF. The delay outside the block is yours: the launching register's
clock-to-output, the wire, any repeaters and the skew to the block's mean
arrival, or the same back to the capturing register.

==============================  ==================  ========================  ================  ================================
Ports                           Pins                Delay outside the block   Time left inside  Port registers
==============================  ==================  ========================  ================  ================================
``rx_*`` inputs                 west                376 ps                    535 ps            ingress, north-west block
``rx_tready``                   west                423 ps                    488 ps            ingress, north-west block
``ptp_time``, ``ptp_alarm``     north, west end     612 ps                    299 ps            north-west corner, by the pins
``evt_*``                       east                471 ps                    440 ps            event queue, north-east corner
``csr_*`` (``reg_clk``)         south               2.0 ns                    1.97 ns           register front end, south band
``scan_*``                      south               30% of the period         the rest          first and last flop of a chain
==============================  ==================  ========================  ================  ================================

The time unit is across the die from most slices, so ``ptp_time`` and
``ptp_alarm`` have the shortest budget inside. Their capture and launch
flops sit at the block's north-west corner near the pins, and ``ptp_time``
reaches them through at most an enable mux. ``pta_slice.port_registers.txt``
gives, for each group, how many registers the ports reach, where they sit
and how far they are from the group's pins.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, at most 1,000
flops each. Chain 15 holds the ``reg_clk`` flops, and the other fifteen
are on ``core_clk``. ASAP7 scan flops have only an inverted output, so each
cell holds the bit shifted in inverted or not according to its place in
the chain. ``pta_slice.scan.json`` gives each chain's cells in shift order,
from ``scan_in`` outwards, with that inversion, and ``pta_slice.scan.txt``
the length of each chain and whether its output is inverted.

=======================  =======================================================
Signal                   Shift protocol
=======================  =======================================================
``scan_mode``            1 throughout the test; each reset pin then drives its synchronizer's outputs
``scan_en``              1 while shifting, 0 for the capture cycle
``core_rst_n``,          high while shifting
``reg_rst_n``
``core_clk``,            10 ns (100 MHz) from the tester, rising edge active
``reg_clk``
``scan_in``              changes 1 to 3 ns after the rising edge
``scan_out``             strobed 7 ns after the rising edge
=======================  =======================================================

If your test access shares pins between slices, keep the wires from your
pins to the block's ``scan_*`` pins within the shift timing above.

Power
-----

The block takes its supply from a bump array at 50 um pitch over the whole
block, VDD and VSS alternating in a checkerboard, starting 25 um inside the
die's south-west corner. Each bump feeds the block's M9 straps inside a
20 um square centred on it, where they cross M8 straps of the same rail.
The supply pins are those M9 straps, 2 um wide at a 6 um pitch, and M8 and
M9 carry power only, so signals stay on M2 to M7. ``pta_slice.supply.txt``
lists the bumps with their feed points, the grid by layer and the power
and drop of the power-virus run. ``signoff/pta_slice.sources.toml`` holds
the feed points as sign-off reads them, and ``flow/bump_sources.tcl``
writes them for a given outline.

The IR limit is 3% per rail at 1.25 times the power-virus power, which is
2.4% at that power, shared between the block and the chip's own bump and
package drop. The block's own drop is given in ``pta_slice.supply.txt``,
and what is left of 2.4% is the chip's. Place the bumps on the block's
grid as above, since the block's drop was analysed with them there.

Status
------

``make handoff`` built every view from the routed design of run
``closure_2_eco`` (release 1.0), which sign-off passes, with sign-off's SPEF of each
corner, and every view's check passed. The small views are in ``handoff/``
with ``MANIFEST.txt``; the GDS, netlists and SPEF are in ``build/handoff``.
The port registers lie within 22.7 ps (SS), 22.9 ps (TT) and 25.2 ps (FF)
of their mean clock arrival by the project's check, and within 47.0 ps by
sign-off's measure. Setup at SS (+0.4 ps) and hold at FF (+1.7 ps) leave
thin margins for flat timing at the chip top, and both are estimates,
because the SRAM paths are timed with the kit's typical-only SRAM view (one
operating condition at 0.7 V and 25 C, used at every corner with a 10%
cell derate in place of 5%). Reading the SPEF left 1,082
drivers unannotated, which were not looked into.

The current flow adds M6 straps of each rail over the two eastern SRAM
columns (the grid stage) and builds run ``closure_2_grid_eco``, whose
worst static drop in the power-virus run is 7.94 mV (VDD) and 8.23 mV
(VSS) against the 1.50% (10.48 mV, the worse rail) given in
``pta_slice.supply.txt``,
with sign-off's port register spread at 42.1 ps, setup +1.0 ps at SS and
hold +2.8 ps at FF (estimates, as above). The views have not been rebuilt
from that layout:
``make handoff`` after ``make signoff`` does so, and until then the LEF's
obstructions, the grid table and the timing views are those of
``closure_2_eco``.
