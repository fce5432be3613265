set-aside: fills of other rows pass a fill that waits for a record
==================================================================

Release 1.4 parked a fill that waited for an early record beside F3. The
parked fill kept its fill buffer entry, and while any fill was parked, F3
parked every later patch as well, whatever its row, to keep the patches in the
order of their fills. One waiting fill and three later patches of other rows
then held all four entries, and ``fill_ready`` stayed low until the record was
freed. Every fill that returned meanwhile waited at the port, merges included,
and a fill whose row was in the window missed it.

The failing case
----------------

With 900 image rows and a hold-back of 40, tags 90 to 94 patch rows 600 to
604 early and are recorded again for rows 700 to 704. The second patches of
tags 90 to 93 take the four spares, and the second patch of tag 94 waits for
its own record. Tags 80 to 82 then send early patches of rows 800 to 802, and
a fill of tag 99 for row 300 comes two edges before the save beat that lets
row 300 leave. The bench's new ``holdup`` test (in the ``fills`` run) plays
the case. On release 1.4's RTL (commit ba52302) it fails::

    FAIL  test=fills,tags=192   ERROR: cycle 7588: holdup: fill_ready low at +212
          with 3 fills in the unit, of which only the second fill of tag 94 waits
          for a record

Its later errors report the patches of rows 800 to 802 written only at +680 to
+686, and the fill of tag 99 accepted at +676, after row 300 had left, and
written as a late patch. The other eleven runs passed on that RTL except
``patch``, whose ``park`` test had required the old order (below).

The mend
--------

