Arbiter change on the routed base
=================================

The ECO revision's arbitration (Interface, section ECO revision) is built by
``make eco`` as a change to the base's routed database, not as a new layout.
The patched RTL is synthesized with the project's script in a copy of the
sources (``build/eco/src``), and ``eco/patch.py`` works out which routed cells
go, which cells of the patched netlist come in and which routed loads move.
The layout stages in ``eco/`` then apply that change to
``build/layout/14_final.odb``, each saving a database of its own:

================  ===========================================================
Stage             Work
================  ===========================================================
``patch``         simulate the patched netlist and the routed netlist from the
                  same registers, ports and macro outputs; move every load of
                  a net with an old grant's function to the new grant; copy the
                  arbiters, the near flags and the cones that no routed net
                  already computes; sweep cells left without loads; check the
                  result on every register, macro input and output
``1_edit``        remove the old arbiter cells and the swept cells, create the
                  new cells with the near flags as scan flip-flops, move loads
``2_place``       legalize the new cells in the middle channel with every other
                  cell locked
``3_clock_scan``  hang each near flag on the leaf of its clock gate's tree whose
                  arrival is nearest the gate's mean, and put both into the
                  nearest scan link
``4_route``       route the touched nets incrementally
``5_repair``      extract, then repair setup and hold on the new cells and the
                  nets that the change touched or whose function changed, with
                  every other cell and net held
``6_final``       fill, final DEF, netlist and parasitics
================  ===========================================================

Figures below are from ``make eco`` at commit 89ce73a with this change, four
threads, with ``eco/rtl.patch`` of that commit and ``eco/tb.patch`` of commit
3f19256. The runs that decided the method took a one-line stand-in for the
testbench patch, which changes no source that synthesis or the layout reads,
and the last run repeated their figures exactly. The base layout was rebuilt
at commit 89ce73a (``make layout``) and is itself not clean: setup -6.0 ps at
SS and 34 pins over the slew limit after its post-route repair.

Cause and fix
-------------

The first patch rewired routed loads one at a time wherever that brought the
simulated endpoints closer to the patched netlist, with 256 and then 4,096
random patterns. It needed 71 new cells and 46 moved loads, passed its own
simulation, and failed sign-off's equivalence check::

    FAIL  equiv        4 of 6 items passed, 488 s
        fail registers: 34 of 20330 registers' next states differ from the
             synthesised netlist: u_image.image_row_ready, ...
        fail macros: 35 of 3399 macro inputs differ from the synthesised
             netlist: u_staging.gen_bank[3].u_low.u_macro/ce_in, ...

The points that differ all follow the image read grant, whose change needs a
near merge write, a merge read and an image read of matching banks in one
cycle. No random pattern reached that, so the patch kept the old grant there.
Random simulation is only a filter here, and sign-off's equivalence is the
check that counts.

The patch now does what the arbiters' kept borders allow. Every routed net
whose base function is an arbiter output, or its complement, hands its loads
outside the arbiters to the new grant, and only the root of each buffer tree
moves. The save write request counts as such a net, because the base grant
equals it and the base netlist used the request nowhere else. The four
arbiters are copied whole from the patched netlist, so all 30 old arbiter
cells are left without loads and removed.

The first runs of this patch let setup repair add buffers (99 of them, 176
cells added against the limit of 150), then only size cells, and the last one
also takes each reused value from the copy with the fewest buffers before it,
which keeps a hold buffer of ``valid4_q`` off the grant paths.

Results
-------

The figures come from ``make eco`` (stage logs in ``build/eco/layout``), from
``make eco-check``, which runs ``signoff run signoff/pdr_eco.toml --only
equiv,frozen``, and for the base from ``make eco-paths``. Slack is from the flow's own extraction at SS and FF in
both modes.

==================================  ==========  =============  ===========
Figure                              Base        ECO, before    ECO, final
                                                repair
