Runs
====

Each run that decided something has a record beside this file. The table
gives the figures of every run, newest last. Slack is in ps at the slow
corner. A synthesis run has no hold, overflow or DRC figure, because none of
them is timed or routed there. Cell area excludes the 17 SRAM macros
(20,594.8 um2). Overflow counts gcell edges short of real tracks; the
router's count against its derated capacity is in each run's record.
``signoff.csv`` holds the figures that sign-off wrote with ``--record``, for
all three revisions in run ``release-1.5``.

================== ========== =========== ========== ========= ========== ======== ===== ========== ====== =====================================
Run                Date       Stage       WNS (ps)   TNS (ns)  Worst hold Overflow DRC   Cell area  Cells  Notes
                                                                                          (um2)
================== ========== =========== ========== ========= ========== ======== ===== ========== ====== =====================================
synth-first        2026-12-20 synthesis   -124       -22.5     not timed  n/a      n/a   10,370.6   56,631 TAGS=256, commit ce48b9a; the
                                                                                                            estimate with placed wires meets
                                                                                                            the clock by 5 ps
synth-first        2026-12-20 synthesis   -128       -24.2     not timed  n/a      n/a   9,416.0    52,395 TAGS=192, same commit; chosen,
                                                                                                            nearest 48,000; estimate +4 ps
synth-192          2026-12-20 synthesis   -185       -4.1      not timed  n/a      n/a   9,556.0    53,066 TAGS=192 default, commit 92e5533;
                                                                                                            estimate +1 ps; equal to the RTL,
                                                                                                            also after placement with scan
place-first        2026-12-20 placement   +66.8      0.0       not timed  none     n/a   12,714.1   64,501 TAGS=256 netlist; setup repair at
                                                                                                           placement (-126.4 ps before it)
place-grid         2026-12-20 placement   +46.7      0.0       not timed  none     n/a   13,119.7   66,373 TAGS=256; M8/M9 pitch halved, tag
                                                                                                           column under two M5 strap pairs
place-192          2026-12-20 placement   +51.2      0.0       not timed  none     n/a   11,658.9   59,694 TAGS=192 netlist placed by make place;
                                                                                                           the layout that route-first starts from
route-first        2026-12-20 route       -86.6      -2.27     -4.6       none     1,762 n/a        n/a    TAGS=192; vias onto macro pin
                                                                                                           columns shorted M4 rails; fill stopped
route-first        2026-12-20 GDS         -73.2      -0.83     -4.2       none     8     13,365.7   76,970 pin columns kept clear on M3/M5;
                                                                                                           abutting staging macros 14 nm apart
route-first        2026-12-20 sign-off    -34.6      -0.28     -0.14      none     0     13,103.3   74,527 whole sign-off run: SIGNOFF FAIL,
                                                                                                           20 checks passed; see route-first.rst
grid-ir            2026-12-20 placement   +52.0      0.0       not timed  none     n/a   n/a        59,466 M8/M9 2.0 um at 6.25 um, M7 at 5.4 um;
                                                                                                           drop judged on route-first's routes
                                                                                                           with the new grid: 1.84% / 2.15%
route-eco          2026-12-20 GDS         +10.6      0.0       +11.9      none     0     13,237.0   75,628 new grid and the post-route repair
                                                                                                           stage, commit 71e9468; flow figures
route-eco          2026-12-20 sign-off    +29.2      0.0       +10.9      none     0     13,251     75,628 slack, electrical, ir, routing, drc,
                                                                                                           lvs, equiv: all pass (PARTIAL run)
signoff-pass       2026-12-21 sign-off    +29.2      0.0       +10.9      none     0     13,251.3   75,955 make signoff from a clean clone:
                                                                                                           SIGNOFF PASS, 28 checks; see
                                                                                                           signoff-pass.rst
timing-correlation 2026-12-21 final       +18.2      0.0       +11.6      not read 0     13,232.8   75,553 route-eco's 12_route, post-route and
                                                                                                           final stages with sign-off's
                                                                                                           extraction and timing; flow figures
timing-correlation 2026-12-21 sign-off    +18.7      0.0       +11.5      n/a      n/a   n/a        75,553 the same layout, --only slack: pass
                                                                                                           (PARTIAL run)
