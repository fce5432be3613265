release-1.5: fills of other rows pass a waiting fill, on a new base with the ECO and metal revisions made again
===============================================================================================================

Release 1.5 ships the RTL of run ``set-aside`` on a base laid out again from
synthesis, with the ECO and metal revisions made again on that base by the
scripts of this release. The base's stages ran with ``PNR_THREADS=8``, the
ECO's with ``PNR_THREADS=6`` and the metal revision's with
``PNR_THREADS=4``, on the build in the working tree, from the sources of the
commits that carry the frozen tables and the metal mapping (the release
commit adds only documents and ``runs/signoff.csv``).

The whole sign-off runs were::

    signoff run signoff/pdr.toml --record -j 4          (23:48 to 01:00 UTC)
    signoff run signoff/pdr_eco.toml --record -j 4      (01:20 to 02:46 UTC)
    signoff run signoff/pdr_metal.toml --record -j 4    (01:20 to 02:29 UTC)

Each wrote its 13 figures into ``runs/signoff.csv`` in place of release
1.4's. The project's own scripts ran on the same build (``make slvt-final
xcheck xcheck-without-reset scan-shift scan-shift-swapped
scan-shift-gate-held clock-tree clock-tree-unbuilt``, the seven ECO scripts
and the seven metal scripts of ``make signoff``), and each passed. ``make
views views-summary`` wrote the three revisions' hand-off views. CI
(``.ci/run``, with an empty home) passed in a fresh clone of commit 24d8ba8
in 12 minutes.

Verdicts
--------

::

    signoff run signoff/pdr.toml --record
    PASS  slack        36 of 36 items passed, 1480 s
    PASS  ir           2 of 2 items passed, 2214 s
    PASS  mutants      2 of 2 items passed, 4099 s
    PASS  drc          3 of 3 items passed, 4099 s
    PASS  sdc          20 of 20 items passed, 4179 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's worst setup path runs from ``u_tracker.tag3_q[0]`` to the enable
of the tracker's main clock gate (+31.4 ps), and its worst hold path from
``u_replay.g_drain[0].data_q[125]`` into the log macro (+9.3 ps at FF).

::

    signoff run signoff/pdr_eco.toml --record -j 4
    PASS  frozen       7 of 7 items passed, 316 s
    PASS  slack        36 of 36 items passed, 2259 s
    PASS  equiv        6 of 6 items passed, 2589 s
    PASS  sdc          20 of 20 items passed, 4838 s
    PASS  drc          3 of 3 items passed, 5142 s
    PASS  mutants      2 of 2 items passed, 5150 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's worst setup path runs from ``u_tracker.row3_q[11]`` to the near
flag ``u_staging.near6_q`` (+25.4 ps), and its goals read 138 cells added and
66 moved.

::

    signoff run signoff/pdr_metal.toml --record -j 4
    PASS  frozen       13 of 13 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 733 s
    PASS  slack        36 of 36 items passed, 1957 s
    PASS  drc          3 of 3 items passed, 3760 s
    PASS  mutants      2 of 2 items passed, 3815 s
    PASS  sdc          20 of 20 items passed, 4111 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check of the three runs passed as well, and each compared the
lock. Each run's mutants check caught all 30 of its drawn mutants and all 20
control mutants.

Figures
-------

================================  ===============  ===============  ===============  ===============
Figure                            Release 1.4      Base             ECO              Metal
                                  base
================================  ===============  ===============  ===============  ===============
setup at SS (func)                +43.4 ps         +31.4 ps         +25.4 ps         +31.4 ps
hold at FF (func)                 +7.5 ps          +9.3 ps          +9.3 ps          +9.3 ps
setup at SS (shift)               +4,914 ps        +5,010 ps        +5,010 ps        +5,002 ps
port register skew at SS          24.8 ps          23.5 ps          23.8 ps          23.5 ps
clock pin slew at TT              46.2 ps          34.3 ps          51.7 ps          34.3 ps
static drop, VSS                  2.15%            2.15%            2.15%            2.15%
power at TT                       150.7 mW         150.4 mW         150.4 mW         150.4 mW
cells after synthesis             66,146           65,699           67,248           65,754
cells added, moved (goals)        n/a              n/a              138, 66          0, 0
coverage, lines and branches      100%, 100%       100%, 100%       100%, 100%       100%, 100%
mutants, all and control          100%, 100%       100%, 100%       100%, 100%       100%, 100%
================================  ===============  ===============  ===============  ===============

The ECO's clock pin slew is that of the near flag ``u_staging.near6_q``
(51.7 ps, at most 60). The release 1.4 ECO revision read +5.5 ps of setup,
137 cells added and 109 moved; its metal revision caught 29 of its 30 drawn
mutants.

What was not run
----------------

``signoff run --release`` was not run, and no fresh clone was laid out and
compared with these DEFs. The whole four-state simulation (``make sim``) was
not run; its ``fills`` run passed on this RTL. The 1.15 GHz grade was built
only as far as CI takes it (synthesis, placement, early sign-off and
floorplan check of the changed sources, which passed in the fresh clone).
