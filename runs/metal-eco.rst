Error code capture on spare cells
=================================

The metal-only revision makes ``stat_error_code`` keep the first error of a
window (Interface, section Status). It is built by ``make metal`` as a
change to the routed base with spare cells (Plan, section Spare cells),
whose base layers are taken as released: no cell is added, removed or
moved, and only the changed nets are routed again. The base of this run is
the layout ``spare-base`` of commit 5c04357, 69,501 cells with 47 spare
clusters, read from ``build/layout`` as it was handed over. The RTL change
is ``eco/error_code_rtl.patch`` (commit 5ce3d68). The layout figures are
from run ``metal-1``: ``make metal`` at commit 694732d with four threads,
and ``signoff run signoff/pdr_metal.toml --only`` on its layout. The bench
patch ``eco/error_code_tb.patch`` had not landed then, so that copy
carried the RTL patch alone (``METAL_TB_PATCH=``). The bench patch changes
no file that synthesis reads. The bench and reset check below were run again
after it landed, at the merge commit b0c897b, where the patched copy's
synthesis came out byte for byte as in ``metal-1``.

Method
------

The patched copy of the sources is synthesized with the project's script,
and the stages in ``eco/metal/`` work on ``build/layout/14_final.odb``:

================  ===========================================================
Stage             Work
================  ===========================================================
``spares``        list the spares whose inputs are all on their cluster's tie
                  net and whose outputs drive nothing, with the highest layer
                  of that tie net
``map``           simulate the patched synthesis and the routed netlist from
                  the same registers, ports and macro outputs, find the
                  registers whose next state changes, and write each as a
                  truth table over the fewest signals that a routed net or a
                  new register carries; map that module onto the spare types
                  alone; put each gate and the new flip-flop on the nearest
                  free spare of its type, and check the edited netlist by
                  simulation against the patched one
``1_edit``        move the spares' pins from their tie nets onto the change's
                  nets and the changed registers' ``D`` onto its outputs
``2_clock_scan``  hang the new flip-flop on a clock leaf within 30 um whose
                  arrival lies within 10 ps of the mean over the ``u_seq``
                  status registers, and join it to a scan link and an enable
                  net within reach
``3_route``       strip the wires of every net whose pins changed, route
                  those nets alone in a session that holds every other wire
                  as special wiring, from top layer M3 up until the router
                  leaves no violation on them, and splice their wires into
                  the patched DEF
``4_final``       database and netlist from the spliced DEF
``5_timing``      extract and time both modes at SS and FF
================  ===========================================================

Nets whose wires, or whose cluster's tie net, reach above M3 are taken only
where no lower choice is near: routing such a net again changes every mask
that its old wires used. A net or spare costs 20 um more for each layer
above M3, and the clock leaf, scan link and enable net are chosen by their
highest layer first.

The change
----------

Three registers change their next state, ``u_seq.stat_error_code[2:0]``,
and one is new, ``u_seq.error_held``. Each needs four signals::

    stat_error_code[0]/D from 4 signals: its old D, the new flag, its own
        value, the logic reset
    error_held/D from 4 signals: stat_error's D (any error), stat_done's D,
        the new flag, the logic reset

The logic reset is taken from a copy of the net that the old ``D`` logic
of ``stat_error_code[0]`` reads. The first run took the nearest net that
equalled the reset in simulation, ``_049683_``, which is
``~(_049232_ & _029773_ | net8053)`` and differs from the reset only where
the random patterns never went. Equivalence then failed::

    FAIL  equiv        5 of 6 items passed, 730 s
        fail registers: 4 of 20329 registers' next states differ from the
             synthesised netlist: spare_15_flop_1, u_seq.stat_error_code[0], ...

Each signal is now taken only from nets in the buffer tree of the routed net
or register on which it was found, and the same patterns then pass the proof.

The module of the four truth tables mapped onto 11 gates (3 INVx2, 4
NOR2x1, an OAI22x1, an AOI22x1, an OAI21x1 and an AOI21x1), and the
edited netlist matched the patched synthesis on all 25,298 registers, macro
inputs and outputs of the simulation. The spares used:

