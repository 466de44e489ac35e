Release 1.0
===========

``signoff run signoff/pta_slice.toml -j 6 --release`` ran on the layout of
run ``closure_2_eco`` (clock tree and routing at commit ``a27302e``, ECO and
final stages at commit ``153fe36``), with the repository at commit
``0bee46f`` and ``signoff/pending`` empty. Its verdict:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pta_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the figures recorded in ``runs/signoff.csv`` were
compared, and all 20 passed. The project's own checks passed on the same
layout in ``make signoff`` (``closure_2.rst``).

What the release does not settle, as the README lists: the IR hot spots at
the east SRAM column are not cleared (``ir_hot_spots.rst``); the margins are
thin (setup +0.4 ps at SS, hold +1.7 ps at FF, sign-off's port skew 47.0 ps
against 47 ps).

``make signoff`` was first run stage by stage, with the flow's digests
showing unchanged inputs. At commit ``067a8ec`` it rebuilt every stage from
an empty build folder: the first invocation built every stage through fill
and stopped at the grid stage, run with three pairs, which the committed
flow does not add, and the later ones ran the pass-through, the ECO, the
final stage and sign-off, which gave SIGNOFF PASS with the 20 recorded figures compared and
passed, and the project's own checks passed on it (port register spread
22.7, 22.9 and 25.2 ps at SS, TT and FF, as before), so the release layout
is the one that a clean checkout builds. The
``--release`` run itself was not repeated on that rebuild.

Since then the flow adds M6 straps over the eastern SRAM columns in the
grid stage and slows two named cells in the ECO stage (commits ``9799c4a``
to ``993ed3a``, ``ir_hot_spots.rst``), so ``make signoff`` now builds a
different layout, run ``closure_2_grid_eco``, on which sign-off gave
SIGNOFF PASS with ``--record`` (``runs/signoff.csv`` now holds its
figures). Release 1.0 stays the layout of ``closure_2_eco`` at commit
``0bee46f``: the ``--release`` run has not been made on the new layout,
and ``make handoff`` has not rebuilt the views from it.
