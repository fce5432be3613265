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

The block has three revisions with the same ports, pin order, outline,
supply pins and constraints, so a chip can take any of them without a change
around it. Each is a change to the routed layout of the base revision.
Release 1.5 ships all three, each laid out again: a new base, and the ECO and
metal revisions made on it.

==========  ==================================================================
Revision    Change against the base revision
==========  ==================================================================
base        none; the layout carries 58 clusters of spare cells (1,508 cells)
            for later metal-only fixes (plan, section Spare cells)
ECO         the staging window's bank sets order a merge against a save write
            by its distance from the image writer (interface, section ECO
            revision). The four arbiters between the staging macros are
            replaced, 138 cells are added, 11 base cells are removed, 113
            resized in place and 66 moved, in the base layers and the metal
            above them.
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
``build/layout/views`` for the base revision, ``build/eco/layout/views`` for
the ECO revision and ``build/metal/layout/views`` for the metal revision:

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

The revisions' views have the same ports, pins, outline and supply pins, so
the LEF abstracts agree on every pin. The metal revision keeps every cell
and place of the base, its base layers and its M5 to M9 (its frozen
comparison), and routes the changed nets again on M1 to M3 around its spare
cells. Its timing models differ from the base's on 120 pin figures at SS by
more than 0.5 ps, the largest in ``stat_error_code``, which leaves up to
32.4 ps later than the base's at SS
(early clock to output of bit 2, 448.3 to 480.6 ps), through the spare
cells' longer wires. The ECO revision's views differ from the base's on the
paths through the staging buffer and the image writer: on 194 pin figures
at SS by more than 0.5 ps, by up to 8.4 ps in setup (``save_data``) and 5.4
ps in clock to output (``img_wdata``).
These figures are from ``make views-summary`` on this release's views, which
prints the figures of each revision's views and the pins whose figures
differ from the base's.

Release 1.5 keeps the outline, pin order (``doc/pin_order.txt``, held by the
floorplan check), supply pins and port budgets of releases 1.1 to 1.4, but
its cells, placement, clock tree and routes are all new, so time the top
against its views again.

Speed grades
------------

A 1.15 GHz grade (869 ps), with the same ports, pin order, outline, supply
pins and port budgets in picoseconds, is in preparation (``make GRADE=115``).
It is not released, so take the 1.05 GHz grade's views.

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
adds its insertion delay behind it. On the base layout of release 1.5 (run
``release-1.5``) the registers are clocked 331.3 to 368.0 ps after the pin
at SS (195.7 to 230.6 ps at FF) and the SRAM macros 302.5 to 334.4 ps (181.9
to 205.2 ps), from the project's clock tree script
(``scripts/clock_tree.tcl``). Balance the chip's tree to a block latency of
about 344 ps at SS and 205 ps at FF, the mean over the registers. The port
budgets assume that the registers behind the ports see the mean. The spare
flip-flops' clocks are tied low and are on no tree. The metal revision keeps
the base's tree, and its flag hangs on the existing ungated leaf
``clknet_leaf_171_clk``, at 344.2 ps at SS beside the status registers'
338.5 to 340.8 ps (the same script, run ``release-1.5``). The ECO revision
keeps the base's tree too, and its two near flags hang on existing leaves of
the F4 and F6 clock gates, at 360.8 and 368.2 ps at SS beside those gates'
means of 362.9 and 368.1 ps (the ECO's clock stage).

Scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` of 1,286 or
1,287 flip-flops each in the base revision. In the ECO revision chain 4
holds 1,289, with the two near flags, and in the metal revision chain 15
holds 1,288, with the flag. The 116 spare flip-flops of the base are on
no chain until a change uses them. ``test_mode`` bypasses the reset synchronizer, so
in shift ``rst_n`` acts on the flip-flops directly.

Pins
----

The block is a rectangle of 410.40 by 166.59 um with a core of 406.08 by 162.27
um (5:2) and its long edge north. Every revision has this outline. All buses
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
and the floorplan check holds the layout to it. Every revision has these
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
16 um bump pad covers three straps of its net. Sign-off measured 150.4 mW at
TT on the workload run of release 1.5's base revision, 115.7 mW of it in the
macros and 2.23 mW of leakage, and a static drop of 1.84% on VDD and 2.15%
(15.1 mV) on VSS with the feed points on the straps under each pad (run
``release-1.5``). These figures are estimates, because the SRAMs' power comes
only from their Liberty views and the specification's estimates.

