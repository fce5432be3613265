Power grid and the tag column
=============================

The placed report estimates the static drop of each rail with the
placement's own power (Liberty at SS, default activity, about 94 mW) and the
chip's bumps taken as VDD and VSS alternating on a 50 um grid, 16 um wide.
The statement of work allows 3% on each rail, and sign-off will judge it
again with its own sources and powers, so these figures only compare grids.

The first grid, with M8 and M9 straps 1.6 um wide on a 25 um pitch, read
3.86% on VDD. The worst pins were all on the four tag macros at the east
edge::

    u_tracker.gen_half\[0\].gen_word\[0\].u_ram.u_macro VDD  410.26  19.10  0.6057 V
    u_tracker.gen_half\[1\].gen_word\[0\].u_ram.u_macro VDD  410.26  86.30  0.6069 V

Two changes followed. M8 and M9 carry power alone, so their pitch was halved
to 12.5 um at no cost to routing, which brought the same placement to 1.97%.
The next netlist widened the core by 2 um, and the drop rose again to 3.44%.
The tag macros are only 8.36 um wide, and with the column flush with the east
edge a single pair of M5 straps now crossed each one, where two had crossed
before. The column is therefore placed so that two pairs cross it, 2.4 um
inside the core edge.

=============================================== ========== ========= =========
Grid and placement                              M5 pairs   VDD drop  VSS drop
                                                over a tag
=============================================== ========== ========= =========
M8/M9 at 25 um, first placement                 2          3.86%     2.47%
M8/M9 at 12.5 um, first placement               2          1.97%     1.62%
M8/M9 at 12.5 um, next netlist, tags flush east 1          3.44%     2.58%
the same with M7 at 5.4 um (trial)              1          2.53%     2.29%
the same with M5 at 2.7 um (trial)              3          2.03%     1.49%
M8/M9 at 12.5 um, column under two pairs (kept) 2          1.98%     1.63%
=============================================== ========== ========= =========

The trials on M5 and M7 were rebuilt on the same placement and not kept,
because those layers carry the vertical signals out of the staging channels
and from the north pins. With the kept grid the placement also met its
target (WNS +46.7 ps at SS, TNS 0) and passed the floorplan check, and the
early sign-off on its DEF gave SIGNOFF PARTIAL with nothing failing (7
minutes). ``doc/pin_order.txt`` and ``doc/images/pdr_placed.png`` were
regenerated from this run, whose core is 414.72 x 166.05 um.

Not run: sign-off's own drop analysis, which needs the routed design, the
workload's activity and the sources that the sign-off configuration names.