staging-base       2026-12-21 global rt.  -6.9       -0.01     +8.1       none     n/a   n/a        n/a    netlist of c4d1acd, flow of 4c5ccc2;
                                                                                                           arbiters at x 300 um; see
                                                                                                           staging-wires.rst
staging-base       2026-12-21 GDS         -6.0       -0.01     +8.7       none     0     13,405.8   77,039 flow figures; post-route repair ends
                                                                                                           with 34 pins over the slew limit
staging-fence      2026-12-21 global rt.  -23.1      -0.10     +8.2       none     n/a   n/a        n/a    bank control fenced into the middle
                                                                                                           channel
staging-m6         2026-12-21 global rt.  -57.9      -1.07     +9.2       none     n/a   n/a        n/a    fence, and every other M6 pair over
                                                                                                           the staging macros; not kept
staging-fence      2026-12-21 GDS         +12.6      0.0       +11.0      none     0     13,603.1   79,496 flow figures
staging-fence      2026-12-21 sign-off    +25.7      0.0       +10.5      none     n/a   n/a        79,496 slack, electrical, ir: electrical
                                                                                                           fails (reissue_ready has no port
                                                                                                           buffer); drop 1.84% / 2.15%
eco-arbiters       2026-12-21 GDS         -107.3     -8.27     +5.5       none     0     13,410.7   77,070 ECO revision on staging-base's layout
                                                                                                           (commit 89ce73a); equivalence and
                                                                                                           frozen pass; see eco-arbiters.rst
hold-base          2026-12-21 sign-off    +15.3      0.0       +7.7       none     0     13,405.8   77,039 netlist of commit c4d1acd, scripts as
                                                                                                           they were; 15,084 hold buffers; slack
                                                                                                           and electrical only, 34 slew misses
hold-restitch      2026-12-21 sign-off    -5.6       -0.01     +7.2       none     0     12,849.5   70,056 chains restitched after the tree;
                                                                                                           6,080 hold buffers; 11 slew misses;
                                                                                                           see hold-padding.rst
hold-leaf          2026-12-21 global      -91.0      -4.38     +12.3      none     n/a   n/a        n/a    leaves alone along the route; not
                              route                                                                        routed further
hold-margin        2026-12-21 sign-off    -87.9      -0.36     +13.2      none     0     12,827.5   69,988 hold-restitch with hold margins 15
                                                                                                           and 11 ps; 6,549 hold buffers; 2 slew
                                                                                                           misses
eco-trial          2026-12-21 global rt.  +33.3      n/a       not timed  n/a      n/a   n/a        n/a    patched RTL to global route on the same
                                                                                                           floorplan, placement estimates; base
                                                                                                           +7.5; see eco-trial.rst
base-kept          2026-12-21 sign-off    +15.3      0.0       +7.7       none     0     13,405.8   77,039 arbiters' borders kept, commit 4c5ccc2;
                                                                                                           --only slack,electrical: 34 slew
                                                                                                           misses, img_wready unbuffered
base-correlated    2026-12-21 sign-off    +21.4      0.0       +8.3       none     0     13,460.7   77,920 sign-off's extraction in the flow,
                                                                                                           20 ps setup margin, commit 25c41b9;
                                                                                                           slack and electrical pass
base-fenced        2026-12-21 sign-off    +21.8      0.0       +4.7       none     0     13,545.2   78,027 bank control fenced, commit 3c79f89;
                                                                                                           slack and electrical pass
base-final         2026-12-21 sign-off    +23.2      0.0       +7.4       none     0     12,828.8   69,658 chains restitched after the tree,
                                                                                                           commit 3274376; slack and electrical
                                                                                                           pass; see base-closure.rst
base-margin10      2026-12-21 post-route  -188.2     -1.20     +14.1      n/a      n/a   n/a        71,758 post-route hold margin 10 ps, commit
                                                                                                           1a5a2f8; stopped after round 1
eco-final-1        2026-12-21 GDS         -221.4     -21.93    +4.9       n/a      0     12,833.7   69,692 ECO on base-final, new cells sized
                                                                                                           like the old drivers; flow figures;
                                                                                                           see eco-arbiters.rst
