Intrados-PDR integration notes
==============================

``pdr`` is placed once beside each compute unit. It watches the compute unit's
memory requests on the request tap, takes the save stream, the fill return and
the drained requests, writes the saved image to the L2 over one AXI4 write
port, and plays the drained requests back on restore. These notes give what
you must do around the block. The port list and the behaviour at the ports are
in the Intrados-PDR interface document.

Revisions
---------

The block ships in three revisions with the same ports, pin order, outline,
supply pins and constraints, so a chip can take any of them without a change
around it. Each is a change to the routed layout of the base revision.

==========  ==================================================================
Revision    Change against the base revision
==========  ==================================================================
base        none; the layout carries 47 clusters of spare cells (1,222 cells)
            for later metal-only fixes (plan, section Spare cells)
ECO         the staging window's bank sets order a merge against a save write
            by its distance from the image writer (interface, section ECO
            revision). The four arbiters between the staging macros are
            replaced, new cells are added and a few base cells are resized
            or moved, in the base layers and the metal above them.
metal       ``stat_error_code`` holds the first error of each window
            instead of the latest (interface, section Metal revision). Made
            on spare cells in the metal layers alone: every cell, its place
            and the fill are those of the base.
==========  ==================================================================

The three revisions have no register that tells them apart. Firmware must
take the revision from the chip's own identification, because the meaning of
``stat_error_code`` differs between the metal revision and the other two.

In the metal revision the code is that of the first ``stat_error`` pulse
since the last ``stat_done`` pulse, and an error pulse after the done pulse
replaces it before the next command. Keep a count of the ``stat_error``
pulses outside the block that firmware reads and clears with the code, so
that it can tell a window with an error from one without.

``make views`` writes each revision's hand-off views into a folder of its own,
``build/layout/views`` for the base revision, ``build/eco/layout/views``
for the ECO revision and ``build/metal/layout/views`` for the metal
revision:

=========================  ====================================================
File                       Contents
=========================  ====================================================
``pdr.gds``                layout, with the SRAM macros as empty cells
``pdr.lef``                abstract, with pins and obstructions
``pdr_ss.lib``,            timing models at SS, TT and FF, each written with
``pdr_tt.lib``,            that corner alone loaded
``pdr_ff.lib``
``pdr_ss.spef``,           parasitics of the routed wires, extracted as the
``pdr_tt.spef``,           sign-off extracts them
``pdr_ff.spef``
``pdr.v``                  netlist, without fill and tap cells
``pdr_func.sdc``,          constraints of modes ``func`` and ``shift``
``pdr_shift.sdc``
=========================  ====================================================

The three revisions' views have the same ports, pins, outline and supply
pins, so the LEF abstracts agree on every pin. The ECO revision's GDS,
netlist, SPEF and timing models differ from the base's in the middle channel
of the staging row and on the paths through the bank arbiters. The metal
revision's differ only in the metal wires of the 25 nets that the change
routed again, on M1 to M3 around spare cluster 15, in the twelve spare cells
that its netlist connects, and on the paths into ``stat_error_code``. Its
base layers, and its M4 to M9, are the base's.

Release 1.1's abstracts agree with release 1.0's on every pin's name,
direction, layers and shapes, for the base and the ECO revision, so a top
floorplanned and routed against 1.0 needs no change there. Its timing views
and parasitics do differ, because the spare cells moved the placement and
the clock tree: the latest clock to output at SS is 647.0 ps against 1.0's
643.7 ps, the largest input setup 122.4 ps against 185.3 ps and the largest
input hold 343.3 ps against 339.0 ps (210.3 against 203.2 ps at FF), with
about 6,000 pin figures per corner moved by more than 0.5 ps. Time the top
against 1.1's views again. ``make views-summary`` prints these figures for
each revision and the pins that differ from the base's; the comparison
with 1.0 is in the record of run ``release-1.1``, section Views.

Speed grades
------------

The block also ships as a 1.15 GHz grade, a new set of base layers with its
own base and ECO revisions, built by ``make GRADE=115``. Its RTL is the base
RTL with the metal revision's error code change, so its base revision
behaves as the 1.05 GHz grade's metal revision does, and its ECO revision as
the metal revision with the arbiter change as well.

==============  ============  ====================================================
Grade           Clock         Revisions and their views
==============  ============  ====================================================
1.05 GHz        952 ps        base ``build/layout/views``, ECO
                              ``build/eco/layout/views``, metal
                              ``build/metal/layout/views``
1.15 GHz        869 ps        base ``build/g115/layout/views``, ECO
                              ``build/g115/eco/layout/views``
==============  ============  ====================================================

