Staging control wires and room for the arbiter change
=====================================================

The bank control of the staging row (the four arbiters, and the address,
write and enable gates that follow them) was meant to sit in the middle
channel between the two halves, so that each grant reaches both macros of
its bank set equally far. Nothing in the flow held it there. This run fences
it into that channel, and measures the grant and address wires, the
congestion, the grant paths and the free sites that the arbiter change can
use. The netlist is the synthesis of commit c4d1acd with the arbiters' borders
kept, so the arbiter cells can be found by name (``u_staging.u_arb0/`` to
``u_staging.u_arb3/``).

``scripts/staging_wires.tcl`` gives the figures of the control wires, the
grant paths and the free sites. It follows each staging macro's ``addr_in``,
``we_in`` and ``ce_in`` back through buffers to its logic driver, and sums the
wire of the buffer tree below that driver, by global routes before detailed
routing and by drawn wires after it. You run it on a layout with
``make staging-wires WIRES_STAGE=11_grt`` (or ``14_final``, the default).

Cause
-----

In the signed-off layout (run ``signoff-pass``) the pointer registers and the
gates that drive the staging macros' address and enable pins stand above the
east half, at x of about 300 um, and the middle channel (x 176.2 to 190.9 um)
holds 20 cells. Today's netlist, placed by the same flow (run
``staging-base``), puts the arbiters there as well::

    arbiters: 28 cells within x 300.13 to 311.58, y 54.27 to 58.59 um

Nothing holds them in the channel, and the placer keeps them beside the
pointer registers. Every address and enable net of bank sets 0 and 1
therefore runs from x 300 um to a west macro whose pins face x 35.4 or
55.7 um.

Such a net crosses the staging row sideways. The macros block M1 to M4 over
their whole area and M5 and M7 run north, so M6 is the only layer that
crosses a macro. Over the inner macros of each half (bank sets 1 and 2,
which abut) M6 also carries the 256-bit buses between the two pair channels
of that half, for the read select, the image read mux and the write data. In
the signed-off layout the drawn M6 wires across a vertical line over the
staging row numbered:

=========  ====  =====  =====  =====  ======  =====  =====  =====  =====
x (um)     45    70     105    160    183     234    261    295    321
=========  ====  =====  =====  =====  ======  =====  =====  =====  =====
M6 wires   201   379    426    60     45      349    487    427    225
=========  ====  =====  =====  =====  ======  =====  =====  =====  =====

Of the 731 M6 tracks over the row height, the straps take about 100. The net to ``gen_bank[1].u_low`` ``addr_in[2]`` shows what the router
does then (drawn wires, signed-off layout, segments over 3 um): M6 from x 240
west over bank set 3 at y 39, up M7 at x 149 to y 87, M6 west over the upper
tier between the log macros, and down M7 at x 85 and 68 to the pin. It takes
289 um of wire for 186 um between its pins. The bank 0 write enable takes
517 um, 229 of them on M6 and 174 on M7, for 309 um between its three pins.

.. image:: ../doc/images/staging_nets_before.png

The picture shows the staging row and the log macros above it with five of
these nets in the signed-off layout (the bank 0 write enable, the bank 1
write enable and three other address or enable nets of bank sets 0 and
1). ``scripts/net_picture.tcl``
drew it with ``openroad`` from the layout's final DEF, leaving out all other
wires and cells (``PICTURE_DEF``, ``PICTURE_NETS`` and ``PICTURE`` name the
DEF, the nets and the file).

Global routing puts the overflow in the same place. The first route of run
``staging-base`` has 2,303 tracks over the derated capacity, 1,671 of them on
M6. The overflowing gcell edges at the end of the stage, by position (tracks
over capacity, from ``congestion_grt.rpt``):

==================  =========  ==========  =========  ======  ==========  ==========  =========
Band                bank 0     banks 1, 2  bank 3     middle  bank 3      banks 2, 1  bank 0
                    low        low         low                high        high        high, east
==================  =========  ==========  =========  ======  ==========  ==========  =========
staging row         82         924         362        0       514         1,364       12
row to log macros   6          542         42         0       82          770         13
upper tier          0          351         7          0       3           292         1
==================  =========  ==========  =========  ======  ==========  ==========  =========

Fix
---

``flow/macros.tcl`` collects the bank control after the macros are placed:
the arbiter cells by name, and every gate between them or the registers and
the eight control pins of each staging macro (135 cells in all, 28 of them in
the arbiters). It puts them in an exclusive region, ``bank_control``, over
the middle channel between the halos (x 178.69 to 188.94 um, the height of
the staging row). The placer keeps the region's cells inside it and all other
cells out, and the buffers that the repairs put on the region's nets join it
(after routing 205 cells stand in the channel, all of them in the region).
The seven-in-ten row blockages that keep the channel sparse stay as they
were.

