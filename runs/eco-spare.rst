eco-spare-first, eco-spare: the arbiter ECO on the base with spares
===================================================================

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
