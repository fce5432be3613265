release-1.1: three revisions from one clean checkout
====================================================

A fresh clone of commit 4ae3cdf, with an empty ``build`` folder and the
locked limits beside it, was built and judged with::

    make -k -j2 signoff SIGNOFF_FLAGS="--record -j 7" PNR_THREADS=8

Make ran every stage from the committed files: synthesis of the base and of
the two patched copies with their equivalence proofs, the base layout to GDS
(with its 47 spare clusters), the arbiter ECO on the base's routed database,
the metal revision on the base's spares, the hand-off views of all three,
the whole sign-off runs of ``signoff/pdr.toml``, ``signoff/pdr_eco.toml``
and ``signoff/pdr_metal.toml``, and the project's own scripts on each
netlist. ``-j2`` let make run two jobs at a time, so the base's and the ECO
revision's whole runs ran side by side, each on 7 cores, and the metal
revision's followed. The run started at 01:48 UTC on 2026-12-22; synthesis
ended at 01:49, the base's final stage at 02:08, the metal and ECO layouts at
02:21 and 02:26, the views at 02:32. The base's whole run ended at 03:52
(79 minutes), the ECO revision's at 04:05 (92 minutes) and the metal
revision's at 05:01 (69 minutes). Make reported no error.

A first try, on commit 2d6ac16, stopped at once: the metal revision's stages
named the base's DEF, netlist and database as prerequisites, which a fresh
build has not yet made when make reads its files ("No rule to make target
'build/layout/14_final.odb'"). Commit 4ae3cdf keys them on the base's last
layout stage instead; the clone was made again from it.

The base's layout came out the same as that of run ``spare-base``: its final
DEF equals that one (compared without its header), and the arbiter patch
again added 136 cells.

The record run wrote 13 figures for each configuration into
``runs/signoff.csv``; commit 3b3fa75, which changes that file alone,
is release 1.1.

Verdicts
--------

The three record runs, as make printed them (the longest checks; times in
seconds from each run's start)::

    signoff run signoff/pdr.toml --record -j 7
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3494 s
    PASS  drc          3 of 3 items passed, 3887 s
    PASS  sdc          20 of 20 items passed, 4833 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/pdr_eco.toml --record -j 7
    PASS  frozen       7 of 7 items passed, 602 s
    PASS  mutants      2 of 2 items passed, 3994 s
    PASS  drc          3 of 3 items passed, 4135 s
    PASS  sdc          20 of 20 items passed, 5578 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    signoff run signoff/pdr_metal.toml --record -j 7
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       14 of 14 items passed, 462 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 3173 s
    PASS  drc          3 of 3 items passed, 3225 s
    PASS  sdc          20 of 20 items passed, 4122 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal revision's frozen check compared ports, pins, pin order, outline,
placement, the base layers, the clock tree (one exception, the spare flop
hung on a leaf) and each of the layers M4 to M9, with 0 changes in each; it
counted 0 cells added, removed, resized or moved and 25 nets rerouted.

In each run every other check passed as well (size, structure, placement,
design, bench, coverage, gatesim, grid, macros, crossings, equiv, rtl,
parasitics, electrical, corners, slack, power, ir, routing, lvs, exceptions,
constrained, clocks), and the lock was compared in each (``PASS lock``). The
DRC check ran its deck on 143 of the die's 714 windows, as it notes; the
224,780 markers (225,010 on the ECO revision, 224,521 on the metal revision) in 14 rules that stock blocks
break too are not judged.

Release runs
------------

``signoff run CONFIG --release -j 7 --out build/signoff_release/NAME`` in
the same clone, checked out at 3b3fa75 from the start (its build is the one
above, since only the record changed). The base's and the ECO revision's
runs ran side by side, from 05:13 to 06:21 and to 06:29 UTC::

    signoff run signoff/pdr.toml --release -j 7
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/pdr_eco.toml --release -j 7
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 433 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pdr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each compared the lock and its figures with the record of 3b3fa75 and
passed every check. The metal revision's release run, started at 06:23 UTC
once the base's had ended, and a second try, ended with their machine
before they gave a verdict. It ran again in a new fresh clone of 3b3fa75
with the locked limits beside it, on the build of that clone described in
section Views (``make -j2 all metal PNR_THREADS=7``), from 10:35 to 11:52
UTC on 2026-12-22::

    signoff run signoff/pdr_metal.toml --release -j 7
    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  frozen       14 of 14 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 3153 s
    PASS  drc          3 of 3 items passed, 3378 s
    PASS  sdc          20 of 20 items passed, 4630 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pdr_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

It compared the lock, and each of its 13 figures came out as the record of
3b3fa75 gives it, to the digits that the record check prints (setup slack
0.022335 ns, hold slack 0.00707 ns, 90,600 timed endpoints, 52,456 cells
after synthesis), so the rebuild gave the metal revision of the record run.
Every other check passed as well. All three revisions of release 1.1 thus
pass ``signoff run --release`` on a checkout of commit 3b3fa75.

Figures
-------

From each record run's report.

=================================  ==================  ==================  ==================
Figure                             Base (pdr)          ECO (pdr_eco)       Metal (pdr_metal)
=================================  ==================  ==================  ==================
Setup, func at SS                  +22.3 ps            +23.0 ps            +22.3 ps
Hold, worst corner (FF)            +7.1 ps             +7.2 ps             +7.1 ps
Setup, shift at SS                 +4,904 ps           +4,903 ps           +4,903 ps
Port register skew at SS           17.8 ps             18.1 ps             17.8 ps
Clock pin slew at TT               31.3 ps             31.3 ps             31.3 ps
Timed endpoints                    90,596              90,604              90,600
Power at the workload (TT)         148.6 mW            148.5 mW            148.6 mW
Of it in the macros                115.7 mW            115.7 mW            115.7 mW
Static drop, worse rail            2.15% (15.06 mV)    2.15% (15.06 mV)    2.15% (15.06 mV)
DRC outside the stock rules        0                   0                   0
Cells after synthesis              52,533              53,377              52,456
Cells placed, with taps, spares    70,757              70,825              70,757
Cell area                          12,998.3 um2        13,003.5 um2        12,998.3 um2
Utilization                        51.4%               51.4%               51.4%
Die                                68,368.5 um2        68,368.5 um2        68,368.5 um2
Wire length                        1,371,010 um        1,371,405 um        1,371,271 um
Bench save cycles (workload)       5,370               5,370               5,370
Lines, branches covered            100%, 100%          100%, 100%          100%, 100%
Mutants caught, all and control    100%, 100%          100%, 100%          100%, 100%
Cells added, removed               n/a                 146 (at most 150),  0, 0 (at most 0)
                                                       78
Cells resized, moved               n/a                 56, 1 (at most      0, 0 (at most 0)
                                                       400)
=================================  ==================  ==================  ==================

The macros' power and every path through them are estimates, because the
SRAMs ship a typical timing view alone and their power is the
specification's estimate.

Own scripts
-----------

The project's own scripts ran in the same make run, on each revision's
netlist and database, each also seen to fail on its broken input where it
has one (the failing twins below ran in this run too):

- SLVT share: base 0.00%, ECO revision 0.10% (71 of 70,825 cells), metal
  revision 0.00%, against at most 32%.
- Four-state reset check: passes on the base's, the ECO's and the metal
  revision's sources, and fails on each with reset never asserted
  ("control output unknown 0 cycles after reset").
- Scan shift: 16 chains on each netlist, 0 mismatches (base 1,270 or 1,271
  flops; ECO revision up to 1,272 in chain 4 with the near flags; metal
  revision 1,272 in chain 15 with the new flag). On the base it fails, as
  expected, on a netlist with two chains' scan inputs exchanged and on one
  with a clock gate's test enable held low (these twins run on the base
  alone).
- Clock tree, at SS: base registers 341.0 to 376.2 ps (skew 35.2 ps),
  macros 318.8 to 353.1 ps; the ECO revision's near flags at 349.0 and
  353.7 ps; the metal revision's spare flop at 341.0 ps beside the status
  registers' 341.3 to 343.8 ps (on extracted wires). It passes at the slow
  and the fast corner on each revision, and on the base fails on the placed
  design, which has no tree.
- Frozen lists: ``make eco-frozen-list`` (47 names) and ``make
  metal-frozen-list`` (layers M4 to M9 and the one spare flop) pass against
  the committed configurations.
- Benches of the patched copies: ``make eco-bench`` and ``make metal-bench``
  report 0 runs failed.

Views
-----

The views were read after the release runs, on a second build of commit
3b3fa75: a fresh clone of that commit with the locked limits beside it,
built with ``make -j2 all metal PNR_THREADS=7`` on 2026-12-22 from 09:24 to
10:06 UTC (the first build was lost with its machine; the metal revision's release
run, section Release runs, ran on this one). ``scripts/views_summary.py``, with the arguments
that ``make views-summary`` gives it, read each revision's ``pdr.lef`` and its
timing views at SS, TT and FF. Excerpt::

    == base: build/layout/views
       LEF: 410.4 x 166.59 um, 3058 pins (1768 in, 1288 out), pin layers M5 M7 M9
       SS: clock tree latency min 297.2 max 369.2 ps
           clock to output, late    420.5 ..   647.0 ps over 1282 outputs
           setup  -148.2 ..   122.4 ps, hold   176.6 ..   343.3 ps over 1765 inputs
       FF: clock tree latency min 189.6 max 238.8 ps
           clock to output, late    244.6 ..   364.3 ps over 1282 outputs
           setup   -89.5 ..    65.8 ps, hold   111.2 ..   210.3 ps over 1765 inputs
    == eco against base
       LEF pins that differ (name, direction, layers or shapes): 0
       SS: 55 pin figures differ by more than 0.5 ps
           scan_out[4]                  c2q_late     531.02 -> 544.53
           fill_data[503]               setup         13.31 -> 9.41
    == metal against base
       LEF pins that differ (name, direction, layers or shapes): 0
       SS: 6 pin figures differ by more than 0.5 ps
           stat_error_code[0]           c2q_late      474.5 -> 509.24
           stat_error_code[2]           c2q_late     475.77 -> 506.34
           stat_state[1]                c2q_late     461.36 -> 462.57

The three LEF abstracts agree on every pin. The ECO revision's timing views
differ from the base's in 55, 42 and 37 pin figures at SS, TT and FF, the
largest ``scan_out[4]`` (+13.5 ps at SS) and the setup of ``fill_data[503]``
and ``fill_data[440]`` (3.9 ps more at SS). The metal revision's differ in six
figures at each corner: ``stat_error_code[0]`` and ``[2]`` leave up to 35 ps
later at SS (16 ps at FF) through the spare gates, and ``stat_state[1]``
1.2 ps later. Each corner's figures scale from SS to FF as the cells do,
so no fast view carries slow delays.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

Release 1.0's views were rebuilt in a clone of commit e6b7f4d with ``make
views PNR_THREADS=6`` (2026-12-22, 09:26 to 10:24 UTC) and compared with the
same script (``views_summary.py base-1.0=... base-1.1=...``, and likewise
for the ECO revisions):

=================================  ============  ============
Figure (base revision)             Release 1.0   Release 1.1
=================================  ============  ============
LEF pins that differ               --            0 of 3,058
Clock tree latency at SS           258.6-370.3   297.2-369.2
Latest clock to output, SS         643.7 ps      647.0 ps
Largest input setup, SS            185.3 ps      122.4 ps
Largest input hold, SS             339.0 ps      343.3 ps
Largest input hold, FF             203.2 ps      210.3 ps
Latest clock to output, FF         379.1 ps      364.3 ps
=================================  ============  ============

The abstracts of release 1.1 agree with release 1.0's on every pin's name,
direction, layers and shapes, for the base and for the ECO revision, so the
top's floorplan and routing to the block need no change. Its timing views
do: about 6,000 pin figures per corner differ by more than 0.5 ps, because
the spare cells moved the placement and the clock tree (the shortest
latency at SS rose by 38.6 ps). The largest change is the setup of
``fill_data[54]``, from -124.8 to +19.9 ps at SS. The top must take 1.1's
timing views and parasitics and time its paths to the block again.