===================  =========  ==============================  ========  ========
Spare                Type       Role                            Distance  Tie net
===================  =========  ==============================  ========  ========
spare_15_flop_1      SDFHx1     the new flag ``error_held``     9.8 um    M3
spare_15_inv_2       INVx2      gate ``_08_``                   10.0 um   M3
spare_15_inv_0       INVx2      gate ``_09_``                   16.2 um   M3
spare_15_nor2_1      NOR2x1     gate ``_10_``                   2.5 um    M3
spare_15_nor2_0      NOR2x1     gate ``_11_``                   10.5 um   M3
spare_11_nor2_0      NOR2x1     gate ``_12_``                   9.3 um    M4
spare_15_oai22_1     OAI22x1    gate ``_13_``                   6.8 um    M3
spare_15_nor2_2      NOR2x1     gate ``_14_``                   6.4 um    M3
spare_15_aoi22_1     AOI22x1    gate ``_15_``                   7.5 um    M3
spare_15_inv_3       INVx2      gate ``_16_``                   12.6 um   M3
spare_15_oai21_0     OAI21x1    gate ``_17_``                   3.1 um    M3
spare_15_aoi21_0     AOI21x1    gate ``_18_``                   7.5 um    M3
===================  =========  ==============================  ========  ========

The distance is from the spare to the middle of the placed cells it
joins (Manhattan). Cluster 15 holds three NOR2 cells, so the fourth came
from cluster 11, whose tie net has M4 wires.

The flag went on ``clknet_leaf_98_clk`` (14 flip-flops), whose wires keep
to M3, at an arrival of 330.0 ps at SS against a mean of 330.8 ps over the
seven status registers (stage ``2_clock_scan``, extracted wires with the
constraints' derates). The project's clock tree check (``make
metal-clock-tree``, no derates) gives the flag 408.8 ps at SS and 280.3 ps
at FF, against 407.1 to 408.8 ps and 278.1 to 280.5 ps for the status
registers. The flag joined scan chain 15 between
``u_image.row_address_q[31]`` and ``u_seq.base_low[16]`` (3.0 um of link),
and takes its scan enable from ``net55`` (17 pins), both with wires up to
M3.

Routing and layers
------------------

The 26 changed nets are the 12 new nets, the nine routed signals that the
gates read (three of them the old ``D`` nets, which also lose their
register), the two tie nets, the clock leaf, the scan link ``_014893_`` and
the enable net. The routing session held 73,678 nets with
1,889,151 shapes and routed the 26 on M2 and M3 with top layer M3 at the
first try; the router left no violation on them. It reported 87,070 markers
among the held wires themselves (minimum area, corner spacing and
end-of-line on the special shapes, which it cannot mend), which is why
only markers that name a changed net count. Those markers came from the
held wires' missing patches (section Sign-off).

=========  ==================================================================
Layers     Why
=========  ==================================================================
M1 to M3   the new wires and the old wires of the changed nets
M4         old wires of ``net4015`` (the only copy of ``stat_error_code[0]``
           other than its output register's QN net, which also has M4
           wires) and of the tie net ``spare_11_low``
M5 to M9   untouched, listed under ``layers`` in ``[frozen]``
=========  ==================================================================

The picture (``make metal-picture``, run ``metal-1``) shows the wires of
the nets on the used spares, M2 in red and M3 in green, around cluster 15.

.. image:: ../doc/images/metal_cells.png
   :width: 600
   :alt: Spares used by the metal-only change and their nets

Timing
------

Slack from the flow's own extraction (``make metal-paths`` for the base,
stage ``5_timing`` for the change), in ps:

=======================================  ========  ===========
Figure                                   Base      Metal-only
=======================================  ========  ===========
Setup into ``stat_error_code[2:0]``      +429.2    +121.4
Hold into ``stat_error_code[2:0]``       +55.4     +62.4
Setup through the spares                 n/a       +121.4
Hold through the spares                  n/a       +41.3
Setup WNS of the layout                  +13.0     +13.0
Hold WNS of the layout                   +6.2      +6.2
Pins over the slew or load limit         0         0
=======================================  ========  ===========

The changed paths lose about 308 ps of setup, since the code registers now
wait for the flag through two or three spare gates and up to 16 um of wire
each way, but they keep 121 ps and the worst paths of the layout are
elsewhere.

Sign-off
--------

``make metal-check`` (``--only equiv,frozen``, folder
``build/metal/signoff_check``) and ``make metal-timing-check`` (``--only
slack,electrical``, folder ``build/metal/signoff_timing``)::

    PASS  equiv        6 of 6 items passed, 208 s
    PASS  frozen       13 of 13 items passed, 316 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  electrical   13 of 13 items passed, 870 s
    PASS  slack        36 of 36 items passed, 875 s
    figures: period_ns=0.952 setup_slack_ns=0.013085 hold_slack_ns=0.006271

The frozen comparison gave ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 26, with ports,
pins, pin order, outline, placement, base layers and M5 to M9 unchanged.
Equivalence reads the patched synthesis with ``u_seq.error_held`` named
``spare_15_flop_1`` (``eco/metal/rename.py``), because the check pairs
registers by name and, without that, left both unpaired and the three code
registers unproved.

