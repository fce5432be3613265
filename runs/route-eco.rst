Post-route repair and the widened grid
======================================

The first whole sign-off run (``route-first``) left setup at SS 34.6 ps
short, one hold end 0.14 ps short at FF, 35 pins over the slew limit and a
static drop of 3.96% on VDD and 5.08% on VSS. This run rebuilt the layout
from the floorplan with the grid of run ``grid-ir`` and a new stage,
``13_eco``, between detailed routing and fill. The netlist is unchanged
(RTL freeze commit c286379). Figures are from ``make layout`` at commit
71e9468, six threads, and from ``signoff run --only`` on that layout.

Cause
-----

The misses of ``route-first`` were all on routed wires that no repair had
seen. The grant and address nets from the arbiters in the middle channel to
the far staging macros detour round the macros, 300 to 400 um of wire for
about 75 um between pins, so their slew and delay only showed after
extraction::

    u_staging.save_ptr[1]$_DFF_P_ -> u_staging.gen_bank[1].u_low.u_macro/addr_in[2]
        rebuffer21596/Y (BUFx4)  48.0 fF  0.1652 ns slew
        rebuffer35081/Y (INVx4)  45.4 fF  0.1759 ns slew
                                        -0.0346   slack (VIOLATED)

The staging macros' read paths kept 66 to 220 ps of setup slack and their
inputs 8 to 40 ps of hold slack at FF, so a later macro clock was a possible
second lever. It was not needed.

Fix
---

``flow/eco.tcl`` extracts the routed wires with the kit's rules and each cut
layer's resistance, reads the parasitics into both modes at SS and FF, and
repeats up to three rounds until setup has 10 ps, hold 5 ps and no pin is
over its slew or capacitance limit. A round repairs slew and capacitance,
then setup and hold, puts a buffer at the middle of any net still over the
slew limit, places only the new and resized cells with all others locked,
deletes the wires of nets whose pins changed or moved, and routes them again
incrementally. The drop fix is in ``grid-ir``.

Results
-------

================================  ============  ============  ============
Figure (flow's own extraction)    12_route      13_eco        14_final
================================  ============  ============  ============
Setup WNS at SS                   +2.7 ps       +10.7 ps      +10.6 ps
Hold WNS at FF                    +3.1 ps       +11.9 ps      +11.9 ps
Pins over the slew limit          61            0             0
Cells (taps and fill excluded)    73,059        75,628        75,628
================================  ============  ============  ============

The stage took two rounds and 179 s. Of the 2,569 cells it added, most are
hold buffers on ends that met hold narrowly, where the repair pads to its
margin. Detailed routing after the stage left no violation.

A clean clone of commit 71e9468 rebuilt the same layout, with a final DEF
equal byte for byte to this one.

``signoff run --only slack,electrical,ir,routing,drc,lvs,equiv,placement,grid``
on the layout (SIGNOFF PARTIAL, all nine passed)::

    slack       setup +29.2 ps (func, SS), hold +10.9 ps (FF)
    electrical  0 pins over; worst slew u_fill_port.gen_entry[0].data_q[399]$_DFF_P_/SE 0.3095 ns (at most 0.32)
    drop/VDD    1.8433 % (at most 3), 12.9 mV at u_tracker.gen_half[1].gen_word[0].u_ram.u_macro
    drop/VSS    2.1513 % (at most 3), 15.1 mV at u_tracker.gen_half[0].gen_word[0].u_ram.u_macro
    routing     0 violations, 0 shorts, 0 of 80905 signal nets open
    drc         ran 258 rules, 0 violations

=========================  =================  =================
Sign-off figure            route-first        route-eco
=========================  =================  =================
Setup WNS, func SS         -34.6 ps           +29.2 ps
Hold WNS, FF               -0.14 ps           +10.9 ps
Pins over the slew limit   35                 0
Static drop VDD / VSS      3.96% / 5.08%      1.84% / 2.15%
Cell area                  13,103.3 um2       13,251 um2
=========================  =================  =================

Open points
-----------

The flow's own extraction reads setup 19 to 35 ps worse than sign-off's, so
the stage's 10 ps margin is larger at sign-off. Slew passes with 10 ps to
spare at the worst pin. Global routing ends with 3,104 tracks over the
derated capacity on 3,033 gcell edges (2,311 of them on M6), none short of
real tracks, and detailed routing clears them. The buffer that splits a
detoured net goes to the centre of its route's bounding box, which is rough
for nets of three or more pins.
