grade-115: the 1.15 GHz grade's base revision, attempt by attempt
==================================================================

The 1.15 GHz grade closes the core clock at 869 ps in the 1.05 GHz grade's
outline, pins and abstract. Its RTL is the frozen RTL with the error code
change (``eco/error_code_rtl.patch``), built by ``make GRADE=115`` with the
settings of ``flow/grade_115.mk`` and ``flow/settings_115.tcl`` from the same
scripts as the 1.05 GHz grade. Every layout run below used ``PNR_THREADS=8``
and every slack is setup at SS in ps, on the flow's own timing (placement
estimate, global routes, or OpenROAD's extraction of the routed wires) unless
the row names sign-off. Each attempt starts from what the one before found.

Release 1.1's routed base at 869 ps
-----------------------------------

``scripts/grade_paths.tcl`` timed the routed base of release 1.1 (a fresh
build of commit 3b3fa75) under ``constraints/func_115.sdc``, on OpenROAD's
extraction of its wires, and ``scripts/path_classes.py`` sorted the ends
below 100 ps by the plan's path classes:

========================================================= ======= ======= ========= ======
Class                                                     Failing Worst   TNS (ps)  Ends
                                                                  (ps)              listed
========================================================= ======= ======= ========= ======
ready inputs to load enables and skid gates               0       +11.0   0         9
fill inputs to the port registers                         0       +42.0   0         179
other inputs                                              0       none    0         0
image outputs                                             1       -35.9   -35.9     105
other outputs                                             0       none    0         0
save port to the staging macros (F6 save write)           24      -36.0   -324.2    823
arbitration to the staging macros (F4, F6)                0       +8.3    0         121
staging read to the merge registers (F5)                  1       -22.0   -22.0     104
tracker entry to the lane map and crossbar registers (F3) 54      -39.0   -878.7    971
image patch to the W output registers                     174     -60.7   -2,754.1  1,098
control to clock gate enables                             57      -60.1   -985.8    206
other register paths                                      9       -42.9   -127.3    633
all                                                       320     -60.7   -5,128.0  4,249
========================================================= ======= ======= ========= ======

The ready inputs, whose arithmetic from the timing view gave -17.4 ps, met
with 11.0 ps on the layout (``reissue_ready`` to the skid gate of replay lane
1). The view's largest input setup, 122.4 ps, is ``reissue_ready``'s at the
corner of its table, a clock transition of 0 ps and a data transition of 319
ps; at 20 to 40 ps, the driver's, the table gives 77 to 86 ps.

Attempt 1: the 1.05 GHz grade's flow with all three threshold voltages
----------------------------------------------------------------------

Synthesis chose from RVT, LVT and SLVT, with the flip-flops held to RVT, and
the layout ran the 1.05 GHz grade's settings (repair barred from SLVT, an LVT
clock tree).

* Synthesis: 52,796 cells, SLVT 3.18%, LVT 5.1%.
* Placement, ideal clocks: +52.4 ps.
* The clock tree stage stopped: restitching lost chain 4 at a CKINVDCx20
  that placement repair had put on a flop's output, since the trace in
  ``flow/cts.tcl`` passed over BUF and INV cells only. It now passes over
  the families that ``scripts/scan_chains.py`` follows (BUF, HB, INV,
  CKINVDC), as the 1.05 GHz grade's chains never met one.
* After the tree: -59.5 ps. The worst ends were clock gate enables fed by
  the ready inputs: ``reissue_ready`` to ``u_replay.g_out[2].u_skid_gate``
  spent 298 ps over 345 um of wire and two gates, against a gate whose
  clock pin arrives 152.7 ps before its leaves and whose RVT setup is 67.6
  ps at SS.
* Global route: -169.9 ps before repair, -73.6 ps after it, and -223.4 ps
  once the incremental route had sent a repaired net round the congestion
  over the staging row (74 um apart, 77 fF, 230 ps of wire on
  ``u_staging.row5_q[1]`` to ``data6_q[490]``).
* Detailed route -115.9 ps (233 ends); the first post-route round went to
  -153.7 ps and the run was stopped.

Attempt 2: threshold voltage on the failing classes
---------------------------------------------------