Sign-off's routing check (``--only routing``, folder
``build/metal/signoff_routing``) failed at one place::

    FAIL  routing      5 of 7 items passed, 1649 s
        fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt:
             _014893_ and _049550_ at 381.861 144.054 um, ...
        fail rules/Lef58SpacingEndOfLine/M2: 1 in .../routing/violations.txt:
             _014893_ and _049550_ at 381.861 144.063 um

The rerouted scan link ``_014893_`` ended on M2 26 nm short of the
end-of-line spacing to the held net ``_049550_``, whose M2 wire ends in a
patch rectangle (``RECT ( 5 -9 23 9 )`` at 381.825, 144.063 um). The
routing session builds the held shapes with a path iterator, which passes
over patches, so the router saw that wire 14 nm shorter than it is. Opens,
shorts and the die boundary passed.

The routing stage now adds every held net's patches as special shapes too
(commit b46e4bc). Run ``metal-2`` (``make metal`` at that commit) held the
same 73,678 nets with 162,101 patches more, and the router then read no
marker at all, where it had read 87,070 among the held wires alone, so
those were the missing patches as well. It routed the scan link on M3 past
that place, with no violation on the 26 changed nets and the same layers
(M1 to M3 new, M4 from the old wires, M5 to M9 untouched). Its stage timing equals that of ``metal-1``
(changed paths +121.4 ps setup, +41.3 ps hold), and ``make metal-check``
passed on it again (equiv 6 of 6 items, frozen 13 of 13, folder
``build/metal/signoff_check``). Sign-off's routing check has not been run
on ``metal-2``, nor slack and electrical to their end.

The project's own scripts on the metal-only layout and the patched copy:

==============================  ========  =====================================
Target                          Result    Figure
==============================  ========  =====================================
``metal-scan-shift``            pass      16 chains, chain 15 now 1,272 flops,
                                          parity 0; 93 unused spare flops left
                                          out
``metal-xcheck``                pass      no control output unknown after reset
``metal-xcheck-without-reset``  pass      fails as it must: control output
                                          unknown at cycle 18
``metal-clock-tree``            pass      flag 408.8 ps at SS, 280.3 ps at FF
``metal-slvt``                  pass      0.00% of 69,922 cells
``metal-bench``                 pass      12 of 12 runs with both patches,
                                          the seven metal runs among them;
                                          ``save_cycles`` 5,370
==============================  ========  =====================================

Before the bench patch landed, ``metal-bench`` ran the base bench on the
patched RTL and failed ``reset`` and ``fills`` (``unexpected error pulse,
code 5``), as it must, since the base model expects the latest code.
``map``'s own check was seen to fail on a bad input: with one mapped NOR2
turned into a NAND2, it found 4 endpoints that differ and stopped.

metal-3: on the base with spares kept off the arbiters
-------------------------------------------------------

Runs ``metal-1`` and ``metal-2`` were made on ``spare-first``. The base of
record is now ``spare-base`` (``runs/spare-cells.rst``), so ``make
metal`` ran again on it, in the clone that built that base, at commit
0fc353b with four threads (run ``metal-3``). The stages found the same
change, four changed registers from ten routed signals, mapped onto 11
gates, and put all twelve cells in cluster 15, whose tie net keeps to M3:

===================  =========  ==============================  ========
Spare                Type       Role                            Distance
===================  =========  ==============================  ========
spare_15_flop_1      SDFHx1     the new flag ``error_held``     9.8 um
spare_15_inv_3       INVx2      gate ``_08_``                   9.8 um
spare_15_nand2_0     NAND2x1    gate ``_09_``                   9.2 um
spare_15_inv_2       INVx2      gate ``_10_``                   1.0 um
spare_15_oai21_1     OAI21x1    gate ``_11_``                   4.9 um
spare_15_aoi21_1     AOI21x1    gate ``_12_``                   7.9 um
spare_15_nor2_1      NOR2x1     gate ``_13_``                   9.1 um
spare_15_nor2_2      NOR2x1     gate ``_14_``                   7.5 um
spare_15_aoi22_1     AOI22x1    gate ``_15_``                   6.8 um
spare_15_inv_1       INVx2      gate ``_16_``                   13.0 um
spare_15_oai21_0     OAI21x1    gate ``_17_``                   3.9 um
spare_15_aoi21_0     AOI21x1    gate ``_18_``                   7.5 um
===================  =========  ==============================  ========

The flag hangs on ``clknet_leaf_139_clk`` (19 flops) at 357.9 ps against a
mean of 359.2 ps over the seven ``u_seq`` status registers (stage
``2_clock_scan``), joins scan chain 15 between ``u_seq.base_low[16]`` and
``u_seq.base_low[15]`` (3.8 um of link), and takes its scan enable from
``net672``. The routing stage held 74,513 nets with 163,198 patches and
routed the 25 changed nets with top layer M3 at the first try, with no
router violation on them or among the held wires::

    metal layers: 25 nets changed, on M1 M2 M3
    metal layers: untouched M4 M5 M6 M7 M8 M9