==================================  ==========  =============  ===========
Setup, paths through arbiter cells  +18.6 ps    -170.7 ps      -107.3 ps
Hold, paths through arbiter cells   +47.2 ps    +10.1 ps       +5.5 ps
Setup WNS of the layout             -6.0 ps     -170.7 ps      -107.3 ps
Setup TNS of the layout             -6.0 ps                    -8,274.6 ps
Pins over the slew limit            34          35             35
Cells (taps and fill excluded)      77,039                     77,070
Cell area                           13,405.8                   13,410.7
                                    um2                        um2
==================================  ==========  =============  ===========

====================  ======  =====
Sign-off figure       Value   Limit
====================  ======  =====
cells_added           77      150
cells_removed         46
cells_resized         3
cells_moved           1       400
nets_rerouted         895
====================  ======  =====

The 77 added cells are the four arbiters (37 cells), the two near flags as
SDFHx1, 32 cells copied from the patched netlist outside the arbiters, most
of them the two 8-bit distances and their compares, and 6 inverters. The removed
cells are the 30 old arbiter cells and 16 base cells that fed only old grants.
Repair sized 20 cells, 3 of them the base's, and moved one base cell by a
site. The router rerouted 895 nets, most of them neighbours of the 236 nets
that the change and its repair touched. Detailed routing ended with no violation and no
antenna violation.

``equiv`` passed (6 of 6 items, with ``scan_en`` held at 0), so the changed
layout is proved equal to the patched RTL's synthesis. ``frozen`` fails as it
should without exceptions (the two flags on the clock tree, 47 placement
changes). Its ``except`` list in ``signoff/pdr_eco.toml`` names them.

The near flags went on ``clknet_leaf_13__023290_`` (arrival 365.5 ps against a
mean of 357.4 ps over the 541 flops of ``u_f4_gate``) and
``clknet_leaf_13__023289_`` (363.1 ps against 354.9 ps over 525 flops of
``u_f6_gate``). Both sit in scan chain 11, which now holds 1,272 flops with
its polarity unchanged. ``make eco-scan-shift`` traced all 16 chains of the
ECO netlist and shifted them without a mismatch (``SCAN SHIFT PASS``).

``signoff run signoff/pdr_eco.toml --only design,bench`` passed on the patched
copy of the sources (15 of 15 bench items, the five ECO runs among them), with
``bench_save_cycles`` at 5,370 against the limit of 5,632.

Open points
-----------

The ECO misses setup by 107 ps at SS on about 270 endpoints (worst
``u_staging.near6_q/D``, then ``u_f4_gate`` and ``u_f5_gate`` enables and the
bank addresses). The new grants feed the base's own logic for the F6 and F5
stalls and the merge read request, which the base built for grants straight
from registers. The worst path now runs from ``valid4_q`` through the near
merge read, the save's yield, the base's F6 to F5 stall chain and the new merge
read grant, and sizing alone recovers about 60 ps of it. Copying the patched
netlist's cones for the stall chain, or placing the new grant logic nearer its
loads, is the next step, within the 73 cells still free under the limit.

Not run on the ECO layout: the rest of sign-off (timing at sign-off's own
extraction, electrical, DRC, LVS, drop, gate simulation, coverage and
mutants), which waits on the setup miss. The
patch's random simulation passed a wrong first patch, so it proves nothing
alone. The ``except`` list of ``frozen`` names cells of this base layout, so a
new base layout needs it written again from the check's report.

Timing on the final base
------------------------

The change was made again on the final base layout (run ``base-final``, flow
of commit 3274376: bank control fenced into the middle channel, scan chains
restitched after the tree, post-route stage timed as sign-off times). The
runs below are ``make eco`` with six threads from the scripts of this
section, and ``eco-fenced`` is ``make eco`` at commit 1a5a2f8 on the earlier
fenced base, before the scripts changed.

Cause
-----

On the earlier fenced base the changed paths missed setup by 648 ps before
repair and 320 ps after it. The new arbiter cells and the complement
inverters that take over the old grant nets' loads were the patched
synthesis's small cells, where the old drivers had been sized and buffered by
the base's repair for those loads. In ``eco-fenced`` before repair::

    u_staging.u_arb0/eco__10_   INVx2   12 loads  45.5 fF  slew 292 ps
    eco_inverter_88             INVx1             27.0 fF  slew 340 ps  250 ps

