spare-first, spare-base: spare cells in the base
================================================

The base of release 1.0 had no spare cells, so a functional fix after the
base layers are released would have needed new base layers. The placement
stage now adds clusters of spare cells once global placement has found the
control logic (``flow/spares.tcl``, sourced by ``flow/place.tcl``), as the
plan's section Spare cells derives them. Both runs below are the base layout
built by ``make layout PNR_THREADS=8``. Run ``spare-first`` is that of commit
3dd4a53, in the project's main build. Run ``spare-base`` is that of commit
e44b6dd, which keeps the clusters off the bank arbiters, in a fresh clone of
that commit. Its synthesized netlist is the same file as release 1.0's
(compared with ``cmp``): the RTL differs from the freeze only by an
assertion in the tracker.

The first tries stopped at three places, each fixed before ``spare-first``:

* The spare flops' clocks are tied low, and the placed design's report
  stopped on their 94 clock pins, which ``check_setup -no_clock`` lists as
  unclocked. The report now passes these pins alone and still stops on any
  other unclocked or unconstrained pin.
* The clock tree stage aims the macro clocks by the registers' mean arrival,
  and stopped on the first spare flop, which has no arrival. The spare flops
  are left out of that mean.
* The first placement stage stopped with ODB-0373: a tie net was marked
  dont_touch before its pins were joined. It is marked once they are.

The scan stitch, the floorplan check and the chain trace of the scan shift
script leave the unused spare flops out, and the floorplan check names their
count ("16 chains hold all 20325 scan flops, 94 spare flops off them").
The equivalence proof of the placed netlist against the RTL passed with the
spares in it (``make equiv-place``).

Placement of the clusters
-------------------------

