release-1.2: the base and metal revisions of the mended RTL
=============================================================

The base layout is the fourth of run ``merge-clear``, made with
``PNR_THREADS=8`` from the committed RTL and flow. The metal revision was
made on it with ``make metal`` after three fixes to its scripts (below). The
whole sign-off runs were::

    signoff run signoff/pdr.toml --record -j 7          (05:04 to 06:05 UTC)
    signoff run signoff/pdr_metal.toml --record -j 7    (05:36 to 06:47 UTC)

side by side on the build in the working tree. The sources of that build are
those of commit 00cd915 with two exceptions that change no result: the base
was laid out before commit 00cd915 changed the spare cluster script, and a
fresh build of that commit places the base with a placed DEF byte for byte
the same as the signed-off one (the later stages read only that and the
unchanged scripts); and the metal revision's scripts are those of commit
5bdd31d, which commit 00cd915 does not touch. The two runs wrote 13 figures
each into ``runs/signoff.csv``, and the commit that records them is release
1.2 (tag ``v1.2``). ``signoff run --release`` was not run.

Verdicts
--------

::

    signoff run signoff/pdr.toml --record -j 7
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    signoff run signoff/pdr_metal.toml --record -j 7
    PASS  frozen       11 of 11 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check of each run passed as well, and the lock was compared in
each (``PASS lock``).

================================  ====================  ====================
Figure                            Base revision         Metal revision
================================  ====================  ====================
setup at SS (func)                +32.6 ps              +32.6 ps
hold at FF (func)                 +10.4 ps              +10.4 ps
setup at SS (shift)               +4,877 ps             +4,877 ps
port register skew at SS          17.4 ps               17.4 ps
clock pin slew at TT              28.0 ps               28.0 ps
static drop, VDD and VSS          1.84%, 2.15%          1.84%, 2.15%
power at TT                       148.3 mW              148.3 mW
cells after synthesis             65,980                64,853
cells placed                      85,069                85,069
coverage, lines and branches      100%, 100%            100%, 100%
mutants, all and control          30 of 30, 20 of 20    30 of 30, 20 of 20
================================  ====================  ====================

Own scripts
-----------

On the base: the four-state reset check and its failing run without reset,
scan shift through 16 chains of 1,282 or 1,283 flip-flops and its failing
runs on broken netlists, the clock tree (registers 336.5 to 378.6 ps at SS,
195.2 to 224.7 ps at FF; macros 287.8 to 340.7 ps and 171.7 to 215.9 ps) and
its failing run on the placed design, and the SLVT share (0%) all passed. On
the metal revision: its bench with the error code runs, scan shift (the flag
in chain 15, 1,284 flip-flops), the reset check, the clock tree (the flag at
341.8 ps at SS beside the status registers' 338.8 to 342.6 ps) and the SLVT
share (0%) all passed, and ``make metal-check`` passed equivalence with the
patched synthesis and the frozen comparison.

Metal revision fixes
--------------------

The first metal revision on this base failed equivalence on its one new
flip-flop, the error-held flag. Two faults of ``eco/metal/`` were behind
it, each seen in turn:

* The mapping had taken the input of another register (``tap_live``) for
  the logic reset, because the two agreed over the random patterns, and it
  merged signals of equal value across endpoints, so the flag's logic was
  wired to a third net of that value. The logic reset is now offered as a
  signal, taken only from the copies of the cell that selects it, and a
  signal is shared only where its nets agree too.
* The flag had been hung on a clock leaf behind a clock gate
  (``clknet_leaf_20__023464_``), which holds it while that gate is off. It
  now takes only a leaf of its peers' own clock (``clknet_leaf_110_clk``).

The frozen table of ``signoff/pdr_metal.toml`` now names this base's spare
flop and the layers M7 to M9: the change removes wires of six nets on M4 to
M6 (three spare clusters' tie nets, the leaf that the flag joins and two
signal nets), where release 1.1's kept M4 to M9.

Views
-----

``make views`` wrote both revisions' views, each corner and each mode's
constraints in a session of its own. ``pdr_func.sdc`` now holds the 1,768
``set_driving_cell`` lines that ``pdr_shift.sdc`` holds. The views summary
(``scripts/views_summary.py``) reads 0 LEF pins that differ between the two
revisions, and 53 pin figures at SS that differ by more than 0.5 ps, on the
paths into ``stat_error_code``. The views were not compared with release
1.1's.

CI
--

``.ci/run`` passed (rc 0) on a clean clone of commit 00cd915 with an empty
HOME, in about 12 minutes. A first try on commit fe0966a had stopped at the
1.15 GHz grade's placement (a spare cluster 26.8 um from its control point),
which commit 00cd915 mends.
