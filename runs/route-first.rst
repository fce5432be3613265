First route and sign-off
========================

The TAGS=192 netlist (53,049 cells from synthesis, 59,694 after placement
with scan) was taken from ``build/layout/8_repair.odb`` through the clock
tree, global and detailed routing, fill, the GDS merge and a whole sign-off
run. Three layouts were routed. The first two showed faults that the third
no longer has, and the third is the one that sign-off judged.

Clock tree
----------

The tree is built from ``clk`` on M5 wire estimates with BUFx12f (LVT)
buffers and a skew bound of 25 ps, with the 21 macro clock pins taken off the
clock first. Each macro pin is then driven by its own BUFx4f beside it, fed
from the ungated net of the tree whose arrival and distance bring the pin
20 ps ahead of the registers' mean. The aim spares hold buffers on the macro
inputs. ``flow/cts.tcl`` measures each pin after hookup and moves a buffer
that missed by more than 8 ps to another net once.

=============================== ==============================================
Figure (third layout, SS)       Value
=============================== ==============================================
Sinks, clock buffers            20,323 sinks, 1,398 buffers, depth 8 to 11
Register latency (tree report)  320.4 to 339.5 ps, skew 19.2 ps
Registers' mean arrival         345.7 ps (timer, late derate), macros aimed at
                                325.7 ps
Macro clock pins                12.6 ps ahead of the aim to 26.8 ps after it
=============================== ==============================================

Faults found and fixed
----------------------

The first layout left 1,762 router violations, 1,265 of them at x = 395.7 um,
the pin edge of the four tracker macros::

    Short   net:_022436_ net:VSS  (395.7600, 2.2080) - (395.7850, 2.2320) on Layer M4
    Metal Spacing  net:_022436_ inst:u_tracker...u_macro  (395.7850, 2.2080) ...

The router reached the M4 pins with a via from M5 above. The macros' M4
supply rails start 24 nm inside the pins, so the via's M4 landing touched a
rail. The global route stage now places routing obstructions on M3 and M5
over every macro's pin column (0.15 um either side), so that the pins are
reached along M4, and the route stage removes them after detailed routing.
The same layout also stopped at fill, because each flavor's rows need their
own fillers (DPL-0050 for LVTN). The fill now takes R, L and SL fillers and
decaps.

The second layout left 8 violations, all between the backs of two staging
macros of neighbouring pairs::

    Metal Spacing  inst:u_staging.gen_bank\[1\].u_low.u_macro inst:u_staging.gen_bank\[2\].u_low.u_macro
                   (89.8420, 2.1600) - (89.8560, 48.9600) on Layer M1 (and M2 to M4)

Snapped to the 0.432 um grid, abutting macros stood 14 nm apart, under the
spacing of their M1 to M4 obstructions. The floorplan now keeps every macro
at least 0.1 um from the next (``macro_spacing``), which narrows each pair
channel to 20.30 um.

A quick sign-off of slack and electrical rules on the first two layouts found
two more faults. Thirty ``fill_data`` inputs met a register directly, because
hold repair had split their nets (``port_buffers``), and 40 to 52 pins
exceeded the 320 ps slew limit after routing. The clock tree stage now gives
each input port a buffer of its own (877 ports), and the repairs keep 20% of
the slew limit in hand until extraction. The routed setup slack of the
second layout was -91.8 ps, most of it from paths that setup repair had
finished before the hold buffers were added on global routes. The global
route stage now repairs setup with a 20 ps margin, then hold with 8 ps, then
setup again.

=============================== =========== =========== ===========
Figure                          First       Second      Third
=============================== =========== =========== ===========
Router violations               1,762       8           0
Setup WNS at global route (ps)  -79.8       -165.4      -39.7
Setup WNS routed, own (ps)      not timed   -91.8       -59.9
Setup WNS, sign-off (ps)        -86.6       -73.2       -34.6
Setup misses, sign-off          89          32          24
Worst hold, sign-off (ps)       -4.6        -4.2        -0.1
Slew misses, sign-off SS        40          52          35
Ports with no buffer            30          33          0
Hold buffers                    14,119      14,242      10,683
Cells (no fill or taps)         not counted 76,970      74,200
Cell area (um2)                 not counted 13,365.7    13,089.0
=============================== =========== =========== ===========

Global routing ended without overflow in all three (2,483 gcell edges over
the adjusted capacity, all with free tracks in the third, 2.0% of the die
above 100%, the tightest spot at the foot of a staging pair channel). The
first two sign-off figures come from ``--only slack,electrical`` runs.

