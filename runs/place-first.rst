First placement
===============

The first full netlist (TAGS=256, 57,603 cells, 22,046 registers, from
``build/synth/pdr.synth.v``) was taken through ``make place floorplan-check``:
floorplan, scan swap, macros, taps and power grid, pins, timing-driven global
placement, scan stitching, repair and the placed report, all at the slow
corner (SS) with the functional constraints. The early sign-off ran on the
placed DEF with ``signoff run signoff/pdr.toml --early build/layout/placed.def
--out build/signoff_early_place``.

Floorplan
---------

The scan netlist measures 12,073 um2 of cells (10,466 um2 before the swap) and
20,595 um2 of macros, so 48% utilization gives a core of 412.56 x 164.97 um
(aspect 2.50). The staging pair channels came out 22.9 um wide and the east end
40.6 um. All 22,043 flip-flops outside the reset synchronizer were swapped and
stitched into 16 chains of 1,377 or 1,378.

Repair at placement
-------------------

Timing-driven global placement with ``repair_design`` left the staging
address paths of the west half short. The worst ran from the save grant logic
to the far west macro::

    u_staging.gen_bank[0].u_low.u_macro/addr_in[1]   872.0  998.4  -126.4 (VIOLATED)
    u_tracker.map3_q[21]$_DFF_P_/D                   828.6  944.3  -115.7 (VIOLATED)
    u_staging.gen_bank[1].u_low.u_macro/addr_in[5]   872.0  969.9   -97.9 (VIOLATED)

In a run on an earlier netlist the same paths read -282 ps, through a buffer
tree of about 30 stages that global placement built for the save write-data
select. ``repair_timing -setup`` was therefore added to the repair stage, on
legal places and before the placed DEF is written.

=========================== ======================== =========================
Figure                      After global placement   After repair (placed.def)
=========================== ======================== =========================
WNS (ps)                    -126.4                   +66.8
TNS (ps)                    -1,795.9                 0.0
Cells (no taps)             65,265                   64,501
Cell area (um2)             12,750.4                 12,714.1
Utilization with macros     49.1%                    48.9%
=========================== ======================== =========================

The middle channel of the staging row was first kept sparse with one
placement blockage of 30% maximum density. Global placement left 15 cells in
it and legalization none, because both placers take such a blockage as full.
The channel is now blocked in seven rows of every ten. The arbiters are
combinational and lose their names in the flat netlist, so they cannot be
fenced there, and the channel stays almost empty (3% filled), which leaves
room for the change order.

Checks
------

The floorplan check passed: starting utilization 48.02%, placed 48.99%, 17
macros in R0 or MY on M4 tracks with no cell inside their 2 um halos, 3,021
north pins in lane order alternating M5 and M7, 35 south pins, 16 chains
holding every scan flip-flop, and scan_en reaching all scan enables through a
buffer tree. It was seen to fail on a copy of the DEF with one log macro
turned (five failures) and on a pin order file with two pins swapped (three
failures). A trial global route of the placed design found it routable, with
10% of the die above the easy fill and the tightest spot at the pin face of a
staging macro (58.1, 25.1 um, 122%).

The early sign-off gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing and nothing failing, in 6.5 minutes.
The placed netlist was proved equal to the synthesized netlist with scan_en
held at 0 and the scan outputs removed (EQUIVALENT, 87 s). The layout stages
through the report took 2.0 minutes and the floorplan check 25 s.

The picture ``doc/images/pdr_placed.png`` was drawn from this run by
``make layout-picture``.

Not run
-------

The placed netlist was not checked against the RTL (``make equiv-place``),
because the RTL in the working tree had moved on from the one synthesized.
Hold is not timed at placement, since clocks are still ideal. The TAGS=192
netlist was not placed.
