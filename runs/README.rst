Runs
====

Each run that decided something has a record beside this file. The table
gives the figures of every run, newest last. Slack is in ps at the slow
corner. A synthesis run has no hold, overflow or DRC figure, because none of
them is timed or routed there. Cell area excludes the 17 SRAM macros
(20,119.7 um2).

================ ========== =========== ========== ========= ========== ======== ===== ========== ====== =====================================
Run              Date       Stage       WNS (ps)   TNS (ns)  Worst hold Overflow DRC   Cell area  Cells  Notes
                                                                                        (um2)
================ ========== =========== ========== ========= ========== ======== ===== ========== ====== =====================================
synth-first      2026-12-20 synthesis   -124       -22.5     not timed  n/a      n/a   10,370.6   56,631 TAGS=256, commit ce48b9a; the
                                                                                                          estimate with placed wires meets
                                                                                                          the clock by 5 ps
synth-first      2026-12-20 synthesis   -128       -24.2     not timed  n/a      n/a   9,416.0    52,395 TAGS=192, same commit; chosen,
                                                                                                          nearest 48,000; estimate +4 ps
synth-192        2026-12-20 synthesis   -185       -4.1      not timed  n/a      n/a   9,556.0    53,066 TAGS=192 default, commit 92e5533;
                                                                                                          estimate +1 ps; equal to the RTL,
                                                                                                          also after placement with scan
================ ========== =========== ========== ========= ========== ======== ===== ========== ====== =====================================
