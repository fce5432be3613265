signoff-115: whole sign-off of the 1.15 GHz grade's base
=========================================================

``signoff run signoff/pdr_115.toml -j 7`` on the grade's closed base (run
``grade-115``, attempt 8), built by ``make GRADE=115`` from commit c64449d in
the working build, with the locked limits beside the checkout. It took 39
minutes. The own scripts ran beside it on the same build (``make GRADE=115
xcheck xcheck-without-reset scan-shift scan-shift-swapped
scan-shift-gate-held clock-tree clock-tree-unbuilt slvt-final``).

Verdict
-------

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pdr_115: run once with --record, and commit it
    figures: bench_save_cycles=5370 synth_cells=52796 die_area_um2=68369 core_area_um2=65895 cell_area_um2=12537 wire_length_um=1.244e+06 power_mw=160.06 period_ns=0.869 setup_slack_ns=0.024453 hold_slack_ns=0.010996 timed_endpoints=90600 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL pdr_115 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the design passed (lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals). The ``record``
check fails because ``runs/signoff.csv`` holds no row for ``pdr_115``: that
row is written by the release's record run from a fresh clone, which has not
been made.

Figures
-------

======================================  ==================================
Figure                                  Value
======================================  ==================================
setup at SS, func                       +24.5 ps
hold at FF, func                        +11.0 ps
setup at SS, shift                      +5,020 ps
port register skew, func at SS          15.3 ps (at most 43.5)
clock pin slew at TT                    35.5 ps (at most 60)
static drop, VDD and VSS                2.01% and 2.35% (16.44 mV)
power at TT at the workload             160.1 mW; macros 126.5 mW,
                                        leakage 2.32 mW
cells placed, cell area                 67,648; 12,537.5 um2
utilization                             50.7%
wire length                             1,244,000 um
DRC                                     0 markers outside the 16 stock
                                        rules, on 143 of 714 windows
coverage, mutants                       100% lines and branches; 100% and
                                        100%
save of a 320 KB context                5,370 cycles
======================================  ==================================

Own scripts
-----------

* Four-state reset check passes, and fails with reset never asserted.
* Scan shift passes on all 16 chains (1,270 or 1,271 flops), and fails on
  the chains that each broken copy breaks.
* Clock tree: registers 270.2 to 304.1 ps at SS (skew 34.0), macros 235.4
  to 275.2 ps; 172.3 to 204.3 ps at FF; 311 clock gates and 1,064 buffers and
  inverters; the placed design fails the script as it must.
* SLVT share 7.28% of 67,648 cells (LVT 11.47%).