Each folder holds the same files as above. Both grades have the same ports,
pin order, outline, supply pins and port budgets in picoseconds, and their
LEF abstracts agree on every pin's name, direction, layers and shapes (``make
views-summary``), so the chip takes either grade in the same place with the
same floorplan and routes.

To move a chip from one grade to the other, take the other grade's GDS,
netlist, SPEF and timing views, and time the top again: the 1.15 GHz grade's
views differ from the 1.05 GHz base's on about 6,090 pin figures per corner.
Its clock tree is shorter, 206.3 to 292.9 ps at SS against 297.2 to 369.2 ps,
so the latest clock to output at SS is 539.1 ps against 647.0 ps and the
largest input hold 253.0 ps against 343.3 ps, and the largest input setup
is 156.2 ps (``img_wready``) against 122.4 ps (``reissue_ready``), both at
the corner of their tables (at the driver's transition of 20 to 40 ps about
95 to 103 ps). The top's own clock tree balances against the grade's
latency, and its power and drop budgets take the grade's figures (section
Power). The limits of the top stay as they are: the grade takes the whole
cut of the cycle, with the same input and output budgets in picoseconds.

Clocks and modes
----------------

The block has one clock, ``clk``. It runs at 952 ps in mode ``func`` and 10 ns
in mode ``shift``, and every port is timed against it. There is no divided or
generated clock inside.

=======  ===========  ============  ===========
Mode     ``clk``      ``scan_en``   ``test_mode``
=======  ===========  ============  ===========
func     952 ps       0             0
shift    10 ns        1             1
=======  ===========  ============  ===========

The chip's clock tree drives ``clk`` at the pin, and the block's own tree
adds its insertion delay behind it. On the base layout of release 1.1
(run ``release-1.1``) the registers are clocked 341.0 to 376.2 ps after the pin at
SS (205.4 to 233.9 ps at FF) and the SRAM macros 318.8 to 353.1 ps (199.3 to
222.9 ps), from the project's clock tree script (``scripts/clock_tree.tcl``).
Balance the chip's tree to a block latency of about 354 ps at SS and 217 ps
at FF, the mean over the registers. The port budgets assume that the
registers behind the ports see the mean. The spare flip-flops' clocks are
tied low and are on no tree. The ECO and metal revisions keep the base's
tree. The ECO revision's two near flags hang on existing leaves at 349.0 and
353.7 ps at SS, and the metal revision's flag on the status registers' leaf
at 341.0 ps against their 341.3 to 343.8 ps, on extracted wires (the same
script, run ``release-1.1``).

Scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` of 1,270 or
1,271 flip-flops each in the base revision; in the ECO revision chain 4 holds
1,272, with the two near flags, and in the metal revision chain 15 holds
1,272, with the flag. The 94 spare flip-flops of the base are on no chain
until a change uses them. ``test_mode`` bypasses the reset synchronizer, so
in shift ``rst_n`` acts on the flip-flops directly.

Pins
----

The block is a rectangle of 410.40 by 166.59 um with a core of 406.08 by 162.27
um (5:2) and its long edge north. All three revisions have this outline. All buses
and the clock are on the north edge, on M5 and M7 alternately, at an average
pitch of about 137 nm. Reset and scan are on the south edge. Signals use M1 to M7,
and M8 and M9 carry power only.

The north edge holds, from west to east, 16 lane groups and then the control
group, with ``clk`` at the middle of the edge. Lane group ``g`` holds, from
west to east:

============================  ====
Bits                          Pins
============================  ====
``drain_data[40g+39:40g]``    40
``reissue_data[40g+39:40g]``  40
``fill_data[32g+31:32g]``     32
``save_data[32g+31:32g]``     32
``img_wdata[32g+31:32g]``     32
============================  ====

The control group holds, from west to east: ``img_awready``, ``img_wready``,
``reissue_ready``, ``fill_tag``, ``fill_valid``, ``fill_ready``,
``fill_credit``, ``fill_taken``, ``save_valid``, ``save_ready``,
``save_credit``, ``drain_valid``, ``drain_ready``, ``reissue_valid``, the AW
channel, ``img_wvalid``, ``img_wstrb``, the B channel, the tap and the status
outputs. Route the compute unit's and the L2's buses to the lane groups in the
same lane order, so that no bus crosses another above the block.

``doc/pin_order.txt`` lists every signal pin with its edge, position, layer
and x coordinate. The pin stage of the layout (``flow/pins.tcl``) writes it,
and the floorplan check holds the layout to it. All three revisions have these
pins.

Port timing
-----------

The block's budgets assume the following outside it. Every port is registered
inside, except the three ready inputs, which drive load enables inside the
block directly and so need their full external delay budget honoured.

=========================================  ============  ============
Ports                                      Input delay   Output delay
=========================================  ============  ============
fill return                                430 ps        380 ps
image port (to the L2 request port)        380 ps        475 ps
every other port                           380 ps        380 ps
=========================================  ============  ============

Inputs are taken as driven by ``BUFx2_ASAP7_75t_R``, and outputs as loaded with
5 fF, or 10 fF on the image port.

Reset
-----

``rst_n`` is active low and may be asynchronous to ``clk``, because the block
synchronizes both its assertion and its release. Hold it low across at least
one rising edge of ``clk``. Every ready, valid and credit output is low while
the logic behind it is in reset, and no transfer is accepted then.

You may reset the block alone while the compute unit and the L2 run on. The
block then loses its context: a save or restore in progress is abandoned, the
log is emptied, the tags are cleared and the configuration returns to its reset
values, so you must configure it again before the next preempt. Fills that
return later for requests from before the reset are accepted and discarded with
error 1, so they never block the fill port.

Writes in progress on the image port are abandoned by such a reset. Reset the
L2 request port together with the block, or reset the block only while the
image port is idle (no AW or W beat waiting and no response outstanding). A
write response that arrives for a write from before the reset is ignored and
reported as error 5.

Credits
-------

The save and fill ports each have a buffer of 4 beats and return one credit
pulse for every entry they free, and a full set of 4 after every reset. A
sender that runs ahead on credits must saturate its count at 4, so that the
credits returned after a reset of the block alone do not push it past the
buffer depth. Ready is the handshake of record, so a beat that is not accepted
is never lost to a stale count.

Rules for the compute unit
--------------------------

The block depends on these rules, and breaking one can put a wrong value in
the saved image.

* Mark every fill with ``fill_taken`` at the point where its path splits
  between the register file and the block, and stop the register file taking
  fills at the same point as the preempt command. A fill with ``fill_taken``
  low that arrives before the block has taken the preempt is held at the fill
  port until it has.
* Return a fill no earlier than 4 cycles after the last tap beat of its record.
* Keep at most two uses of a tag outstanding, and reuse a tag before its fill
  has been accepted only when that fill goes with ``fill_taken`` high. A tag
  whose fill went with ``fill_taken`` low may be recorded again only after the
  block has accepted that fill.
* Leave a free tap cycle after the first beat of a gather record for its lane
  map beat. A regular lane map needs one beat, so loads can be recorded one a
  cycle.
* Preempt only when no unrestored context is in the log: never in state HELD.
  A preempt during a restore is allowed.
* Put the record of every request that you issue after a preempt on the tap
  no later than the last save row, including the requests that you take from
  the reissue port after a preempt during a restore.
* Set the image base, the row count, the hold-back and the wave and
  shared-memory bases before the preempt command.

Image port
----------

Every write is a single 64-byte beat with one ID. The block has no ports for
the AXI fields that never change, so tie them at the L2 request port:

=============  ============================================
Field          Value
=============  ============================================
AWID           one constant ID
AWLEN          0
AWSIZE         6 (64 bytes)
AWBURST        INCR (1)
WLAST          1
AWLOCK         0 (normal access)
=============  ============================================

The remaining AW fields (cache, protection, QoS and region) are yours to
choose for the image buffer. The block relies on the AXI rule that writes with
one ID complete in order, because a patch must land after the row it corrects,
and it keeps ``img_bready`` high except during a reset and the first cycles
after it (interface, section Reset).

Power
-----

The block's supply pins are its M9 straps, which you feed from the bumps on a
grid of about 50 um with VDD and VSS alternating. The block keeps its own
static drop within 3% of 0.63 V on each rail, measured from those pins. The
drop from the bumps to the pins is the chip's own and adds to it, so budget it
at the chip level. The block is planned at about 93 mW, 53 mW of it in the
macros (an estimate from the macros' figures and the plan's logic estimate).

The M9 straps are 2.0 um wide, with VDD and VSS pairs every 6.25 um, so each
16 um bump pad covers three straps of its net. Sign-off measured 148.4 mW at
TT on the workload run of the base revision, 115.8 mW of it in the macros,
and a static drop of 1.85% on VDD and 2.15% on VSS with the feed points on the
straps under each pad (run ``signoff-base``). Release 1.0's runs (run
``release-1.0``) gave the same for the base, and for the ECO revision 148.4 mW,
115.8 mW of it in the macros, and 2.15% (15.06 mV) on the worse rail. These
figures are estimates, because the SRAMs' power comes only from their
Liberty views and the specification's estimates.

The 1.15 GHz grade draws more: sign-off measured 160.1 mW at TT on the
workload run of its base, 126.5 mW of it in the macros (their estimates
scaled with the clock) and 2.32 mW of leakage, and a static drop of 2.01% on
VDD and 2.35% (16.44 mV) on VSS from the same feed points (run
``signoff-115``). Budget the chip's supply for the grade it takes.
