merge-clear: a merge over an early patch, a waiting fill, and two assertions
=============================================================================

Three faults in the frozen RTL were found with legal input, and one in the
hand-off views. Each RTL fault got a testbench check that fails on the frozen
RTL, and the three revisions were laid out again from the mended RTL. Every
layout run below used ``PNR_THREADS=8`` (6 for the ECO, 4 for the metal
revision), and slacks are setup and hold in ps at SS and FF.

A merge over an early patch
---------------------------

An early patch of row ``R`` leaves an early record, and the row is written
with that record's lanes' strobes low. A later fill of the same lanes that
arrived once ``R`` was saved was merged into the row in the window, and the
row then went out with those lanes still masked, so memory kept the older
patch. With a load of tag 60 to row 600, lanes 4 to 11, placed early, and the
next load to the same register (tag 61, or tag 60 again) placed as a merge,
memory held the first load's words in all eight lanes.

A merge now takes its lanes out of every early-lane mask of its row: in the
early records, in the lookup's two stages and in the image writer's mask
queue. The clear comes from a copy of F4 registered one cycle later, so that
its fanout stays off the row that the bank arbiters compare. The row's image
read waits for the merge's staging write, which leaves two cycles of margin.

A waiting fill that held every later fill
-----------------------------------------

An early patch of a tag whose record still held an older early patch waited
in F3 until the older row was looked up, about 330 cycles in the test case.
F3 is one in-order stage, so every fill behind it waited too, and a merge of
row 300 missed its row and went out as a late patch. Four spare early records
now take such a patch, which goes at once. Only with all four spares in use
does it still wait in F3.

Assertions after a reset of the unit alone
------------------------------------------

``a_front_bound`` and ``a_back_bound`` look back two and three cycles with
``$past`` but were disabled only by a reset at the evaluating edge. A fill
accepted at E2 of a one-edge reset, or a merge in flight at the reset, made
them fire at E5. Both antecedents now also require the logic reset to have
been high in every cycle that they look back over. They are the only
assertions that use ``$past``.

Functional constraints of the hand-off views
--------------------------------------------

``flow/views.tcl`` read the functional constraints with ``set_driving_cell``
stubbed out for the timing model, and wrote ``pdr_func.sdc`` in that same
session, so the delivered SDC had no input drive. The functional SDC is now
written in a session of its own that reads the constraints unchanged, as the
shift SDC already was.

Size and outline
----------------

The mends added about 13,500 cells after synthesis, most of them the 196
records' row compares and lane clears, and 1,180 um2 of cells after the scan
swap. The floorplan had sized the core from each netlist at 48%, which would
now have grown the die past the locked 68,400 um2. It holds the core of the
RTL freeze instead, and the floorplan check lists the starting utilization
as a miss.

Layout runs
-----------

Four base layouts were made, each from the stage that its change touched.

#. The mended RTL with the flow of release 1.1: +22.2 ps setup and +7.6 ps
   hold after the post-route loop. Sign-off's slack check passed (+24.9 ps,
   +9.8 ps), and its electrical check failed on the port buffer check
   (``img_wready`` meets logic with no buffer). The 1.05 GHz grade did not
   hold its port buffers against repair, since the hold looked the buffer up
   by a name that insertion extends; the repair had taken this one out.
   Every port buffer is now held from its insertion on, as the 1.15 GHz
   grade's already were.
#. Held port buffers: +20.8 ps and +10.7 ps. The arbiter patch on this base
   needed 179 cells against the change order's 150. In this netlist the save
   grant, which equals its request in the base revision, was built from the
   request inside the save pointer's and the window counter's logic, so no
   single net carried it, and the patch copied those counters. The staging
   buffer now keeps the selected save grant and image read grant as nets of
   their own (``keep``), which cost about 500 cells.
#. Kept grant nets: the post-route loop diverged. Its second round rerouted
   the repaired nets around the staging row and went from -54.6 ps to -142.6
   ps with 85 slew pins, and the loop ended at -134.0 ps with 42.
#. The router's own repair of routed timing, which takes back a round that
   loses, as the 1.15 GHz grade uses: from -47.9 ps to +32.4 ps, +10.4 ps
   hold and no slew or capacitance violation. The arbiter patch on this base
   adds 144 cells.

#. An ECO on the fourth base took the patch's 144 cells and 3 more from
   repair, and still missed setup by 52.7 ps and hold by 9.8 ps at the
   flow's timing. The setup misses were the clock gate enables of the early
   records: the ECO's save grant, which yields to a near merge in F4, now
   decides the early patch and so the set enable of every record (about 400
   clock gates, two per record). The hold miss was the new flag
   ``near6_q``'s scan input. The patch leaves no room in the change order's
   150 cells for setup buffering.
#. A trial that wrote the early record one cycle after F3, from registers,
   took the grants off those enables. Its base missed setup by 3.5 ps on the
   W output gate's enable (``u_image.u_w.u_out_gate``), where three trials of
   the post-route repair (five rounds, a 10 ps margin, one more round of the
   post-route loop) ended at -3.5, -3.4 and -17.6 ps, and its arbiter patch
   grew to 156 cells. The trial's RTL was not kept, and the fourth base is
   the one signed off.

The arbiter patch's size follows the base netlist: 136 cells on release
1.1's base, 179, 144 and 156 cells on the second, fourth and fifth bases
here. About 85 of its cells copy the near flags' row compares, and 20 to 30
are inverters that take the true value of nets that the base has only
inverted (its equality compares give XNOR bits where the near compares need
XOR bits). The ECO revision is therefore not made on this base (README, Open
work).

=================================  ===============  =================
Figure                             Release 1.1      merge-clear, 4th
=================================  ===============  =================
cells after synthesis              52,533           65,997
cells after the scan swap (um2)    11,037.3         12,220.9
starting utilization               48.0%            49.8%
placed utilization                                  51.20%
setup after placement repair (ps)                   +50.4
setup after routing                                 -47.9
setup after post-route repair      +22.3 sign-off   +32.4 flow
hold after post-route repair       +7.1 sign-off    +10.4 flow
cells at the final stage           70,757           84,624
cell area at the final stage       12,998.3         14,251.2
arbiter patch                      136 cells        144 cells
=================================  ===============  =================