eco-final-2        2026-12-21 GDS         -125.6     -5.45     +5.5       n/a      0     12,834.9   69,702 nearer borrow-in, freed drivers,
                                                                                                           repair past the near flags; flow
                                                                                                           figures; 97 cells added
eco-final-2        2026-12-21 sign-off    -125.3     -5.43     +7.1       n/a      n/a   n/a        69,702 equiv, frozen, electrical pass; slack
                                                                                                           fails, worst at the near flags;
                                                                                                           goals: cells_added 97, moved 1
signoff-base       2026-12-21 sign-off    +23.2      0.0       +7.4       none     0     12,843.1   69,985 make signoff from a clean clone of
                                                                                                           3274376 with 8e6a5e7: SIGNOFF PASS,
                                                                                                           28 checks; see signoff-base.rst
eco-e4-select      2026-12-21 GDS         -103.0     -3.65     +6.7       n/a      0     12,836.5   69,720 ECO on base-final, near flags
                                                                                                           compared for both pointer values and
                                                                                                           selected by the image read grant;
                                                                                                           flow figures; 115 cells added
eco-e4-logic       2026-12-21 GDS         -41.1      -0.38     +4.4       n/a      0     12,836.1   69,731 compares as plain logic, flags' cones
                                                                                                           from the nearest copies; flow
                                                                                                           figures; 126 cells added
eco-slvt           2026-12-21 GDS         +6.4       0.0       +4.7       n/a      0     12,835.7   69,731 SLVT open to the ECO repair, commit
                                                                                                           e836c90; flow figures; 44 SLVT cells;
                                                                                                           see eco-arbiters.rst
eco-slvt           2026-12-21 sign-off    +6.5       0.0       +4.8       n/a      n/a   n/a        69,731 equiv and electrical pass; slack
                                                                                                           passes but for the old pending row;
                                                                                                           frozen fails on the old except list;
                                                                                                           cells_added 126, moved 5
release-1.0        2026-12-21 sign-off    +23.2      0.0       +7.4       none     0     12,843.1   69,985 base: make signoff from a clean clone
                                                                                                           of ddcb37a, SIGNOFF PASS; --release
                                                                                                           PASS; see release-1.0.rst
release-1.0        2026-12-21 sign-off    +6.5       0.0       +4.8       none     0     12,850.0   70,058 ECO revision in the same make run:
                                                                                                           SIGNOFF PASS; cells_added 126, moved
                                                                                                           5; --release PASS
mutant-tests       2026-12-21 function    n/a        n/a       n/a        n/a      n/a   n/a        n/a    base: lock, design, bench, coverage,
                                                                                                           mutants pass (30 of 30, 20 of 20,
                                                                                                           branches 100%); see mutant-tests.rst
mutant-tests       2026-12-21 function    n/a        n/a       n/a        n/a      n/a   n/a        n/a    ECO: seeds 1 to 3 and the default
                                                                                                           draw 30 of 30, 20 of 20, no survivor;
                                                                                                           bench 12 of 12, coverage 100%
spare-first        2026-12-21 GDS         +13.0      0.0       +6.2       none     0     12,906.2   69,501 47 spare clusters, commit 3dd4a53;
                                                                                                           flow figures; see spare-cells.rst
spare-first        2026-12-21 sign-off    +13.1      0.0       +6.3       none     0     12,925     69,501 whole run: SIGNOFF PASS, 29 checks
eco-spare-first    2026-12-21 GDS         -15.6      -0.04     +8.6       n/a      0     12,912.8   69,582 ECO on spare-first; a cluster beside
                                                                                                           the arbiters; see eco-spare.rst
spare-base         2026-12-21 GDS         +22.3      0.0       +7.2       none     0     12,979.9   70,336 clusters kept off the arbiters,
                                                                                                           commit e44b6dd, fresh clone; flow
                                                                                                           figures
eco-spare          2026-12-21 GDS         +20.2      0.0       +7.3       n/a      0     12,985.9   70,412 ECO on spare-base, 144 cells added;
                                                                                                           flow figures