The grant chain crosses the arbiters several times (the F6 write grant of
bank 6, F5 free, the F4 read request, the read grant of bank 4, ``advance4``,
the F4 and F5 clock gate enables, the fill port and the tracker), as in the
base, and each crossing now met an undersized new cell. The near flags' cones
also took the image read grant, at the borrow-in of their 8-bit distances,
from the far end of a base buffer tree: ``rebuffer19709`` (INVx1 behind a
BUFx3) at x 259.6 um, 75 um east of the cone, 172 ps of slew.

Fix
---

``eco/patch.py`` now sizes each new cell that takes over routed loads at
least like the old drivers of those loads. Where one old driver had the new
cell's function, its cell is used; otherwise the new cell gets the smallest
size of its own kind in the base netlist whose drive strength is at least
the sum of the old drivers'. It sized 13 of the 87 new cells, for example
``u_staging.u_arb0/eco__10_`` from INVx2 to INVx6 (old drivers AND2x2 and
AND2x4) and ``eco_inverter_105`` from INVx1 to INVx4 (old driver INVx4). Each
complement inverter now starts at the middle of the tree roots that it
drives, and a value that the copied cones find only further down a buffer
tree, or as deep but farther from the arbiters, is taken from its complement
through a new inverter near the arbiters. The near flags' borrow-in now comes
from the image read grant's own AND2 at x 235.0 um.

``eco/repair.tcl`` also frees the drivers of the nets that the edit gave new
loads (``valid4_q`` among them), but not those of the clock and scan nets. It
prices area low and lets setup repair go on to the ends within reach when
the worst end cannot meet, because the near flags' paths are beyond sizing
and the repair otherwise stopped after one round of sizing with every other
changed path still short. A pass that may buffer follows each round of
sizing, and it is taken back whole if it would bring the added cells past
140, which keeps 10 of the 150 for the slew and hold repair of later rounds.
It added no buffer in any run: the repair found no buffering that gained
setup on these paths. A pass that could also rebuild logic cones was tried
by hand on ``eco-final-1``'s routed database and changed nothing.

Results
-------

Setup and hold of the paths through the new cells (through the old arbiter
cells in the base) are from each stage's own extraction at SS (setup) and FF
(hold) in both modes, and the base's from ``make eco-paths``.
``eco-fenced-sized`` is the first version of these changes on the earlier
fenced base, run by hand with the stage scripts and stopped after the first
repair round. ``eco-final-1`` has the sizing and placement of the new cells
without the nearer borrow-in, the freed drivers and the repair settings.

========================  ===========  ===========  ===========  ===========  ===========
Figure                    eco-fenced   eco-fenced-  base-final   eco-final-1  eco-final-2
                                       sized        (base)
========================  ===========  ===========  ===========  ===========  ===========
Setup, changed paths,     -648.4       -239.9       +30.8        -239.6       -183.8
before repair (ps)
Setup, changed paths,     -320.2       -172.9 (1)                -221.4       -125.6
after repair (ps)
Hold, changed paths,      +10.0        +15.8 (1)    +51.8        +15.0        +12.2
after repair (ps)
Setup of the layout (ps)  -320.2       -172.9 (1)   +23.2        -221.4       -125.6
Hold of the layout (ps)   +5.6         +5.6 (1)     +5.5         +4.9         +5.5
Setup TNS of the layout                             0.0          -21.93       -5.45
(ns)
Cells added by the patch  77           79                        82           87
Cells added after repair                                         87           97
Cells (taps and fill                                69,658       69,692       69,702
excluded)
Cell area (um2)                                     12,828.8     12,833.7     12,834.9
========================  ===========  ===========  ===========  ===========  ===========

(1) after the first repair round, where the run was stopped.

In ``eco-final-2`` the repair resized 13 cells in three rounds and added 10
hold buffers, and the router routed 69 nets again around 24 new, resized or
moved cells, with no violation and no antenna violation. Against the base,
53 cells were removed (40 old arbiter cells and 13 base cells that fed only
old grants), and 4 base cells were resized: ``_055979_`` (the image read grant's AND2,
now AND2x6), ``u_staging.valid4_q``, ``rebuffer24658`` (now CKINVDCx16,
moved when legalized) and ``_083187_``. The frozen comparison's ``except``
list in ``signoff/pdr_eco.toml`` was written again for this base.

