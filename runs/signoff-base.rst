signoff-base: whole sign-off of the closed base from a clean checkout
=====================================================================

A fresh clone of commit 3274376 was built and judged with ``make -k signoff
SIGNOFF_FLAGS=--record PNR_THREADS=8``. The equivalence proof of the
synthesized netlist stopped that first run before the sign-off command, because
``tools/drop_port.py`` looked for the scan outputs in the first module of a
netlist that now holds the four arbiters as modules of their own. Commit
8e6a5e7 mended that script alone, and the same clone, pulled to it, ran ``make
-k signoff`` again. The layout was not rebuilt in between: its stage keys did
not change, and its final DEF is the one of run ``base-final``, whose stage
stamps it shares. The project's own scripts had already run and passed in the
first run, and make kept their results. The run took 88 minutes.
``runs/signoff.csv`` is the file that it wrote with ``--record``.

Verdict and main figures::

    PASS  slack        36 of 36 items passed, 641 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  drc          3 of 3 items passed, 1983 s
    PASS  routing      6 of 6 items passed, 2085 s
    PASS  exceptions   3 of 3 items passed, 5048 s
    PASS  constrained  19 of 19 items passed, 5050 s
    PASS  clocks       10 of 10 items passed, 5051 s
    PASS  sdc          20 of 20 items passed, 5058 s
    SIGNOFF PASS pdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  =========================================
Figure                             Value
=================================  =========================================
Setup, func at SS                  +23.2 ps
Hold, FF (both modes)              +7.4 ps
Setup, shift at SS                 +4,864 ps
Port register skew at SS           35.6 ps (at most 47.6)
Clock pin slew at TT               32.4 ps (at most 60)
Power at the workload (TT)         148.4 mW, 115.8 mW of it in the macros
Static drop VDD and VSS            1.85% (12.9 mV) and 2.15% (15.1 mV)
DRC                                0 violations outside the stock rules
Cells, cell area, utilization      69,985 with taps, 12,843.1 um2, 51.2%
Die                                68,368.5 um2 (goal at most 68,400)
Coverage, mutants                  100% of lines, 99.3% of branches; 100%
                                   and 100% of mutants caught
=================================  =========================================

The macros' power and every path through them are estimates, because the
SRAMs ship a typical timing view alone and their power is the
specification's estimate.

The project's own scripts in the same clone, each also seen to fail on its
broken input:

========================  ==================================================
Script                    Result
========================  ==================================================
SLVT share                0.00% of the routed cells (at most 32%)
Four-state reset check    no control output unknown after reset; fails with
                          reset never asserted
Scan shift                16 chains of 1,270 or 1,271, 0 mismatches; fails
                          on the chains of a broken netlist and with a clock
                          gate's test enable held low
Clock tree, slow          registers 347.0 to 403.8 ps (skew 56.8), macros
                          302.1 to 375.1 ps
Clock tree, fast          registers 202.2 to 234.8 ps (skew 32.6), macros
                          182.9 to 236.0 ps
========================  ==================================================

Not run here: the Murphi models (``make model``, outside CI and sign-off) and
the ECO revision, whose sign-off configuration ``make signoff`` does not run
yet.
