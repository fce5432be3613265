eco-spare-first, eco-spare, eco-budget: the arbiter ECO on the base with spares
===============================================================================

The ECO revision of the bank arbiters was made again by ``make eco`` on each
base with spares (see ``spare-cells.rst``), with no change to its scripts.
Its frozen exceptions name cells that the base's repair generated, so they
were written again for each base by ``make eco-frozen-list``
(``eco/frozen_list.py``), which reads the base's and the ECO's final DEF,
lists the base cells that the ECO removed or moved, and fails when
``signoff/pdr_eco.toml`` names others. On release 1.0's two layouts it gave
the 21 committed names; with resized cells counted as well it failed, as it
should, since a cell resized in place keeps its placement.

eco-spare-first
---------------

On ``spare-first`` a spare cluster stood beside the arbiters. The ECO's new
cells found no free site there: legalizing moved 29 of them over up to 12
rows, ``eco_inverter_130`` (INVx13, 36 loads) by 7.4 um. The repair ended
15.6 ps short of setup::

    u_tracker.u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1046.06 1061.69  -15.63 (VIOLATED)
    u_staging.gen_bank[3].u_low.u_macro/wd_in[11] (fakeram7_64x256) 1131.19 1137.16   -5.97 (VIOLATED)

The worst path runs from ``u_staging.window_full_q`` through arbiter 2's new
grant and that inverter, whose input wire alone took 26.6 ps, to the
tracker's main clock gate. Equivalence and the frozen comparison passed (27
exceptions, one of them the spare gate that legalizing moved). The fix was in
the base: the spare clusters now keep 4 um clear of the arbiters.

eco-spare
---------

On ``spare-base`` the patch added 144 cells (116 on ``spare-first``, 114 on
release 1.0's base): the routed base differs in which loads share a net, so
43 base cells were left without loads and the new grants needed more
complement inverters. The repair's setup buffering, which counts against
the 150 cells that the change order allows less a reserve of 10, then added
nothing, but its hold and slew passes added 10 cells (see below).

==================================  =================  =================
Figure (flow, final stage)          eco-spare-first    eco-spare
==================================  =================  =================
Cells added by the patch            116                144
Base cells removed                  53                 78
Base cells moved                    6                  2
Nets routed again by the change     206                290
Setup at SS                         -15.6 ps           +20.2 ps
Hold at FF                          +8.6 ps            +7.3 ps
SLVT share                          0.06%              0.11%
==================================  =================  =================

The near flags hang on leaves of their clock gates' trees at 368.1 and
369.9 ps at SS, against means of 368.4 and 375.0 ps over those gates' flops,
and join scan chain 4 (1,272 flops). ``make eco-frozen-list`` passed with 48
names, and the check was repeated after the sources moved to commit 7d2a90f
(the ECO rebuilt from its patched sources gave the same list).

Spares and the ECO
------------------

The ECO does not use the spare cells. The change order allows it new cells
and moves, and its logic, synthesized from the patched RTL, uses cell types
that no cluster holds (AND4, AO221, OA211 and others) at sizes chosen for the
grant paths, which close with less than 25 ps to spare. Mapping it onto the
spares' eight types would deepen those paths and lengthen their wires, as
``eco-spare-first`` showed for a single inverter 7.4 um away. The clusters in
the middle channel stay free instead, so that a later metal-only fix of
either revision finds cells beside the bank control.

Whole sign-off of eco-spare
---------------------------

``signoff run signoff/pdr_eco.toml -j 4`` in the clone that built
``spare-base`` and ``eco-spare`` (commit 7d2a90f for the ECO's sources,
lock compared), 22:42 to 00:43 UTC, failed on one goal::

    PASS  frozen       7 of 7 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 6911 s
    PASS  drc          3 of 3 items passed, 6989 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_added: 154 (at most 150)
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_save_cycles=5370 synth_cells=53377 ... cell_area_um2=13004 wire_length_um=1.3714e+06 power_mw=148.56 setup_slack_ns=0.020259 hold_slack_ns=0.007223 timed_endpoints=90604
    SIGNOFF FAIL pdr_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Every other check passed: setup +20.3 ps, hold +7.2 ps, shift setup
+4,903 ps, drop 2.15%, 148.6 mW, no DRC marker outside the stock rules, LVS,
equivalence with the patched synthesis, coverage 100% of lines and branches
and mutants 100% and 100%. The frozen comparison counted 154 cells added,
78 removed, 64 resized, 2 moved and 1,175 nets rerouted.

The patch itself added 144 cells, and the repair's setup buffering, which
counts against the change order's 150 less a reserve of 10, added none. The
other 10 came from its hold and slew passes, which the budget does not
count. On release 1.0's base the patch needed 114 cells and left room for
them. The miss stands in ``signoff/pending``. The next step is to count every
cell that a repair pass adds against the budget, and to find why this base
needs 30 more complement inverters and drivers for the moved loads.

eco-budget: every added cell counted
------------------------------------

Two changes closed the miss (commits 9ee7a6a and b8839c8):

- The repair stage (``eco/repair.tcl``) now counts every cell that the
  change adds, by the patch and by each repair pass, against the change
  order's 150. The slew and load repair, the hold repair and the last setup
  sizing run as trials, each taken back whole when it adds more cells than
  the limit has left, as setup buffering already was (it keeps its reserve of
  10 for the passes that follow it). The stage prints ``figure
  eco_cells_added`` and stops with an error above the limit.
- The patch (``eco/patch.py``) takes the complement of a value through a new
  inverter, where the value itself stands deeper in a buffer tree or farther
  away, only in the cones of the two new registers, for which the rule was
  written (their borrow-in had run to a far leaf and back). Elsewhere it
  takes the value where it stands. On ``spare-base`` that left 21 such
  inverters of 29 and 136 cells added by the patch instead of 144; the base
  cells removed (78) and the loads moved (111) stayed the same.

``make eco`` on ``spare-base``'s routed database (the clone that built it,
sources at b8839c8), run ``eco-budget``::

    eco edit: 136 cells added
    eco route: 280 nets routed again
    eco repair: slew and load repair added 1 cells, 137 added in all
    eco repair: 0 cells added by buffering, 137 added in all
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco repair: hold repair added 9 cells, 146 added in all
    eco repair: setup sizing added 0 cells, 146 added in all
    figure eco_cells_added 146

The flow's final stage read setup +22.9 ps at SS (+25.3 ps on the changed
paths) and hold +7.3 ps at FF, no slew or load miss, 70,404 cells and
12,985.1 um2. ``make eco-frozen-list`` then failed, as it should, because the
list named two base cells that this ECO no longer moves and lacked the one it
does (a base inverter that the repair resized, moved by one row, 1.08 um);
with the list written again (commit 2d6ac16, 47 names) it passed, and ``make
eco-check`` (``signoff run signoff/pdr_eco.toml --only equiv,frozen``) gave
``PASS equiv`` (6 of 6) and ``PASS frozen`` (7 of 7) with 146 cells added, 78
removed, 56 resized and 1 moved. The pending row for ``cells_added`` was
removed in the same commit. The ECO revision's whole sign-off on this change
is the release run (``release-1.1.rst``).

The limit's error was seen to fire once: the repair stage, run on a scratch
copy of this ECO's routed stage with the limit set to 130 in a copy of
``eco/common.tcl``, took back each pass (``slew and load repair taken back,
it added 1 cells against -6 left``) and stopped with ``eco repair: 136 cells
added against at most 130``.