So on this base M4 is untouched too, and ``signoff/pdr_metal.toml`` lists
M4 to M9 under ``layers`` (``make metal-frozen-list`` passes).

=======================================  ========  ===========
Figure (flow extraction, ps)             Base      metal-3
=======================================  ========  ===========
Setup into the changed registers         +375.4    +91.5
Hold into the changed registers          +52.3     +56.0
Hold through the spares                  n/a       +35.2
Setup WNS of the layout                  +22.3     +22.3
Hold WNS of the layout                   +7.2      +7.2
=======================================  ========  ===========

The project's clock tree script read the layout's registers at 408.7 to
537.7 ps at SS, a skew of 129.0 ps, because it estimated the wires on the
database read back from the spliced DEF, which has lost the clock nets'
rules. ``make metal-clock-tree`` now reads the extracted wires of stage
``5_timing``: registers 332.4 to 371.1 ps (skew 38.7 ps), the flag 340.9 ps
beside the status registers' 341.3 to 343.8 ps. The figure of
``metal-1`` above (408.8 ps) came from the estimate.

Whole sign-off of metal-3
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pdr_metal.toml -j 3`` started at 23:48 UTC in the
clone that built ``spare-base``, with the locked limits beside it. At 01:11 UTC, when this
record was written, it had passed every check that it had finished.
Gate simulation, mutants, DRC (52 of 143 windows done) and the timing
audit (sdc, clocks, constrained, exceptions) were still running, and no
verdict had been given::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 103 s
    PASS  placement    4 of 4 items passed, 125 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  design       14 of 14 items passed, 227 s
    PASS  grid         7 of 7 items passed, 351 s
    PASS  frozen       14 of 14 items passed, 498 s
    PASS  lvs          7 of 7 items passed, 750 s
    PASS  equiv        6 of 6 items passed, 1317 s
    PASS  crossings    4 of 4 items passed, 1476 s
    PASS  rtl          6 of 6 items passed, 1562 s
    PASS  parasitics   3 of 3 items passed, 1735 s
    PASS  electrical   13 of 13 items passed, 1736 s
    PASS  corners      11 of 11 items passed, 1741 s
    PASS  slack        36 of 36 items passed, 1742 s
    PASS  coverage     3 of 3 items passed, 2095 s
    PASS  power        3 of 3 items passed, 2282 s
    PASS  ir           2 of 2 items passed, 3300 s
    PASS  bench        15 of 15 items passed, 3363 s
    PASS  macros       15 of 15 items passed, 3515 s
    PASS  routing      6 of 6 items passed, 3635 s

The frozen comparison kept ports, pins, pin order, outline, placement, base
layers, the clock tree but for the flag, and M4 to M9, with no cell added,
removed, resized or moved. Sign-off's routing check, which failed on
``metal-1``, passed on ``metal-3``. Setup is +22.3 ps at SS and hold +7.1 ps
at FF, as on the base. The project's own scripts passed on its netlist and
patched copy: scan shift through 16 chains (chain 15 holds 1,272 flops with
the flag, 93 unused spare flops left out), the clock tree on extracted
wires at both corners (the flag at 341.0 ps at SS and 213.6 ps at FF), the
SLVT share (0%), the four-state reset check and its failing twin, the bench
(12 of 12 runs) and ``make metal-frozen-list``.

Not run
-------

On ``metal-1`` and ``metal-2`` the whole sign-off of
``signoff/pdr_metal.toml`` was not run. Of its checks, only equiv, frozen, slack, electrical and
routing ran, and routing failed as above. Not run: sign-off's design description and bench,
coverage, mutants, gate simulation, rtl, crossings, the layout checks other
than routing, power, drop, DRC and LVS. At the merge commit f358a55 ``make metal`` built the
layout again, and its final DEF equalled that of ``metal-1`` byte for byte.
The routing stage changed after that, and the layout of record is now that
of ``metal-2``, on which equiv and frozen ran and routing, slack and
electrical did not run to their end. ``rtl`` passed on ``metal-3``, with the RTL's ``error_held`` against the
layout's spare flop.

M4 changes only because two nets that the change must reroute already had
M4 wires: ``net4015`` and the tie net of cluster 11. Keeping M4 would need
the router to add a branch to a net and leave its old wires in place, or a
fourth NOR2 in cluster 15. Neither was tried.

The mapping treats the input combinations that the simulation never
reached as free, so the stage's own check says nothing about them. Only
the equivalence proof covers them.