Sign-off of the third layout
----------------------------

``signoff run signoff/pdr.toml --out build/signoff_full`` on
``build/layout/final.def`` and ``final.gds``:

The verdict::

    SIGNOFF FAIL pdr (not signed off): 20 passed; failed: structure, ir, slack,
    clocks, electrical, sdc, constrained, exceptions, record

The failing items::

    fail constant_output: 6 constant outputs not listed under [[allow]] ...: img_awaddr[0] ...
    fail drop/VDD: 3.9634 % (at most 3), 27.7 mV at u_staging.gen_bank[0].u_low.u_macro (18.785, 25.632)
    fail drop/VSS: 5.0844 % (at most 3), 35.6 mV at u_tracker.gen_half[0].gen_word[0].u_ram.u_macro (399.892, 18.72)
    fail setup/func/SS: -0.034575 ns (at least 0), u_staging.save_ptr[1]$_DFF_P_/QN to
         u_staging.gen_bank[1].u_low.u_macro/addr_in[2]; 24 of 44006 endpoints miss, by 0.283 ns in all
    fail hold/func/FF: -0.000136 ns (at least 0), scan_in[14] to u_tracker.gen_store[0].payload_q[71]$_DFF_P_/SI
    fail slew/func/SS: 35 pins over; worst _058039_/B1 0.63 ns (at most 0.32)
    error run: openroad had not finished after 60 minutes (sdc, exceptions, constrained, clocks)
    error run: runs/signoff.csv has no row for pdr

Passed: lock, size, design, bench, coverage, mutants, crossings, equiv, rtl,
gatesim, placement, grid, macros, parasitics, corners, power, routing, drc
(0 markers outside the stock rules, on 143 of 714 windows) and lvs (metal and
vias traced to every pin, the macros as black boxes), and the goal
(``save_cycles`` 5,370 against 5,632).

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Setup slack, func SS / TT / FF  -34.6 / +155.9 / +208.5 ps
Hold slack, func SS / TT / FF   +2.5 / +1.2 / -0.14 ps
Power (workload, TT)            146.6 mW, of which macros 115.7 mW
IR drop, VDD / VSS              3.96% (27.7 mV) / 5.08% (35.6 mV)
Router and DRC markers          0 / 0
Cells placed, cell area         74,527, 13,103.3 um2
Core, utilization               406.08 x 162.27 um, 51.6%
Signal wire                     1,322,547 um, 967,815 vias, nothing on M1,
                                M8 or M9
=============================== ==============================================

The constant outputs are the low six bits of the image write address, which
a whole-row write holds at 0. They are now listed under ``[[allow]]``. The
timing audit behind the clocks, sdc, constrained and exceptions checks ran
out of its time on this size of design, so ``patience = 3`` is now set. Each
remaining miss stands in ``signoff/pending`` with its figure and cause.

The setup misses are the grant paths to the staging macros (F4 and F6), the
paths that the plan's budget names as the ones to watch. On global routes
they lost up to 300 ps against the placement's wire estimate, and clock gates
branch early enough that a capture register can be clocked 50 ps ahead of
its launch. The drop is worst at the two corner macros, which are farthest
from bumps of their own net and are fed through 0.12 um M5 straps. The
placed estimate, with the router's own bump model, had read 1.89% and 1.45%.

Picture and not run
-------------------

``doc/images/pdr_routed.png`` was drawn by ``make routed-picture`` from a
fourth layout, rebuilt from the committed scripts, which matched the third in
every figure of the flow (setup -59.9 ps and hold +4.5 ps on its own
extraction, 74,200 cells, no router violations).

Not run: the timing audit to its end, ``--record``, and a whole run after the
``[[allow]]`` and patience changes. The hand-off views were written after the
sign-off run and are not judged by it.

The project's own scripts on the routed layout
----------------------------------------------

``make scan-shift`` simulated the routed netlist (``final.v``) of the same
layout: 16 chains of 1,270 flip-flops, even parity, 3,874 bits checked on each
chain with no mismatch (``SCAN SHIFT PASS``). ``make clock-tree`` read
``13_final.odb``, one corner a session, with placement wire estimates and no
derates::

    corner pins     count  minimum  mean   maximum  skew (ps)
    slow   register 20323  320.3    332.6  361.9    41.6
    slow   macro       21  298.2    312.1  335.8    37.6
    fast   register 20323  183.1    194.7  210.8    27.7
    fast   macro       21  174.8    185.9  202.5    27.7

The macros are clocked 20 ps ahead of the registers' mean at the slow corner,
as the tree stage aims.