In ``spare-first`` three clusters stood in the middle channel, one of them
beside the bank arbiters. The ECO of the bank arbiters, made on that base,
then found no free site beside the arbiters: legalizing moved 29 of its new
cells over up to 12 rows, one inverter by 7.4 um, and the ECO missed setup by
15.6 ps at the tracker's main clock gate, through that inverter's 26.6 ps
wire (release 1.0's ECO met +6.5 ps). The change order's cells belong beside
the arbiters, so the stage now keeps every cluster 4 um clear of them: a
cluster there moves below them inside the channel, or above them outside
it. ``spare-base`` printed::

    spares: 582 control register bits in 154 registers, 183 fenced bank control cells
    spares: 40 dense clusters seeded, 0 added for reach
    spares: 7 sparse clusters
    spares: 3 clusters moved off the arbiters, kept out of x 181.6 to 192.8 um, y 37.5 to 51.1 um
    spares: every control point within 17.6 um of a cluster and 60.1 um of a second
    spares: 47 clusters, 1222 cells

The picture (``make spare-picture``, drawn from the final DEF with every
other cell left out) shows the clusters: most of them at the sequencer and
the tracker's control at the east end, along the image writer's and the
fill pipeline's control registers above the staging row, and in the middle
channel beside the bank control. The staging row's pair channels have none.

.. image:: ../doc/images/pdr_spares.png
   :width: 600
   :alt: Spare cell clusters of run spare-base

What the spares cost
--------------------

Flow figures of the base layouts, each from its own stage logs: release
1.0's from the clean clone of run ``release-1.0``, and those of the two spare
runs. Slack is the final stage's, which times the routed wires as sign-off
does.

===============================  ==================  ==================  ==================
Figure                           release-1.0 base    spare-first         spare-base
===============================  ==================  ==================  ==================
Cells, with taps and spares      69,658              69,501              70,336
Of them spare cells              0                   1,222               1,222
Cell area                        12,828.8 um2        12,906.2 um2        12,979.9 um2
Utilization (cells and macros)   51%                 51%                 51%
Global route wire                1,586,639 um        1,580,807 um        1,580,905 um
Overflow over derated capacity   3,951 gcell edges   3,641 gcell edges   3,982 gcell edges
Detailed route wire              1,391,837 um        1,375,908 um        1,375,034 um
Router violations after route    0                   0                   0
Hold buffers at the tree stage   3,926               3,049               4,169
Setup at SS after the tree       +12.3 ps            +41.9 ps            +29.0 ps
Setup at SS, final stage         +23.2 ps            +13.0 ps            +22.3 ps
Hold at FF, final stage          +5.5 ps             +6.2 ps             +7.2 ps
===============================  ==================  ==================  ==================

The spares take 147 um2 of cells (1.1% of the cell area) and 1.7% of the
cells. Against release 1.0, ``spare-base`` has 151.1 um2 more cell area,
the spares and a few more hold buffers, and 678 more cells. Neither overflow
nor wire grew beyond the spread between two placements, which the spares
change from global placement on: the two spare runs differ only in the
three moved clusters, and their final setup differs by 9.3 ps.

Sign-off on ``spare-first``: ``signoff run signoff/pdr.toml --only
slack,electrical -j 4`` passed, setup +13.1 ps and hold +6.3 ps::

    PASS  electrical   13 of 13 items passed, 882 s
    PASS  slack        36 of 36 items passed, 886 s
    figures: period_ns=0.952 setup_slack_ns=0.013085 hold_slack_ns=0.006271

The whole sign-off run of ``signoff/pdr.toml`` on ``spare-first``, in the
main build with the RTL and bench of commit 5c04357 (the base bench
before the tests of the mutant record), gave SIGNOFF PASS with 29 checks
passed, so the spares need no entry in the configuration: the unclocked
spare flops pass ``clocks`` and ``constrained``, and their open outputs and
tied inputs pass ``structure``, ``equiv``, ``rtl`` and ``gatesim``::

    PASS  equiv        6 of 6 items passed, 788 s
    PASS  gatesim      24 of 24 items passed, 4556 s
    PASS  drc          3 of 3 items passed, 5796 s
    PASS  clocks       10 of 10 items passed, 6090 s
    PASS  constrained  19 of 19 items passed, 6090 s
    PASS  sdc          20 of 20 items passed, 6095 s
    figures: ... cell_area_um2=12925 wire_length_um=1.365e+06 power_mw=147.86 setup_slack_ns=0.013085 hold_slack_ns=0.006271
    SIGNOFF PASS pdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Whole sign-off of spare-base
----------------------------

``signoff run signoff/pdr.toml -j 6`` in the clone of commit 7d2a90f that
built ``spare-base`` (locked limits beside it, so the lock was compared),
22:21 to 23:56 UTC, gave SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 650 s
    PASS  drc          3 of 3 items passed, 4527 s
    PASS  sdc          20 of 20 items passed, 5654 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_save_cycles=5370 synth_cells=52533 die_area_um2=68369 core_area_um2=65895 cell_area_um2=12998 wire_length_um=1.371e+06 power_mw=148.57 period_ns=0.952 setup_slack_ns=0.022335 hold_slack_ns=0.00707 timed_endpoints=90596 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as well. The drop on the worse rail is 2.15%
(15.06 mV), the clock pin slew 31.3 ps at TT and the shift mode's setup
+4,904 ps at SS. ``record`` compared these figures with release 1.0's rows of
``runs/signoff.csv`` and passed; the file was not written again, since no
release run has been made. The project's own scripts passed on the same
layout: scan shift through the 16 chains with the 94 unused spare flops left
out, the clock tree at both corners, the four-state reset check and the SLVT
share (0%).

While the run was in its timing audit, a ``make`` in the same clone after a
pull that changed ``tools/tools.mk`` began to rebuild the base from
synthesis, since every layout stage is keyed on that file. It was stopped in
the placement report. It had rewritten the synthesized netlists of the base
and the ECO revision, each the same file byte for byte as before
(``cmp``), and the databases of stages 1 to 8. The final DEF, netlist and
GDS that the run judged were not touched.