spare-base         2026-12-21 sign-off    +22.3      0.0       +7.1       none     0     12,998     70,757 whole run in a clone of 7d2a90f:
                                                                                                           SIGNOFF PASS, 29 checks, lock
                                                                                                           compared
eco-spare          2026-12-22 sign-off    +20.3      0.0       +7.2       none     0     13,004     70,833 whole run: SIGNOFF FAIL on goals, 154
                                                                                                           cells added (at most 150); 29 checks
                                                                                                           pass
eco-spare          2026-12-21 sign-off    +20.3      0.0       +7.2       n/a      n/a   n/a        70,412 equiv, frozen, slack, electrical pass
                                                                                                           (PARTIAL run)
eco-budget         2026-12-22 GDS         +22.9      0.0       +7.3       n/a      0     12,985.1   70,404 ECO on spare-base, commit b8839c8:
                                                                                                           146 cells added in all (136 by the
                                                                                                           patch); see eco-spare.rst
eco-budget         2026-12-22 sign-off    n/a        n/a       n/a        n/a      n/a   n/a        n/a    equiv and frozen pass (PARTIAL run),
                                                                                                           146 cells added, 1 moved
metal-1            2026-12-21 GDS         +13.0      0.0       +6.2       n/a      n/a   n/a        69,501 metal revision on spare-first; 12
                                                                                                           spares, M5 to M9 untouched; routing
                                                                                                           fails on M2; see metal-eco.rst
metal-2            2026-12-21 GDS         +13.0      0.0       +6.2       n/a      n/a   n/a        69,501 held wires' patches given to the
                                                                                                           router; equiv and frozen pass
metal-3            2026-12-21 GDS         +22.3      0.0       +7.2       n/a      n/a   n/a        70,336 metal revision on spare-base, commit
                                                                                                           0fc353b; M4 to M9 untouched
metal-bench        2026-12-21 function    n/a        n/a       n/a        n/a      n/a   n/a        n/a    metal bench patch: 7 runs fail on the
                                                                                                           base RTL, 12 of 12 pass on the
                                                                                                           patched; see metal-bench.rst
release-1.1        2026-12-22 sign-off    +22.3      0.0       +7.1       none     0     12,998     70,757 fresh clone of 4ae3cdf, make signoff
                                                                                                           with --record: base SIGNOFF PASS, lock
                                                                                                           compared; record commit 3b3fa75
release-1.1        2026-12-22 sign-off    +23.0      0.0       +7.2       none     0     13,004     70,825 ECO revision in the same run: SIGNOFF
                                                                                                           PASS, 146 cells added, 1 moved
release-1.1        2026-12-22 sign-off    +22.3      0.0       +7.1       none     0     12,998     70,757 metal revision in the same run: SIGNOFF
                                                                                                           PASS, 0 added or moved, M4 to M9
                                                                                                           untouched; see release-1.1.rst
release-1.1        2026-12-22 release     +22.3      0.0       +7.1       none     0     12,998     70,757 --release of the metal revision on a
                                                                                                           second fresh build of 3b3fa75:
                                                                                                           SIGNOFF PASS, lock and record compared
release-1.1        2026-12-22 views       n/a        n/a       n/a        n/a      n/a   n/a        n/a    make views-summary: LEF pins equal in
                                                                                                           the three revisions and with 1.0's;
                                                                                                           timing views moved against 1.0
grade-115          2026-12-22 sign-off    -60.7      -5.13     n/a        n/a      n/a   12,998     70,757 release 1.1's routed base timed at
                                                                                                           869 ps by scripts/grade_paths.tcl:
                                                                                                           320 failing ends; see grade-115.rst
grade-115          2026-12-22 synthesis   -121.8     -1.80     not timed  n/a      n/a   n/a        52,796 1.15 GHz grade, RVT, LVT and SLVT;
                                                                                                           SLVT 3.18%
grade-115 1        2026-12-22 route       -115.9     n/a       n/a        none     n/a   n/a        n/a    the 1.05 GHz flow; tree -59.5 on
                                                                                                           ready gate enables, detours at global
                                                                                                           route; stopped