F3 now parks a fill only when it waits for a record itself (an early patch
whose tag holds its record, with every spare in use) or when an older parked
fill has its row, merge or patch alike, so that the later fill still lands
last in each lane. Every fill of another row passes the parked fills and
frees its entry. Patches therefore keep the order of their fills within a row
but not across rows, which the image does not need, and the interface now
says so (Image writes). A parked fill goes back to F3 once its row is saved or
a record is free for it (its own tag's record or a spare), unless an older
parked fill has its row, and of those the oldest goes first. The port stops
only while all four entries hold parked fills, which is contention for the
records, and the interface states it with the credit that each such fill
keeps (Handshakes and credits).

The ``park`` test's two blocks that required patches of other rows to wait
behind a parked fill now require them to be written at once. On release
1.4's RTL the ``patch`` run then fails with "early patch of tag 40 on row 104
not written at once past the parked fill of row 900, row written 0 times".
On the new RTL all 12 runs pass in Verilator, and the ``fills`` run passes in
the four-state simulator (the whole four-state ``make sim`` was not run).

The pipeline model parks by the same rules and checks the patch order per
row (``make model``: all six runs pass, the pipelines in 123 to 135 s). A copy
in which a fill of a parked fill's row passes fails the per-row order check,
and with that check removed fails the image check. A copy with the old rule
fails the new assertion that no fill of another row that needs no record is
parked. The model also shows that a fill tried again is never parked again,
so that cover became an assertion.

Layouts
-------

Every base stage ran again from synthesis with ``PNR_THREADS=8``. Figures are
the flow's own after its last stage, and sign-off's slack check where named.

==========================================  ==========  ==========  =============================
Base layout                                 Setup       Hold        Result
==========================================  ==========  ==========  =============================
first, flow as released                     +33.0 ps    +11.0 ps    sign-off electrical fails on
                                                                    the test_mode port net (348
                                                                    ps, limit 320); ECO patch
                                                                    164 cells and a loop
no logic rebuilt by any repair              -51.9 ps    +12.3 ps    not kept
arbiter input nets kept, case ports         +31.4 ps    +9.3 ps     sign-off slack and electrical
repaired after routing (released)           (sign-off)  (sign-off)  pass; ECO patch 109 cells
==========================================  ==========  ==========  =============================

On the first base the arbiter ECO's patch took 164 cells against the change
order's 150. The base's repair had written the request logic anew across the
arbiters' border (1,181 rebuilt cells against 580 on release 1.4's base), so
the requests had no net of their own, and the patch copied their cones from
the patched synthesis (39 cells for arbiter 3's read grant alone). Matched
against the synthesized netlists instead of the routed ones, the patch takes
109 cells on this RTL and 103 on release 1.4's, so the growth came from the
layout. Its change also closed a loop: a routed net after a moved grant load
fed the new grant's cone. ``eco/patch.py`` now finds such a loop in its own
check of the changed netlist and matches again without the nets that closed
it (one extra match on that base, one more cell). A first form that barred
every net after every moved load cost 11 cells on release 1.4's base.

Repair with no logic rebuilt anywhere left the base at -51.9 ps on the
tracker's main clock gate enable, so the flow keeps only the 16 nets that
enter the arbiters from outside (``flow/repair.tcl``, from placement repair
on). The ECO edit releases them. The post-route repair now also covers the
nets of the ports that the modes hold by case analysis, as the 1.15 GHz grade
already did, which mended the test_mode port net.

The ECO revision on the released base
-------------------------------------

The patch took 109 cells on the released base, and the first ECO layout
ended at -50.7 ps of setup (-200.6 ps before its repair). The worst path ran
from ``u_staging.row6_q[1]`` through arbiter 3's new read grant, an OA211x2
that drove the loads of three old roots of the grant (129.7 ps slew, 80.8
ps), and on through the base's logic to the tracker's main clock gate
enable::

    u_staging.row6_q[1]$_DFF_P_/QN     SDFHx1    78.1   433.7
    _068814_/Y                          AND3x4    46.6   514.9   kept request net
    u_staging.u_arb3/eco__13_/Y         OA211x2   80.8   623.0   fanout 9, 28.9 fF
    remap27709/Y                        AO22x2    53.2   676.2
    ...
    u_tracker.u_main_gate.u_icg/ENA               22.2  1096.1   required 1045.0, slack -51.1

The base's repair had spread those loads over three drivers near them.
``eco/patch.py`` now gives each old root of a new net that takes over
several roots a buffer of its own, started at the old driver and sized like
it (13 buffers, 122 cells in the patch), which left -37.1 ps. The rest of
the late paths ran on through base cells whose nets kept their function, so
the repair held them. It now frees the base cells on the late paths through
the change for sizing as well (583 cells freed), and the first round ended
at +25.3 ps of setup and +9.4 ps of hold, with 138 cells added in all.

Tried on the way and dropped:

=================================================  ==================  =============
ECO form                                           Setup after repair  Cells added
=================================================  ==================  =============
patch as released in 1.4                           -50.7 ps            123
root buffers                                       -37.1 ps            137
root buffers, none for a root with one load        -44.2 ps            139
root buffers, logic rebuilt in the repair          no change           137
root buffers, late base cells pulled to their      -102.2, -55.6 ps    137
nets' middle
root buffers, base with a 60 ps post-route margin  -4.2 ps             141
(base +38.2 ps)
root buffers, late base cells freed for sizing     +25.3 ps            138
(released)
=================================================  ==================  =============

The frozen comparison now excepts 80 cells (``make eco-frozen-list``): 45
base cells moved, 21 resized and moved (the staging register
``u_staging.valid4_q`` among them), 11 removed and the two near flags, and
113 base cells are resized in place. Its new cells and their nets:

.. image:: ../doc/images/eco_cells_set_aside.png
   :width: 600
   :alt: ECO cells and nets on the base of run set-aside

The metal revision on the released base
---------------------------------------

The metal change takes the logic reset for its new flag from the one net
that carries it, driven by an AO21x1 180.7 um from the changed registers.
Its first layout passed its own timing stage with two slew misses that
sign-off's electrical check judges (``spare_17_oai21_0/B`` at 403 ps and
``_069311_/Y`` at 366 ps, limit 320 ps). The mapping now places the gates of
an input more than 60 um away at the changed registers and repeats the input
through an even number of spare inverters at most 90 um apart (four INVx2
here, spans of 2.1 to 75.7 um, worst slew 152 ps), and the timing stage
fails on any slew or load miss, which it did on the first layout. The flag is
``spare_02_flop_0`` on the ungated leaf ``clknet_leaf_171_clk``, and its
rerouted nets stay on M1 to M3 (four of them had M4 wires in the base), so
M5 joins the layers that its frozen table holds unchanged (``make
metal-frozen-list``).

.. image:: ../doc/images/metal_cells_set_aside.png
   :width: 300
   :alt: Spare cells used by the metal revision on the base of run set-aside
