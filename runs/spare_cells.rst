Spare cells
===========

Release 1.2 puts spare cells at every level (doc/plan.rst, Spare cells). The
placement stage inserts them after repair and before detailed placement,
fixed and do-not-touch, and ``scripts/check_spares`` measures them.

Placement trials
----------------

The insertion was first run on release 1.1's placed databases (C2's
``4_place.odb``) with ``flow/spares.tcl``, followed by a detailed placement:

- Bank: 7 groups of 22 cells, at x = 15.75 um and every 24.26 um in y, in
  the logic west of the macro column. Detailed placement moved other cells
  by 1.4 um at most. 154 spares, 2.04% of 7,563 logic cells.
- Top: 12 groups of 11 cells, three each in the west region, the east
  region, the north strip over station 2 and the channel over station 1.
  Detailed placement moved other cells by 0.5 um at most.
- Engine (on a copy of C2's routed database, for the measure only): 10
  groups of 40, 2.03% of the logic cells, farthest logic cell 27.6 um from
  a whole group.

``check_setup`` lists the spare flops' clock pins as unclocked, since they
are tied low. Sign-off's early run on the placed bank with spares passed
``constrained`` (0 register clock pins without a clock), so sign-off takes a
tied clock pin as constant and the spares need no entry there.

Bank built with spares (run T17)
--------------------------------

The bank was built from synthesis to its routed views with the spare cells
(flow as at commit 9c152eb), and signed off in its scratch folder. Every
check passed but ``rebuilt``, which found no hand-off tables there (none
were written), and ``lock``, which had no lock to compare. ``structure``,
``equiv``, ``rtl`` and ``gatesim`` passed with the spare flops and gates in
the final netlist and no entry for them; their outputs are open, not
constant outputs that drive anything.

.. list-table::
   :header-rows: 1

   * - Figure
     - C2 (release 1.1)
     - T17 (spares)
   * - Setup at SS, sign-off
     - +18.3 ps
     - +9.8 ps
   * - Hold at FF, sign-off
     - +11.2 ps
     - +14.3 ps
   * - Setup after the route stage
     - +18.9 ps
     - -54.5 ps
   * - Spares, share, farthest logic cell (``check_spares`` on 6_final)
     - none
     - 154, 2.04% of 7,566, 20.8 um (bar 30)

The same lookup path (``b2_request[39]`` to ``b3_write_macro[1]``, 16 to 17
levels) leads in both. Placement and the tree stage read the same slack
(+33.7 and +13.4 ps against +12.3), but repair at global routing took C2's
path from -70.4 to +5.5 ps and T17's only from -31.6 to -24.2, and the
route left it at -54.5. The ECO round, aimed at the flow's 10 ps margin,
stopped at +9.8 ps. The spare groups stand at x = 13 to 18 um, beside the
lookup's cells (x = 20 to 29 um), which did not move. So the round now aims
at 20 ps (``flow/eco.tcl``); the release build shows what that gives.