The worst paths at SS on the final parasitics of ``eco-final-2``:

=========================================  =========  ==================================
Endpoint                                   Setup      Path
                                           (ps)
=========================================  =========  ==================================
``u_staging.near4_q/D``                    -125.6     tracker row lookup, image read
                                                      grant, near compare
``u_staging.near6_q/D``                    -117.5     the same, for F6
``u_tracker.u_main_gate`` enable           -96.2      ``valid4_q``, read grant of bank
                                                      3, F4 and F5 stall chain
``gen_bank[1].u_low`` address              -93.4      grant chain into the macro
``u_staging.window_full_q/D``              -90.1      grant chain, save pointer
``u_staging.u_f4_gate`` enable             -81.6      grant chain
``u_fill_port.used_q[0]/D``                -70.8      grant chain, fill credit
=========================================  =========  ==================================

The near flags' paths cannot be mended by sizing. The image read grant leaves
its AND2 (``_055979_``) at 1,032.4 ps, after the tracker's row lookup and
the four grants, and enters each flag's 8-bit distance as its borrow-in. The
copied compare then takes 316 ps (AO332, three full adders, MAJ, XOR, AND5)
to the flag's D pin, which is required at 1,223.1 ps::

    _055979_/Y (AND2x6)         1032.4  image read grant
    eco__066033_/Y (AO332x2)    1103.9  borrow-in of distance3
    eco__066036_/CON (FAx1)     1240.0
    eco__085043_/Y (AND5x2)     1348.6
    u_staging.near4_q/D         1348.7  required 1223.1, slack -125.6

The plan loads each flag from the distance to the read pointer's next value,
and that value follows this cycle's image read grant, so the compare sits
behind the arbitration after all. Computing the compare against both the
read pointer and the read pointer less one, and choosing between them by the
grant, would put one gate after the grant. That change was made next (section
Near flags off the grant, below); it gives each flag the same value.

Sign-off
--------

``signoff run signoff/pdr_eco.toml --only
equiv,frozen,goals,slack,electrical -j 4`` on ``eco-final-2``::

    PASS  frozen       7 of 7 items passed, 295 s
            note: clock_tree: frozen.except allows 2 changes
            note: placement: frozen.except allows 54 changes
    PASS  equiv        6 of 6 items passed, 535 s
    PASS  electrical   13 of 13 items passed, 913 s
    FAIL  slack        35 of 36 items passed, 918 s
            fail setup/func/SS: -0.12534 ns (at least 0), u_tracker.row3_q[6]$_DFF_P_/QN
                 to u_staging.near4_q$_DFF_P_/D; 243 of 44020 endpoints miss, by 5.427 ns in all
    ERROR goals        2 of 4 items passed, 0 s
            error bench_save_cycles: this run measured no figure bench_save_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...

Sign-off's setup slack equals the flow's (-125.3 ps against -125.6 ps), and
its hold is +7.1 ps at FF. The two goal errors are figures that only the
bench and placement checks measure, which this partial run left out. The
change's own goals pass:

====================  ======  =====
Sign-off figure       Value   Limit
====================  ======  =====
cells_added           97      150
cells_removed         53
cells_resized         4
cells_moved           1       400
nets_rerouted         861
====================  ======  =====

Not checked
-----------

Paths into the staging macros (the address and write data rows above) are
timed with the macros' typical-only views, so their slack is an estimate.
The changed layout misses setup, so the rest of sign-off was not run on it
(DRC, LVS, drop, routing, antennas at sign-off, gate simulation, coverage and
mutants). ``make eco-scan-shift`` and the ECO bench were not run on this
layout. The comparison on the earlier fenced base (``eco-fenced-sized``)
stopped after one repair round, and its figures are the stage's own. The
buffering pass never reached its budget, so its taking back was not seen on
this design, only in a scratch session with stand-in commands.