The ready inputs' clock gates (14) took SLVT masters before the tree, the
clock tree took SLVT buffers, and repair could choose SLVT logic cells (no
SLVT flip-flop). ``flow/spares.tcl`` stopped once on a control point 26.6 um
from its nearest spare cluster after a cluster had moved off the arbiters; a
cluster is now added again for such a point (the 1.05 GHz grade's
placement never left one).

* Placement +68.6 ps; after the tree +51.5 ps (the tree's insertion fell
  from 408 to 361 ps).
* Global route: -432.8 ps before repair, +15.4 ps after it, and -133.7 ps
  after the incremental route: the row slot ``u_image.gen_row_slot[2]``
  took a select net of 51 fF and a data net of 74 fF, each between the
  channels on either side of the staging pair at x 242 to 309 um (139 and
  227 ps of wire).
* Detailed route -152.7 ps (56 ends); stopped.

The congestion report of the global route placed most overflow over that
pair and the one at x 100 to 140 um, on M6 (2,576 of 3,341 tracks over):
the nets there are the macros' read data and the 4:1 bank selects of the
F5 read (``read5``) and the image read (``row_data``), whose AO stages the
placer puts in both channels of a half, so that every bit crosses a pair
on M6, the only horizontal layer over the macros. Release 1.1's base has the
same congestion (3,707 congested gcells, 3,254 here); at 952 ps its detours
cost less than its margin.

Attempt 3: late nets held to their length
-----------------------------------------

After the global route's repair, rounds that give every net of a late path
(under 10 ps, at least 20 um across) a length limit of 1.3 times its span
(``set_net_routing -max_length``) and route the die again:

* Rounds of 10 ps: -133.7, -79.4, -75.9, then -105.2 ps: a new route moves
  other nets onto the long way. A round that loses is now taken back
  (``begin_trial`` and ``end_trial -undo``), which restored -100.3 ps
  exactly in the next try.
* Rounds of 30 ps limited 315 nets at once and lost (-138.7 ps).
* A lower adjustment over the macros alone, by
  ``set_global_routing_region_adjustment``, cut capacity further (M6
  resource 1,070,310 to 1,004,005 tracks, its overflow 2,576 to 10,011), as
  that command takes tracks away and gives none: dropped.

Attempt 4: routing capacity
---------------------------

The global route's layer adjustment held back a quarter of every layer. From
the tree of attempt 2, with the late-net rounds of 10 ps, the grt stage alone:

=========================  =============  ============  ========
Layer adjustment           Before repair  After rounds  Ends
                                                        under 10
=========================  =============  ============  ========
0.25 on every layer        -432.8         -75.9         27
M6 0.10, others 0.25       -318.8         -100.3        47
M6 0.0, others 0.25        -300.0         -71.6         58
M6 0.10, others 0.15       -253.3         -22.7         2
=========================  =============  ============  ========

With M6 at 0.10 and the others at 0.15 the whole layout ran: detailed
routing +49.8 ps with no failing end, 10 slew violations and 0 routing
violations; the post-route loop of ``flow/post_route.tcl`` then fixed the
slews in three rounds and, rerouting them, ended at -18.7 ps (one end,
``u_staging.data6_q[267]``), hold +10.9 ps, 67,966 cells.

The change order on the first routed base
-----------------------------------------

``make GRADE=115 eco`` on attempt 4's routed base, with the frozen placement
and clock tree outside the arbiters:

