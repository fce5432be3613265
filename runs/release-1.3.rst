release-1.3: the ECO revision on release 1.2's base
===================================================

Release 1.3 adds the ECO revision of the bank arbiters, made on release 1.2's
routed base by the scripts of run ``eco-save-yield``. The base and metal
layouts are release 1.2's and were not laid out again.

The ECO revision's whole sign-off run was::

    signoff run signoff/pdr_eco.toml --record -j 7      (09:09 to 09:57 UTC)

on the build in the working tree, whose sources are those of commit d163283.
It wrote 13 figures into ``runs/signoff.csv`` in place of release 1.1's ECO
figures. The project's own scripts on the ECO revision ran on the same build
(``make eco-bench eco-scan-shift eco-xcheck eco-xcheck-without-reset
eco-clock-tree eco-slvt eco-frozen-list``), and each passed.

Verdict
-------

::

    signoff run signoff/pdr_eco.toml --record -j 7
    PASS  frozen       7 of 7 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  slack        36 of 36 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 1881 s
    PASS  drc          3 of 3 items passed, 1899 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed as well, and the lock was compared (``PASS lock``).

================================  ====================  ====================
Figure                            Release 1.1's ECO     Release 1.3's ECO
================================  ====================  ====================
setup at SS (func)                +23.0 ps              +8.0 ps
hold at FF (func)                 +7.2 ps               +9.0 ps
setup at SS (shift)               +4,903 ps             +4,879 ps
port register skew at SS          n/a                   18.2 ps
clock pin slew at TT              n/a                   27.8 ps
static drop, VSS                  2.15%                 2.15% (15.1 mV)
power at TT                       148.6 mW              148.3 mW
cells after synthesis             53,377                65,722
cells added, moved (goals)        154, 2                136, 17
cells removed, resized            78, 64                65, 94
coverage, lines and branches      100%, 100%            100%, 100%
mutants, all and control          100%, 100%            100%, 100%
================================  ====================  ====================

Release 1.1's figures are from its own record and ``runs/signoff.csv`` as
that release left it. Its ECO revision was on another base and RTL, and its
whole run failed the goal of at most 150 cells added.

Own scripts
-----------

::

    PASS  test=eco_near,eco_pointer,eco_wrap,eco_save,eco_bound,eco_ports,tags=192   3.9 s
    0 runs failed                                   (make eco-bench, 12 runs)
    SCAN SHIFT PASS                                 (chain 5: 1,284 flops)
    PASS  xcheck
    PASS  xcheck fails with reset never asserted: ERROR: cycle 18: control output unknown 0 cycles after reset
    clock tree: PASS at the fast corner
    slvt_share: PASS, SLVT 0.14% of cells against 32%
    eco frozen list: PASS, signoff/pdr_eco.toml names the same 47 exceptions

Fresh clone
-----------

A fresh clone of commit d163283, with ``build`` a link to an empty folder, ran
``make all PNR_THREADS=6`` in 37 minutes. Its base, ECO and metal final DEFs
and its ECO netlist equal the working build's byte for byte, so the base and
metal layouts that release 1.2 signed off are rebuilt from this commit, with
6 threads where they were made with 8. The GDS files were not compared.
``make views-summary`` in that clone read the three revisions' views (see the
integration notes, section Revisions).

Release runs
------------

In the fresh clone, with the lock copied beside it::

    signoff run signoff/pdr.toml --release -j 7         (09:49 to 10:45 UTC)
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/pdr_eco.toml --release -j 7     (10:04 to 10:56 UTC)
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       12 of 15 items passed, 0 s
            fail cell_area_um2: 14278, recorded as 13004 (within 260)
            fail synth_cells: 65722, recorded as 53377 (within 1.07e+03)
            fail wire_length_um: 1.4748e+06, recorded as 1.3714e+06 (within 2.74e+04)
    SIGNOFF FAIL pdr_eco (not signed off): 29 passed; failed: record; ...

The base's release run compared release 1.2's record and passed. The ECO
revision's failed only on the record, because commit d163283 still held
release 1.1's ECO figures; its figures equal those that the ``--record`` run
above wrote, which the release commit holds. Neither run was repeated on
the release commit, and the metal revision's release run was not made.