Near flags off the grant
------------------------

The runs of this section are ``make eco`` with eight threads on the same
final base (its database unchanged), each with the scripts of the commit
that followed it: ``eco-e4-select`` and ``eco-e4-logic`` with the first two
changes below, ``eco-slvt`` at commit e836c90 with all three.

Cause
-----

``eco-final-2`` missed on two kinds of path. The near flags' 8-bit distance
took the image read grant as its borrow-in (above). The grant chain's paths
missed by 45 to 96 ps: the copied cones of the near flags had hung the
compare's row bits on the tracker's row register ``u_tracker.row3_q[6]``,
whose tree (``rebuffer24658`` and on) is also the grant chain's start, and
each new arbiter cell put about one gate more on the chain than the base's
``AND3`` grant.

Fix
---

* ``eco/rtl.patch``: each flag compares its row with the read pointer for
  both outcomes from registers, a distance of 0 to 7 (no image read in this
  cycle) and of 1 to 8 (one read), and the image read grant only selects
  between them. The flag's value is the same as before. ``eco-e4-select``
  wrote the compares as subtractions, which synthesis built as a ripple of
  eight ``FAx1`` from the read pointer (-55.6 ps at ``near6_q``). In
  ``eco-e4-logic`` they are plain logic: the three low bits give a borrow,
  and the five high bits are compared with the pointer's high bits or those
  plus one. Kept nets hold the select after the compares through
  synthesis.
* ``eco/patch.py``: the cones copied for the near flags alone take each
  value from its copy nearest the arbiters, however deep in its buffer
  tree, so that their wires load no tree root on the grant paths.
* ``eco/repair.tcl``: the ECO's repair may swap the free cells on the
  changed paths to SLVT. The base's repair leaves SLVT out to save leakage;
  the change cannot rebuild the base logic around the new grants, and the
  specification allows SLVT in up to 32% of the cells.

Results
-------

Setup and hold of the changed paths are each stage's own figures at SS
(setup) and FF (hold), both modes, on the flow's extraction, as above.

========================  ===========  =============  =============  ===========
Figure                    eco-final-2  eco-e4-select  eco-e4-logic   eco-slvt
========================  ===========  =============  =============  ===========
Setup, changed paths,     -183.8       -165.7         -267.6         -267.6
before repair (ps)
Setup, changed paths,     -125.6       -103.0         -41.1          +6.4
after repair (ps)
Hold, changed paths,      +12.2        +20.1          +15.2          +12.4
after repair (ps)
Hold of the layout (ps)   +5.5         +6.7           +4.4           +4.7
Setup TNS of the layout   -5.45        -3.65          -0.38          0.0
(ns)
Cells added by the patch  87           105            114            114
Cells added after repair  97           115            126            126
========================  ===========  =============  =============  ===========

The plain compares cost nine cells more than the subtractions. Before
repair ``eco-e4-logic`` reads worse than ``eco-e4-select``; its paths
before repair were not read. After repair the remaining
misses of ``eco-e4-logic`` were on the grant chain (-41.1 ps at the enable
of ``u_image.u_patch_gate``, -40.0 ps at ``window_full_q``, -32.8 ps at the
enable of ``u_tracker.u_main_gate``) and one save path launched by
``near4_q`` (-22.8 ps). The SLVT swaps closed them. In ``eco-slvt`` the
buffering pass was taken back twice, once with 468 cells added against 24
left and once with 224 against 14, and added none.