* The patch added 131 cells (release 1.1's base: 136), removed 44 arbiter
  cells and 9 cells without loads, and moved 96 loads; the near flags went on
  clock leaves at 324.1 and 312.6 ps against their gates' means of 324.4
  and 317.8 ps, into chain 4.
* The changed paths started at -120.8 ps; the repair added 4 cells (135 in
  all, within the 150) and ended at -27.1 ps, hold +10.9 ps.
* The worst ends were clock gate enables: the tracker's main gate (-27.1 ps),
  the patch gate (-19.6 ps) and the F4 gate (-15.1 ps), which the near
  flags feed. Their gates were RVT, so the base must give every clock gate
  the margin that the ready inputs' gates got.

Attempt 5: every clock gate in SLVT, and the router's repair after routing
--------------------------------------------------------------------------

Two levers from attempt 4 and the trial. Every clock gate took SLVT (311
gates), so that the enables that the change order feeds keep their margin
in the base. After detailed routing the router's own repair of routed timing
(``repair_routed_timing``, with the macros' pin columns blocked while it
routes) replaced the loop of ``flow/post_route.tcl``: tried on attempt 4's
routed database first, it left +50.9 ps with no slew or capacitance
violation where the loop had left -18.7 ps.

=====================================  ==========  ==========
Stage (setup at SS, ps)                Attempt 4   Attempt 5
=====================================  ==========  ==========
placement, ideal clocks                +68.6       +53.0
after the clock tree                   +51.5       +62.8
global route, before repair            -253.3      -106.7
global route, after the late-net       -22.7       +11.9
rounds
detailed route, before repair          +49.8       -6.0
after post-route repair                -18.7       +43.9
hold at FF after post-route repair     +10.9       +8.3
cells                                  67,966      66,031
=====================================  ==========  ==========

The final netlist holds 66,464 cells (taps included) with 7.17% SLVT and
11.1% LVT (``scripts/slvt_share.py``), and routed with no violation.

Sign-off's slack and electrical checks on attempt 5 (``signoff run
signoff/pdr_115.toml --only slack,electrical``) passed setup (+44.2 ps) and
hold (+9.3 ps) and failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: img_wready

The repair after the tree had taken out the port buffer of ``img_wready``.
Placement repair inserts each input's port buffer and holds it by its given
name, but the buffer comes back under that name with a number appended, so
the hold finds no cell (``instance 'port_buffer_img_wready' not found``, 616
times in the grade, 93 in release 1.1's base, whose buffers all stood).

The change order on attempt 5's base took 135 cells from the patch and 142
in all; its changed paths went from -105.5 ps to +21.3 ps, hold +8.3 ps.

Attempt 6: port buffers held
----------------------------

The grade holds each port buffer that placement repair and the tree stage
insert, by the cell that insertion returns. The layout came out at +43.4 ps
with hold +11.0 ps (67,204 cells, 7.28% SLVT), and ``img_wready`` kept its
buffer. Sign-off's slack check passed (+43.5 ps, hold +11.0 ps) and the
electrical check failed on slew::

    fail slew/func/SS: 1 pins over; worst load_slew24707/A 0.402 ns (at most 0.32)

The net is a buffered branch of ``test_mode``, which both modes hold by case
analysis, so timing repair, and the routed repair with it, leaves its slew
alone: 42.2 fF behind a BUFx2. A ``repair_design -case_ports`` with 10%
margins on the extracted wires of the same database found 11 such
violations and mended them with 10 buffers in 9 nets.

The change order on attempt 6's base took 136 cells from the patch and 146
in all (5 for slew and load, 3 for hold); its changed paths went from -72.4
ps to +7.3 ps, hold +12.9 ps.

Attempt 7: slew repair on the held ports' nets
----------------------------------------------

After the routed repair, one round of the post-route loop runs with the held
ports' nets included (``repair_design -case_ports``, 10% margins on slew and
load), and routes what changed. The routed repair left +43.4 ps; the round
found 11 slew violations, inserted 10 buffers in 9 nets and rerouted 20
nets, and the layout ended at +24.1 ps with hold +11.0 ps and 67,214 cells,
above the 20 ps margin that the repair keeps for the change order.

Attempt 8: the case analysis lifted for the held nets' repair
-------------------------------------------------------------

Attempt 7's round passed over the same net: under case analysis it carries
a constant and shows no slew, even to ``repair_design -case_ports``. With
the case analysis lifted, the flow's own timing read it at 401.9 ps, as
sign-off did. The round now lifts it for its slew repair and reads the
constraints again before timing repair.

* After the routed repair +43.4 ps; the round found 13 slew violations and
  inserted 11 buffers in 10 nets; the layout ended at +24.1 ps, hold +11.0
  ps, 67,215 cells, 12,518.5 um2 of cells, 7.28% SLVT.