The arbiters then stand at the top of the channel (y 40.8 to 49.7 um), beside
the macros' control pins (y 41.2 to 48.8 um), and their nets leave the middle
for both halves. The pointer registers follow them part of the way (x 183 to
278 um).

.. image:: ../doc/images/staging_nets_after.png

The same picture of the routed layout of run ``staging-fence`` shows the
bank 0 write enable and the trees of bank 0 ``addr_in[1]`` and bank 1
``addr_in[2]``, with the region in grey. Most of their wire now runs along
the top of the row, but the branches to bank 0 and 1 still leave it over the
inner macros of each half.

A lighter grid over the staging macros was also tried on top of the fence: a
macro grid kept every other M6 strap pair over them (10.8 um pitch), which
adds about 50 M6 tracks over the row. At global route it shortened the
control wire a little (9,254 against 9,615 um) but overflowed more and timed
worse (run ``staging-m6``, below), so it was not kept. The grid, the bump
points and the [power] sources of the sign-off configuration are therefore
unchanged.

Results
-------

Figures at global route are from ``scripts/staging_wires.tcl`` on
``11_grt.odb`` and from the stage's log. Those after routing are from the
same script on ``14_final.odb`` (drawn wires, the flow's ``final.spef``) and
from ``signoff run signoff/pdr.toml --only slack,electrical,ir -D
layout=build/layout_v1``. Slack is at SS in ps.

=================================================  ==============  ==============  ==============
Global route (stage 11_grt)                        staging-base    staging-fence   staging-m6
=================================================  ==============  ==============  ==============
Arbiter cells, x (um)                              300.1 to 311.6  185.2 to 188.8  186.0 to 188.8
Control wire, pins' half perimeters (um)           7,568           6,154           6,150
Control wire, global routes (um)                   11,134          9,615           9,254
of it on M6 / M7 (um)                              5,213 / 1,346   4,187 / 644     4,005 / 715
Grant paths into the macros' control pins          -14.0           +54.9           -4.0
Grant paths through the arbiters, worst            -14.0           -20.5           -41.0
First route, tracks over (M6)                      2,303 (1,671)   3,046 (2,307)   4,224 (3,337)
End of stage, tracks over                          5,367           3,724           4,823
Total wire length (um)                             1,512,465       1,552,935       1,591,678
Stage WNS / TNS after its repair                   -6.9 / -7.0     -23.1 / -104.7  -57.9 / -1,074
=================================================  ==============  ==============  ==============

=================================================  ==============  ==============  ==============
After routing (stage 14_final)                     signoff-pass    staging-base    staging-fence
=================================================  ==============  ==============  ==============
Control wire, pins' half perimeters (um)           7,580           7,569           6,154
Control wire, drawn (um)                           9,989           9,653           8,850
of it on M6 / M7 (um)                              5,416 / 1,483   5,192 / 1,104   4,819 / 1,613
Grant paths into the macros' control pins          not measured    +18.6           +20.6
Post-route repair rounds, pins over slew after     2, 0            3, 34           1, 0
Setup / hold, flow's extraction                    +10.6 / +11.9   -6.0 / +8.7     +12.6 / +11.0
Cells, cell area (um2)                             75,628, 13,237  77,039, 13,406  79,496, 13,603
Free sites within 10 / 20 / 40 um of the arbiters  not measured    11,699 /        15,761 /
                                                                   39,790 /        37,083 /
                                                                   132,761         97,872
of them in the middle channel's region             none            0 / 0 / 0       10,178 / 17,662 / 31,023
of them under the channel's row blockages          none            0 / 0 / 0       6,440 / 10,648 / 18,088
Sign-off setup, hold (func SS, FF)                 +29.2, +10.9    not run         +25.7, +10.5
Sign-off static drop VDD / VSS                     1.84% / 2.15%   not run         1.84% / 2.15%
Sign-off electrical                                pass            not run         fail, see below
=================================================  ==============  ==============  ==============

The signed-off layout (run ``signoff-pass``) comes from the netlist before the
arbiters kept their borders, so its control wire was measured from its final
DEF by the same rule, and its arbiter cells cannot be found by name. Run
``staging-base`` is today's netlist through the flow without the fence.

A free site is a placement site of 0.054 x 0.27 um that no cell other than
fill or decap covers, counted by the distance from its centre to the nearest
arbiter cell. With the fence the arbiters lie at the top of the channel, and
within 20 um of them 17,662 free sites lie in the channel's region, 7,014 of
them on the open rows (the rest under the seven-in-ten row blockages). The
change order asks for about 300.

The drawn control wire falls by 8% against run ``staging-base`` and the
half perimeters by 19%. The grant paths meet with about the same slack at
the end, because the post-route repair buffers the long nets in both runs,
but with the fence it needs one round and leaves no pin over the slew limit,
where ``staging-base`` needs three and still ends 6.0 ps short with 34 pins
over the limit. The fence costs 2,457 cells (1.5% more cell area), most of
them buffers that timing-driven placement adds on the longer nets from the
pointer registers to the middle channel.

``signoff run signoff/pdr.toml --only slack,electrical,ir -D
layout=build/layout_v1 -j 2 --out build/signoff_check``::

    FAIL  electrical   12 of 13 items passed, 1489 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: reissue_ready
    PASS  slack        36 of 36 items passed, 1493 s
    PASS  ir           2 of 2 items passed, 2347 s
    figures: period_ns=0.952 setup_slack_ns=0.025695 hold_slack_ns=0.010542

    setup/func/SS  0.025695 ns, u_tracker.tag3_q[2]$_DFF_P_/QN to u_image.u_patch_gate.u_icg/ENA
    hold/func/FF   0.010542 ns, u_save_port.g_entry[1].g_slice[2].data_q[11]$_DFF_P_/QN to ...data_q[11]$_DFF_P_/SI
    slew/func/SS   0 pins over; worst rebuffer35370/A 0.3058 ns (at most 0.32)
    drop/VDD       1.844 % (at most 3), 12.9 mV at u_tracker.gen_half[1].gen_word[0].u_ram.u_macro (399.892, 86.304)
    drop/VSS       2.1506 % (at most 3), 15.1 mV at u_tracker.gen_half[0].gen_word[0].u_ram.u_macro (399.892, 18.72)

The worst setup path no longer touches the staging row, and the static drop
is that of the signed-off layout to the tenth of a millivolt, since the grid
and the macros are where they were.

``make bumps`` on the layout gives the same 219 feed points as the [power]
table of ``signoff/pdr.toml``, because the grid is unchanged. The floorplan
check (``make floorplan-check``) passes on the placed design, with the core
at 406.08 x 162.27 um and the middle channel 30% open and filled to 3.2%.

Open points
-----------

The fence does not make the wires straight. The M6 overflow over the inner
macros of the east half (bank sets 2 and 1, x 244.5 to 311.5 um) is as large
as before, and in the west half it fell by about a third. Those tracks carry
the 256-bit buses between the two pair channels of each half, for the read
select of F5, the image read mux and the write data, so the control nets
still climb over the upper tier where those buses fill M6. The 32 trees
hold 1,613 um of M7 with the fence, against 1,104 um without it. Only the
RTL could take these buses off the row, for example with a 2:1 select of read data in each pair channel ahead of
the crossing, which would halve the read traffic over the inner macros. That
change was not made.

The first global route overflows more with the fence (3,046 tracks against
2,303), although the stage ends with less (3,724 against 5,367). Each variant
was placed once, and run ``staging-m6`` shows how far one placement can move
these figures: its grid adds M6 tracks over the row, yet its overflow rose.
The grid variant was therefore judged on one draw only.

The sign-off electrical check fails on one port: ``reissue_ready`` drives two
gates with no buffer between. At the end of the clock tree stage the port
still drove a single buffer, which a later repair took out. Run
``staging-base`` shows the same fault on ``img_wready``, whose buffer was
already gone at the end of the clock tree stage, so the fault comes with
today's netlist and the repairs, not with the fence. The port buffers must be kept through the repairs
(for example with set_dont_touch once they are placed), in the clock tree
stage or the post-route repair.

For the arbiter change, the region ``bank_control`` is exclusive, so the new
cells must be added to it, or the region removed, before they are placed,
and the row blockages in the channel must be deleted if the new cells are to
use the closed rows. The arbiters hold no flip-flops. The registers
``row6_q`` and ``window_full_q`` stand just north of the channel, so the
two new flip-flops have clock leaves and scan chains nearby.

Not run: the other sign-off checks (routing, DRC, LVS, equivalence, the
testbench on the netlist) on this layout, and a congestion map picture. The
congestion map was started with ``openroad``'s own global route of the
placed DEF on one thread and stopped after about half an hour, so the
overflow is given above as a table by position. Free sites were not measured
on the signed-off layout, whose arbiters have no names of their own.
