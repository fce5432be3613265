release-1.4: the parked fills on a new base, with the ECO and metal revisions made again
=========================================================================================

Release 1.4 ships the RTL of run ``park-fills`` on a base laid out again
from synthesis, with the ECO and metal revisions made again on that base by
the scripts of this release. Every stage ran with ``PNR_THREADS=8`` on the
build in the working tree, from the sources of commit b16024b, which differ
from the release commit only in documents and in ``runs/signoff.csv``.

The whole sign-off runs were::

    signoff run signoff/pdr.toml --record              (18:22 to 19:21 UTC)
    signoff run signoff/pdr_eco.toml --record -j 4     (18:38 to 20:24 UTC)
    signoff run signoff/pdr_metal.toml --record -j 4   (19:22 to 20:36 UTC)

Each wrote its 13 figures into ``runs/signoff.csv`` in place of the earlier
releases' figures. The project's own scripts ran on the same build (``make
slvt-final xcheck xcheck-without-reset scan-shift scan-shift-swapped
scan-shift-gate-held clock-tree clock-tree-unbuilt``, the seven ECO scripts
and the seven metal scripts of ``make signoff``), and each passed. CI
(``.ci/run``, with an empty home) passed in a fresh clone of commit b16024b.

Verdicts
--------

::

    signoff run signoff/pdr.toml --record
    PASS  slack        36 of 36 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 843 s
    PASS  drc          3 of 3 items passed, 1248 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  sdc          20 of 20 items passed, 3242 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    signoff run signoff/pdr_eco.toml --record -j 4
    PASS  frozen       7 of 7 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 616 s
    PASS  slack        36 of 36 items passed, 2957 s
    PASS  drc          3 of 3 items passed, 6206 s
    PASS  mutants      2 of 2 items passed, 6224 s
    PASS  sdc          20 of 20 items passed, 6374 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's worst setup path runs from ``u_staging.rd_ptr[7]`` to the enable
of the tracker's main clock gate (+5.5 ps), and its goals read 137 cells
added and 109 moved.

::

    signoff run signoff/pdr_metal.toml --record -j 4
    PASS  frozen       12 of 12 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 1030 s
    PASS  slack        36 of 36 items passed, 1831 s
    PASS  sdc          20 of 20 items passed, 4452 s
    PASS  drc          3 of 3 items passed, 4465 s
    PASS  mutants      2 of 2 items passed, 4490 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check of the three runs passed as well, and each compared the
lock. The metal run's mutants check caught 29 of its 30 drawn mutants
(96.7%, at least 85% needed); the survivor is
``u_tracker.early_valid[187]`` stuck at 0 in the read of F3's record
(``busy3``). It was not traced, and it stands under Open work in the README.

Figures
-------

Release 1.3 shipped release 1.2's base and metal layouts, so the first
column is release 1.2's. Release 1.3's ECO revision read +8.0 ps of setup,
+9.0 ps of hold, 18.2 ps of port register skew, 27.8 ps of clock pin slew,
148.3 mW, 65,722 cells after synthesis, and 136 cells added and 17 moved.

================================  ===============  ===============  ===============  ===============
Figure                            Release 1.2      Base             ECO              Metal
                                  base and metal
================================  ===============  ===============  ===============  ===============
setup at SS (func)                +32.6 ps         +43.4 ps         +5.5 ps          +43.4 ps
hold at FF (func)                 +10.4 ps         +7.5 ps          +10.9 ps         +5.0 ps
setup at SS (shift)               +4,877 ps        +4,914 ps        +4,912 ps        +4,906 ps
port register skew at SS          17.4 ps          24.8 ps          24.9 ps          24.8 ps
clock pin slew at TT              28.0 ps          46.2 ps          45.7 ps          46.2 ps
static drop, VSS                  2.15%            2.15%            2.15%            2.15%
power at TT                       148.3 mW         150.7 mW         150.7 mW         150.7 mW
cells after synthesis             65,980           66,146           66,073           65,784
cells added, moved (goals)        n/a              n/a              137, 109         0, 0
coverage, lines and branches      100%, 100%       100%, 100%       100%, 100%       100%, 100%
mutants, all and control          100%, 100%       100%, 100%       100%, 100%       96.7%, 100%
================================  ===============  ===============  ===============  ===============

The worst setup path of the base and of the metal revision runs from
``u_tracker.tag3_q[3]`` to the image writer's patch gate enable (+43.4 ps),
and the ECO revision's from ``u_staging.rd_ptr[7]`` to the tracker's main
clock gate enable (+5.5 ps). The clock pin
slew rose from 28.0 to 46.2 ps at TT (limit 60 ps) on the new tree.

What was not run
----------------

``signoff run --release`` was not run, and no fresh clone was laid out and
compared with these DEFs. The 1.15 GHz grade was built only as far as CI
takes it (synthesis, placement, early sign-off and floorplan check of the
changed sources, which passed in the fresh clone).
