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
against 47 ps); and ``make signoff`` was not run as one clean run from an
empty build folder, its stages having run in turn with the flow's digests
showing unchanged inputs.
