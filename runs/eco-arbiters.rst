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