The slack of ``eco-slvt``'s layout at sign-off, ``signoff run
signoff/pdr_eco.toml --only equiv,frozen,goals,slack,electrical -j 6``::

    PASS  equiv        6 of 6 items passed, 448 s
    PASS  electrical   13 of 13 items passed, 470 s
    FAIL  slack        36 of 37 items passed, 473 s
            fail pending/*: nothing fails under the pending row pdr_eco:slack: remove the row
    FAIL  frozen       5 of 7 items passed, 292 s
            fail placement: 5 changes: _055803_ (was 187.272 52.65 R180, is 187.272 52.92 MY), ...
            fail listed: 1 frozen.except names that match no change: rebuffer24658
    figures: period_ns=0.952 setup_slack_ns=0.006504 hold_slack_ns=0.004836

Setup is +6.5 ps at SS and hold +4.8 ps at FF at sign-off, against +6.4 ps
and +4.7 ps in the flow. The slack check failed only on the pending row of
the old miss, which was then removed. ``frozen`` failed on the except list
written for ``eco-final-2``: repair resized 40 base cells on the changed
paths, and legalizing moved five of them (``u_staging.valid4_q`` among
them) by at most 0.76 um in x and 1.35 um in y, where ``rebuffer24658`` no
longer moves. The list now names these five. The two goal errors are figures that
only the bench and placement checks measure, which this partial run left
out.

====================  ======  =====
Sign-off figure       Value   Limit
====================  ======  =====
cells_added           126     150
cells_removed         53
cells_resized         40
cells_moved           5       400
nets_rerouted         904
====================  ======  =====

On the ``eco-slvt`` layout the project's own scripts gave: ``make
eco-scan-shift`` SCAN SHIFT PASS on all 16 chains (chain 4 with 1,272
flops); ``make eco-clock-tree`` PASS at both corners, with ``near4_q`` at
358.2 ps and ``near6_q`` at 354.4 ps at SS (registers 347.0 to 403.8 ps),
211.4 and 206.4 ps at FF; ``make eco-slvt`` 44 SLVT cells, 0.06% of 70,058;
``make eco-xcheck`` and ``eco-xcheck-without-reset`` pass (the latter fails
as it should without reset); ``make eco-bench`` passes all 12 runs with the
arbitration check bound. The clock tree script's named-register listing
failed as it should on a pattern that matches no clock pin (``make
eco-clock-tree ECO_NEW_REGISTERS='u_staging.near4_q* u_staging.no_such_flop*'``).

.. image:: ../doc/images/eco_cells.png

The picture shows the 114 cells of the patch in ``eco-slvt`` (the four
arbiters, the near flags and their compares, the complement inverters) and
the 180 nets on them, from x 130 to 330 um and y 10 to 110 um, with every
other cell and wire left out: the staging row below, the log macros above
and the middle channel's fence in grey. ``make eco-picture`` drew it with
``openroad`` from the ECO layout's final DEF (``eco/picture.tcl``); the
repair's hold buffers are not among the cells drawn.

Mutants beyond the default draw
-------------------------------

Sign-off draws its mutants over the whole design, and its default draw put
two in the arbiters of ``eco-slvt``'s sources, both caught (``signoff run
signoff/pdr_eco.toml --only mutants,coverage,gatesim,rtl,structure,crossings,lock
-j 4``: mutants 30 of 30 and 20 of 20, gate simulation 24 of 24 runs,
coverage passes). Three more draws, ``--only mutants --seed N`` for N = 1, 2
and 3, each passed the bars, with these survivors:

====  ========================================================  ===============================
Seed  Survivor                                                  What catches it
====  ========================================================  ===============================
1     bit 0 of the read pointer's high bits plus one inverted   ``make eco-bench``: 4 of 12 runs
      in ``u_staging.near3_read`` (the near read flag with an   fail on a hand-made copy of the
      image read in the same cycle)                             mutant (the arbitration check
                                                                sees the wrong grant)
1     ``u_tracker.discard3_q`` stuck at 1 in ``~discard3_q``,   nothing: the base bench and the
      the interlock's ``f3_placed``                             ECO bench both pass on a
                                                                hand-made copy
2     ``u_reset_sync.test_mode`` stuck at 0 in the reset        not tried
      bypass
====  ========================================================  ===============================

The first is in the change. Sign-off's bench cannot bind the arbitration
check, and at the ports a wrong near flag only moves a merge and a save write
by a cycle each, with the same image, so no port check of the bench sees it.
The second is in the base's logic: with it, a fill that is discarded in F3
also holds the image read of its row for a cycle, which only delays the
image. The third is in the base's reset synchronizer, whose bypass acts only
with ``test_mode`` high, which no bench run drives. These are weaknesses of
the bench and are listed in the README's open work; no test was added for
them.