* ``signoff run signoff/pdr_115.toml --only slack,electrical``: both pass,
  setup +24.5 ps and hold +11.0 ps.

This is the grade's closed base. The change order on it:

* the patch added 136 cells, removed 35 arbiter cells and 13 cells without
  loads, and moved 137 loads; the near flags joined leaves at 290.5 and
  273.8 ps against their gates' means of 291.7 and 288.5 ps, in chain 4;
* its changed paths went from -72.5 ps to +6.0 ps and hold from -4.5 to
  +18.7 ps; the repair added 2 cells for slew and load and 5 for hold, 145
  in all, within the 150;
* ``make GRADE=115 eco-frozen-list`` found 13 removed base cells and 10
  resized and moved, and ``signoff/pdr_115_eco.toml`` names them.

The change order does not use the grade's spare cells. It is a change of the
base layers, whose budget allows 150 new cells, and placement keeps the
spare clusters off the arbiters and the rows around them so that the
change's own cells find room there; the spares are kept for metal-only fixes.

Release 1.1's revisions from this checkout
------------------------------------------

The scripts that both grades share changed (constraints split by grade,
synthesis settings from make, the shared flow steps with the grade's
switches). ``make layout eco metal`` on this checkout built the 1.05 GHz
grade's three revisions, and ``make views`` on a fresh clone of commit
3b3fa75 built release 1.1's: the three final DEFs are byte for byte the same
(``cmp``; the part from ``DESIGN`` on has SHA-256 prefixes 5289e3da693bad32,
b0bc8c99bca3ccdd and 3356ccb49b841bb3 for the base, ECO and metal
revisions). The files of run ``release-1.1`` itself were not kept, so the
comparison is with a rebuild of its commit.

The change order fails equivalence on the closed base
-----------------------------------------------------

``make GRADE=115 eco-check`` passed the frozen comparison and failed
equivalence against the patched RTL's synthesis::

    fail registers: 21 of 20331 registers' next states differ from the synthesised netlist:
    u_image.image_row_ready, u_image.masks_ready_q[0], u_image.masks_ready_q[1],
    u_image.masks_ready_q[2], u_image.masks_ready_q[3] and 16 more

The others are the near flags, ``u_staging.rd_ptr[0]``, ``row_bank_q``,
``row_valid``, ``window_count_q`` and ``window_full_q``: every register that
the image read grant loads. The database right after the patch's edit
(stage ``2_place``, before the change's clocks, scan links and repair) fails
the same way, so the fault is in the patch that ``eco/patch.py`` writes, not
in the repair or the scan links. The patch's own check, a simulation of
4,096 vectors of every register, port and macro output, finds no difference
(patch seeds 1 and 2 give the same patch), and 23 more runs of 4,096
vectors each, of the final ECO netlist (22) and of sign-off's netlist read
from its DEF (1) against the patched synthesis, found none either. So the patch takes a routed net for the image read grant, or
moves a load onto the new grant, where the two differ only in a state that
random vectors do not reach.

A SAT miter of the two cones of ``u_staging.row_valid``'s input (the image
read, 246 cells in the patched synthesis and 373 in the ECO netlist, 96
register and port leaves, cell functions from the kit's Liberty) found the
state: a save write request to bank set 3 yields to a near merge read in F4
of that bank set (``near4_q`` set, the read row's low bits 3, no merge
write), and the image read asks for bank set 3 in the same cycle. The
patched RTL denies the image read, because the save request stands; the ECO
netlist grants it. The copied arbiters compute the same values as the
synthesis in that state, so the fault is in the logic around them. The
likely cause: placement and routing repair had rebuilt part of the
arbiters' logic outside their cells (``remap21186``, for instance, computes
arbiter 3's image read grant), and in the base the save write grant has the
same function as its request, so the patch, which hands every net with a
grant's base function to the new grant, gave the new save grant to loads
that need the request. The release 1.1 base had no such rebuilt cells on
these paths. This is open: the ECO revision of the grade is not signed off,
and release 1.2 waits for it. A fix must tell a request from its grant
where the base cannot, for instance by simulating with the near flags set
while the patch is chosen, and be shown on the base by equivalence.