grade-115 2        2026-12-22 route       -152.7     n/a       n/a        none     n/a   n/a        n/a    SLVT gates, tree and repair: tree
                                                                                                           +51.5, grt -133.7 after detours;
                                                                                                           stopped
grade-115 3        2026-12-22 global rt.  -75.9      n/a       n/a        none     n/a   n/a        n/a    late nets held to their length in
                                                                                                           rounds, one taken back
grade-115 4        2026-12-22 GDS         -18.7      -0.02     +10.9      none     0     12,713.6   67,966 adjustment 0.15, M6 0.10: routed
                                                                                                           +49.8, post-route loop -18.7; ECO
                                                                                                           trial -27.1 with 135 cells
grade-115 5        2026-12-22 GDS         +43.9      0.0       +8.3       none     0     12,427.6   66,031 SLVT gates, routed repair; slack
                                                                                                           +44.2, port buffer of img_wready
                                                                                                           lost; ECO +21.3 with 142 cells
grade-115 6        2026-12-22 GDS         +43.4      0.0       +11.0      none     0     12,517.3   67,204 port buffers held; sign-off slew 402
                                                                                                           ps on a test_mode net; ECO +7.3, 146
                                                                                                           cells
grade-115 7        2026-12-22 GDS         +24.1      0.0       +11.0      none     0     12,518.1   67,214 slew round with -case_ports missed
                                                                                                           the held net
grade-115 8        2026-12-22 GDS         +24.1      0.0       +11.0      none     0     12,518.5   67,215 case analysis lifted for slew repair:
                                                                                                           slack and electrical pass (+24.5,
                                                                                                           +11.0); ECO +6.0, 145 cells
grade-115 eco      2026-12-22 sign-off    +6.0       0.0       +11.0      none     n/a   12,529.4   67,312 change order on attempt 8: frozen
                                                                                                           passes, equivalence fails on 21
                                                                                                           registers (PARTIAL run)
signoff-115        2026-12-22 sign-off    +24.5      0.0       +11.0      none     0     12,537.5   67,648 whole run of pdr_115 on commit
                                                                                                           c64449d's build: 28 checks pass,
                                                                                                           record has no row yet; see
                                                                                                           signoff-115.rst
merge-clear 1      2026-12-23 GDS         +22.2      0.0       +7.6       none     0     14,198.5   84,142 mended RTL, release 1.1's flow; sign-off
                                                                                                           slack +24.9/+9.8, port buffer of
                                                                                                           img_wready lost
merge-clear 2      2026-12-23 GDS         +20.8      0.0       +10.7      none     0     n/a        82,667 port buffers held; arbiter patch 179
                                                                                                           cells
merge-clear 3      2026-12-23 GDS         -134.0     -0.67     +10.4      none     0     n/a        85,865 grant nets kept; post-route loop
                                                                                                           diverged (-54.6, -142.6, -134.0)
merge-clear 4      2026-12-23 GDS         +32.4      0.0       +10.4      none     0     14,251.2   84,624 router's own post-route repair; sign-off
                                                                                                           slack +32.6/+10.4; ECO 144 cells,
                                                                                                           -52.7 setup; the released base
merge-clear 5      2026-12-23 GDS         -3.5       -0.004    +12.1      none     0     n/a        85,190 trial: early record written after F3;
                                                                                                           W gate enable -3.5; patch 156 cells
release-1.2        2026-12-23 sign-off    +32.6      0.0       +10.4      none     0     14,270.7   85,069 whole run of pdr with --record:
                                                                                                           SIGNOFF PASS, 28 checks; see
                                                                                                           release-1.2.rst
release-1.2 metal  2026-12-23 sign-off    +32.6      0.0       +10.4      none     0     14,270.7   85,069 whole run of pdr_metal with --record:
                                                                                                           SIGNOFF PASS, 29 checks
eco-save-yield 1   2026-12-23 ECO GDS     -43.5      -1.08     +8.3       none     0     14,259.3   84,705 near flags from the pointer's next
                                                                                                           value; patch 106, 124 cells added
eco-save-yield 2   2026-12-23 ECO GDS     +28.4      0.0       +6.1       none     0     14,259.9   84,715 save grant formed from registers;
                                                                                                           134 cells added; not equivalent
