Whole sign-off from a clean checkout
====================================

A fresh clone was built with ``make all PNR_THREADS=6`` at commit 71e9468 and
then judged by ``make -k signoff SIGNOFF_FLAGS=--record PNR_THREADS=6`` at
commit f916f54, which changes only the pending list and the plan. The clone's
final DEF is equal byte for byte to that of run ``route-eco``. The run took
80 minutes, 65 of them in the timing audit of the 3,047 ports, which
``patience = 3`` now allows to finish. ``runs/signoff.csv`` is the file that
this run wrote with ``--record``.

Verdict and main figures::

    PASS  slack        36 of 36 items passed, 620 s
    PASS  ir           2 of 2 items passed, 1566 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  routing      6 of 6 items passed, 1835 s
    PASS  exceptions   3 of 3 items passed, 4777 s
    PASS  constrained  19 of 19 items passed, 4779 s
    PASS  clocks       10 of 10 items passed, 4780 s
    PASS  sdc          20 of 20 items passed, 4784 s
    SIGNOFF PASS pdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  =========================================
Figure                             Value
=================================  =========================================
Setup, func at SS                  +29.2 ps, ``u_image.rows_sent_q[2]`` to
                                   ``u_image.u_w.out_data[13]``
Hold, FF (both modes)              +10.9 ps,
                                   ``u_staging.data6_q[119]`` to
                                   ``capture5_q[119]`` SI
Setup, shift at SS                 +5,017 ps
Port register skew (SS, TT, FF)    30.2, 26.1, 23.6 ps (at most 47.6)
Clock pin slew at TT               32.3 ps (at most 60)
Mean clock arrival, SS and FF      308.5 and 181.0 ps
Power at the workload (TT)         147.0 mW, 115.7 mW of it in the macros
Static drop VDD and VSS            1.84% (12.9 mV) and 2.15% (15.1 mV)
DRC                                0 violations outside the stock rules
Cells, cell area, utilization      75,955, 13,251.3 um2, 51.8%
=================================  =========================================

The macros' power and every path through them are estimates, because the
SRAMs ship a typical timing view alone and their power is the
specification's estimate.

The project's own scripts ran after the sign-off command in the same
``make signoff``, and each passed, along with its run on a broken input:

========================  ==================================================
Script                    Result
========================  ==================================================
SLVT share                0.00% of 75,955 cells (at most 32%)
Four-state reset check    no control output unknown after reset; fails with
                          reset never asserted
Scan shift                16 chains of 1,270, 3,874 bits each, 0 mismatches;
                          fails on the chains of a broken netlist
Clock tree, slow          registers 312.8 to 360.7 ps (skew 47.9), macros
                          290.4 to 326.7 ps
Clock tree, fast          registers 177.4 to 217.6 ps (skew 40.2), macros
                          172.8 to 196.5 ps
========================  ==================================================

Not run here: the Murphi models (``make model``, outside CI and sign-off)
and the hand-off views' own use at a chip level.
