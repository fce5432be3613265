release-1.0: both revisions from one clean checkout
===================================================

A fresh clone of commit ddcb37a was built and judged with ``make -k signoff
SIGNOFF_FLAGS=--record PNR_THREADS=8``, with an empty ``build`` folder. Make
ran every stage from the committed files: synthesis and its equivalence
proof, the base layout to GDS, the ECO on the base's routed database, the
hand-off views of both revisions, the whole sign-off run of
``signoff/pdr.toml``, the project's own scripts on the base, the whole
sign-off run of ``signoff/pdr_eco.toml`` and the own scripts on the ECO
revision. It started at 11:06 and ended at 14:46 (UTC, 2026-12-21); the base
layout's stages took 28 minutes of it and the ECO's stages 14, the base's
whole sign-off run 86 minutes and the ECO revision's 69. Make reported no
error.

Both records left the base's rows of ``runs/signoff.csv`` as committed (its
13 figures equal those of the run ``signoff-base``) and added the ECO
revision's 13 rows, which commit e6b7f4d holds; that commit changes nothing
else, so its build is the one above. ``signoff run CONFIG --release --out
build/signoff_release/NAME`` then ran on each configuration in the same
clone, so that the release bars compare the run's figures with the record.
The base's run started at 12:38, while the base's record run was in its
timing audit, on the clone at ddcb37a, whose base rows are those of
e6b7f4d. The ECO revision's started at 14:10, while the ECO record run was in
its audit; the record run wrote the ECO rows at about 14:40, and the clone was
pulled to e6b7f4d at 14:59, with the same file, before the release run's
record check, which comes last. Neither release run was made on a checkout
of e6b7f4d from the start. ``--release`` and ``--record`` can't be given in
one run ("CI and releases compare figures with the record; write it in a run
of your own"), which is why they are separate runs.

The clone lay outside the folder that holds the locked limits, so the whole
runs printed ``N/A lock`` ("nothing was compared"). The lock comparison was
run on its own beside them, ``signoff run CONFIG --only lock``, for both
configurations: ``PASS lock`` for each (2 of 2 items for the base, 1 of 1
for the ECO revision). The ECO revision's ``--release`` run, started once the folder was
linked beside the clone, compared the lock itself and passed it.

Verdicts
--------

The two record runs, as make printed them (times in seconds from each run's
start)::

    signoff run signoff/pdr.toml --record
    PASS  slack        36 of 36 items passed, 611 s
    PASS  lvs          7 of 7 items passed, 759 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  sdc          20 of 20 items passed, 5122 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/pdr_eco.toml --record
    PASS  slack        36 of 36 items passed, 614 s
    PASS  frozen       7 of 7 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  lvs          7 of 7 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1715 s
    PASS  drc          3 of 3 items passed, 1970 s
    PASS  sdc          20 of 20 items passed, 4141 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pdr_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check of both runs passed as well (size, structure, placement,
design, bench, grid, macros, crossings, coverage, equiv, rtl, parasitics,
electrical, corners, gatesim, power, routing, exceptions, constrained,
clocks). The release runs::

    signoff run signoff/pdr.toml --release
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/pdr_eco.toml --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pdr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run's figures equal its record run's.

Figures
-------

From each record run's report. The two columns differ only where the ECO
changed the arbiters, the near flags and the cells that its repair touched.

=================================  ====================  ====================
Figure                             Base (pdr)            ECO (pdr_eco)
=================================  ====================  ====================
Setup, func at SS                  +23.2 ps              +6.5 ps
Hold, worst corner (FF)            +7.4 ps               +4.8 ps
Setup, shift at SS                 +4,864 ps             +4,870 ps
Port register skew at SS           35.6 ps               35.5 ps
Clock pin slew at TT               32.4 ps               32.4 ps
Timed endpoints                    90,596                90,604
Power at the workload (TT)         148.4 mW              148.4 mW
Of it in the macros                115.8 mW              115.8 mW
Static drop, worse rail            2.15% (15.06 mV)      2.15% (15.06 mV)
DRC outside the stock rules        0                     0
Cells after synthesis              52,533                53,377
Cells routed, with taps            69,985                70,058
Cell area                          12,843.1 um2          12,850.0 um2
Utilization                        51.2%                 51.2%
Die                                68,368.5 um2          68,368.5 um2
Wire length                        1,378,603 um          1,379,664 um
Bench save cycles (workload)       5,370                 5,370
Lines, branches covered            100%, 99.3%           100%, 99.3%
Mutants caught, all and control    100%, 100%            100%, 100%
ECO cells added, removed           n/a                   126 (at most 150), 53
ECO cells resized, moved           n/a                   40, 5 (at most 400)
=================================  ====================  ====================

The macros' power and every path through them are estimates, because the
SRAMs ship a typical timing view alone and their power is the
specification's estimate.

Own scripts
-----------

The project's own scripts in the same make run, each also seen to fail on
its broken input where it has one:

========================  ==========================  ==========================
Script                    Base                        ECO revision
========================  ==========================  ==========================
SLVT share                0.00% of 69,985 cells       0.06%, 44 of 70,058 cells
                          (at most 32%)
Four-state reset check    no control output unknown   the same, on the patched
                          after reset; fails with     sources; fails with reset
                          reset never asserted        never asserted
Scan shift                16 chains of 1,270 or       16 chains of 1,270 to
                          1,271, 0 mismatches; fails  1,272 (chain 4 holds the
                          on a netlist with two       near flags), 0 mismatches
                          chains swapped and with a
                          clock gate's test enable
                          held low
Clock tree, slow          registers 347.0 to 403.8    the same, with
                          ps (skew 56.8), macros      ``near4_q`` at 358.2 and
                          302.1 to 375.1 ps; fails    ``near6_q`` at 354.4 ps
                          on the placed design
Clock tree, fast          registers 202.2 to 234.8    the same, with 211.4 and
                          ps (skew 32.6), macros      206.4 ps
                          182.9 to 236.0 ps
ECO bench                 n/a                         12 runs with the
                                                      arbitration check bound,
                                                      0 failed; workload 5,370
                                                      save cycles
========================  ==========================  ==========================

The hand-off views of both revisions (``make views``: GDS, abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of both
modes) were built in the same make run, each Liberty view in a session of
its own corner; the first output arc's rise delay reads 254.7, 199.2 and
161.8 ps in the base's SS, TT and FF views.

Not run here: the Murphi models (``make model``, outside CI and sign-off) and
the extra mutant draws of the ECO revision, whose survivors are listed in
``runs/eco-arbiters.rst``.