eco-save-yield 3   2026-12-23 ECO GDS     +26.7      0.0       +10.3      none     0     14,260.6   84,722 fresh-pattern rematch; 141 cells;
                                                                                                           not equivalent (32 registers)
eco-save-yield 4   2026-12-23 ECO GDS     +7.9       0.0       +8.9       none     0     14,258.3   84,695 proved patch, 116 cells, 136 added;
                                                                                                           equivalence and frozen pass
release-1.3 eco    2026-12-23 sign-off    +8.0       0.0       +9.0       none     0     14,277.8   85,140 whole run of pdr_eco with --record:
                                                                                                           SIGNOFF PASS, 29 checks; see
                                                                                                           release-1.3.rst
park-fills 1       2026-12-23 post-route  +14.2      0.0       +10.4      none     n/a   n/a        n/a    parked fills in fill order; flow
                                                                                                           figures; ECO stopped in repair
park-fills 2       2026-12-23 GDS         +26.6      0.0       +10.4      none     0     14,311.4   84,756 age order; ECO -130.0, -117.2 with
                                                                                                           its cells at their nets; see
                                                                                                           park-fills.rst
park-fills 3       2026-12-23 GDS         +43.4      0.0       +7.5       none     0     14,297.2   85,651 bits written by entry; the released
                                                                                                           base
park-fills 3 eco   2026-12-23 ECO GDS     +5.2       0.0       +11.0      none     0     14,307.8   85,735 repair buffers moved with the new
                                                                                                           cells; 137 cells added
release-1.4        2026-12-23 sign-off    +43.4      0.0       +7.5       none     0     14,317     85,651 whole run of pdr with --record:
                                                                                                           SIGNOFF PASS, 28 checks; see
                                                                                                           release-1.4.rst
release-1.4 eco    2026-12-23 sign-off    +5.5       0.0       +10.9      none     0     14,328     85,735 whole run of pdr_eco with --record:
                                                                                                           SIGNOFF PASS, 29 checks; 137 added,
                                                                                                           109 moved
release-1.4 metal  2026-12-23 sign-off    +43.4      0.0       +5.0       none     0     14,317     85,651 whole run of pdr_metal with --record:
                                                                                                           SIGNOFF PASS, 29 checks; one mutant
                                                                                                           survived
set-aside 1        2026-12-23 GDS         +33.0      0.0       +11.0      none     0     14,195.7   83,798 first base of the mend, flow as
                                                                                                           released; sign-off electrical fails
                                                                                                           on the test_mode port net; ECO patch
                                                                                                           164 cells
set-aside 2        2026-12-23 GDS         -51.9      -0.41     +12.3      none     n/a   14,159.8   84,278 no logic rebuilt by any repair; not
                                                                                                           kept
set-aside 3        2026-12-23 GDS         +30.9      0.0       +9.3       none     0     14,192.7   83,881 arbiter input nets kept, case ports
                                                                                                           repaired after routing; the released
                                                                                                           base
set-aside 3 eco    2026-12-24 ECO GDS     +25.3      0.0       +9.4       none     0     14,201.5   83,971 root buffers, late base cells freed
                                                                                                           for sizing; 138 cells added; see
                                                                                                           set-aside.rst
release-1.5        2026-12-23 sign-off    +31.4      0.0       +9.3       none     0     14,212     83,881 whole run of pdr with --record:
                                                                                                           SIGNOFF PASS, 28 checks; see
                                                                                                           release-1.5.rst
release-1.5 eco    2026-12-24 sign-off    +25.4      0.0       +9.3       none     0     14,221     83,971 whole run of pdr_eco with --record:
                                                                                                           SIGNOFF PASS, 29 checks; 138 added,
                                                                                                           66 moved
release-1.5 metal  2026-12-24 sign-off    +31.4      0.0       +9.3       none     0     14,212     83,881 whole run of pdr_metal with --record:
                                                                                                           SIGNOFF PASS, 29 checks; 15 spares
                                                                                                           used
================== ========== =========== ========== ========= ========== ======== ===== ========== ====== =====================================
