Static drop from the chip's bumps
=================================

The whole sign-off run on the first routed layout judged the static drop at
the workload's 146.6 mW (115.7 mW of it in the macros, where sign-off adds the
specification's macro estimates to Liberty's power) and found both rails over
the specification's 3%. The sources are the chip's bumps, VDD and VSS
alternating on a 50 um grid, each fed at points on the M9 straps under its
16 um pad::

    drop/VDD  3.9634 % (at most 3), 27.7 mV at u_staging.gen_bank[0].u_low.u_macro (18.785, 25.632)
    drop/VSS  5.0844 % (at most 3), 35.6 mV at u_tracker.gen_half[0].gen_word[0].u_ram.u_macro (399.892, 18.72)

Most of the core read about 10 mV. The worst 25 um bins, 20 to 36 mV, lay on
the four tag macros stacked at the east edge and on the staging macro in the
south-west corner, each far from the nearest bump of the failing net.

Cause
-----

Each variant was judged without a new layout. The supply wiring of a copy of
the routed database was stripped and rebuilt with the variant's settings, and
the same solver was run with sign-off's instance power, the kit's layer and
via resistance and the bump points that ``flow/bumps.tcl`` prints for that
grid. On the first grid this estimate read 5.06% on VSS and 4.45% on VDD,
against sign-off's 5.08% and 3.96%.

Taking the resistance of one group of layers out at a time showed where the
drop lies (VSS, estimate):

====================================== ==========
Layers made ideal                      VSS drop
====================================== ==========
none                                   5.06%
M8 and M9                              1.38%
V7 and V8                              4.83%
M6, M7, V5 and V6                      1.37%
M4, V4 and M5                          2.94%
====================================== ==========

The current spreads sideways through the M8 and M9 mesh, whose 1.6 um straps
at 12.5 um cover 13% of each layer per net, and a bump fed only the one strap
of its net under it. The via stacks cost little. The rest is the path down
M7, M6 and M5 into the narrow tag macros.

Fix
---

M8 and M9 carry no signals, so their straps are now 2.0 um wide, the deck's
maximum width on both layers, at 6.25 um a pair. That covers 32% of each layer
per net and puts two or three straps of a net under each bump. M9 also sits
0.2 um west of M8, so that each bump whose pad lies on the die covers three
straps of its net, which gives 219 feed points in place of 75. With M8 and M9
alone sign-off still read 2.42% on VSS at the tag column, which leaves little
margin, so the M7 pairs are halved to 5.4 um. That shortens the M6 path from
every M5 strap to M7.

The first column is the drop estimate described above. Sign-off's figures
come from ``signoff run --only ir`` on the rebuilt copy, with the new feed
points as power sources.

================================================= ============= ============= ============
Grid (each row adds to the one it names)          Estimate VDD  Estimate VSS  Sign-off
                                                                              VDD / VSS
================================================= ============= ============= ============
first grid                                        4.45%         5.06%         3.96 / 5.08%
A: M8 and M9 2.0 um at 6.25 um                    2.29%         2.71%
B: A, M9 0.2 um west of M8                        2.29%         2.52%         2.28 / 2.42%
A, M7 pairs at 5.4 um                             1.84%         2.42%
B, M7 pairs at 5.4 um (kept)                      1.84%         2.25%         1.84 / 2.15%
A, M7 straps 1.088 um at 10.8 um                  2.04%         2.51%
A, M5 pairs at 2.7 um                             2.02%         2.54%
A, M5 at 2.7 um and M7 at 5.4 um                  1.62%         2.21%
the same on B, tag column under three M5 pairs    1.70%         2.15%
A, M6 pairs at 2.7 um                             1.63%         2.11%
A, M6 at 2.7 um, M7 1.088 um                      1.49%         1.95%
A, M7 1.088 um, macro grid on the tag macros      2.13%         2.71%
================================================= ============= ============= ============

The M6 rows were not kept, because M6 is already the most congested layer.
A macro grid of denser M5 and M6 straps over the tag macros replaced the core
straps there and left the drop worse. A denser M5 moves the tag column too,
because the floorplan places it under the M5 pattern. With the kept grid the
core sits at 2 to 7 mV per 25 um bin, and the worst nodes are still the tag
macros' pins (15.1 mV on VSS at 399.892, 18.72).

Routing
-------

The kept grid was placed and globally routed from the synthesized netlist
(``make place LAYOUT_DIR=build/layout_grid``, then the clock tree and global
route stages). Placement met its target (WNS +52.0 ps at SS, TNS 0, 59,466
cells, 48.9% utilization). The global router's final congestion, in
overflowing tracks, compared with the first routed layout:

========================== ====== ====== ====== =======
Grid                       M5     M6     M7     M2..M7
========================== ====== ====== ====== =======
first grid                 20     2,164  28     2,848
kept grid                  25     2,311  21     3,104
M5 at 2.7 and M7 at 5.4 um 64     3,040  74     4,190
========================== ====== ====== ====== =======

The kept grid adds about 7% to the overflow on M5 to M7, most of it on M6,
where signals move from the narrower M7. The north pins on M7 shift by up to
0.91 um to stay clear of the added M7 straps, and their order is unchanged
(``doc/pin_order.txt`` is regenerated). The early sign-off run on the placed
DEF (``signoff run --early``) gave SIGNOFF PARTIAL with nothing failing.

Not run
-------

Sign-off judged only the three rows that show its figures. A run on the row
with the tag column moved failed in extraction, because moving the macros in
the copy left their signal wires open. Its rerun and the runs on two other
rows were stopped once the kept grid was chosen.

The DRC deck was not run on the new grid. The widths and spacings stay
inside the deck's M8 and M9 rules (2.0 um wide at most, 1.0 um apart when
wide), and the V7 and V8 arrays use the same cut pitches as the grid that
passed. Detailed routing, and so the routed drop, pin access and the full
sign-off run, wait for a new layout with this grid. The sign-off
configuration's power sources must be regenerated with ``make bumps`` on that
layout.
