Intrados-PDR plan
=================

Intrados-PDR (``pdr``) is the preemption drain and replay unit of one GPU
compute unit. When the compute unit is preempted, ``pdr`` takes its register
and shared-memory image as a save stream, merges into it the fills of loads,
async copies and atomics that were still in flight, writes the image to memory
over AXI4 and logs the requests that had not issued, so that they can be
reissued on restore. It is one flat block in ASAP7 at 952 ps (1.05 GHz), of
about 48,000 standard cells and 17 SRAM macros.

This plan is the specification of the block, with its floorplan and clocking.
Everything seen at the ports is in the Intrados-PDR interface document, which
you should read first. This plan refers to its sections by name.

Operation
---------

While the compute unit runs, every request it issues to memory shows on the
request tap. The tracker records each request under its tag and retires the
tag when its fill returns. The compute unit marks each fill with
``fill_taken`` where the fill path splits between the register file and
``pdr``, and ``pdr`` places in the image exactly the fills that arrive with
``fill_taken`` low. The two can therefore never disagree about a fill, whatever
its order against the tap.

A preempt command starts a save. The save stream delivers one 64-byte row a
cycle, in row order, into a staging window of 256 rows, and the image writer
reads the rows out and writes them to memory. Fills that return during the save
are merged into their rows in the window, or written as patches when their row
has already left the window or has not yet arrived. The compute unit drains its
unissued requests into the replay log at the same time. A restore command plays
the log back on the reissue port in the order in which it was written.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 44

   * - Unit
     - Instance
     - Macros
     - Function
   * - In-flight tracker
     - ``u_tracker``
     - 4 x fakeregfile_128x64
     - tag payload in RAM, per-tag counts and early records in flip-flops,
       row lookup
   * - Fill crossbar
     - ``u_xbar``
     - none
     - steers the 16 words of a fill onto 16 lanes
   * - Staging buffer
     - ``u_staging``
     - 8 x fakeram7_64x256
     - 256-row window, merge pipeline, bypass, four bank arbiters, image read
       mux
   * - Replay log
     - ``u_replay``
     - 5 x fakeram_256x128
     - 256 entries of 640 bits
   * - Image writer
     - ``u_image``
     - none
     - AXI4 write master for rows and patches
   * - Sequencer
     - ``u_seq``
     - none
     - tap decode, configuration, state, completion, status

The macros, the clock gate and the reset synchronizer stand behind wrappers
(``pdr_stage_ram``, ``pdr_log_ram``, ``pdr_tag_ram``, ``pdr_clock_gate``,
``pdr_reset_sync``). The save and fill port buffers are ``pdr_save_port`` and
``pdr_fill_port``, and the bank arbiters are ``u_arb0`` to ``u_arb3`` of module
``pdr_bank_arbiter``.

Tracker
-------

The tracker keeps a 128-bit entry per tag in a pair of 128x64 macros side by
side, one pair for tags 0 to 127 and one for tags 128 to 255. An entry holds
the image row, lane mask, lane map and kind, written when the record completes.
A fill reads both pairs and ``tag[7]`` selects the entry in F2.

Each tag also has flip-flops for its outstanding count (0 to 2) and its early
record (valid, row and lane mask), and four spare early records serve an early
patch whose tag still holds the record of an older use. The early records are
what the image writer looks up before it reads a row: it takes the OR of the
masks of all early records of the row, clears those records, and writes the row
with those lanes' strobes low. The lookup compares the row against every early
record, so it is split over two cycles (match bits registered, then the mask OR
registered) and runs a few rows ahead of the reads.

A merge is newer than any early patch of its row, so it takes its lanes out of
every early-lane mask of the row, wherever the mask is at the time: in the
records, in the lookup's second stage or its result register, or in the image
writer's mask queue, where row ``R`` has slot ``R mod 8``. The clear comes from
a copy of F4 registered one cycle later, which keeps its fanout of about 200
compares off the F4 row that the arbiters read. The row's image read waits for
the merge's staging write, at least two cycles after the clear.

The lookup of row ``R`` starts only once row ``R`` is in staging (save pointer
above ``R``). An early record of ``R`` can be set only while the save pointer's
next value is at or below ``R``, so from then on no new one can appear. The
hold-back of 8 or more rows gives this with room to spare in normal operation,
but it must hold at the end of the stream too, when the hold-back no longer
applies.

The tag count is the sizing parameter ``TAGS``. The specification accepts 192
to 384, but more than 256 would need six tracker macros against the 17 that are
fixed, so ``TAGS`` stays between 192 and 256. The first synthesis gave 56,631
cells at 256 tags and 52,395 at 192, so ``TAGS`` is 192, nearest the planned
48,000.

Fill pipeline
-------------

A fill is written into staging within seven cycles of its acceptance when, in
the cycles from its entry into F4 to its write, no access other than its own
takes its bank set or the bank set of any fill ahead of it in F4 to F6, and no
patch ahead of it waits for the patch register. The neighbor sizes its
hold-back window on this bound, and an RTL assertion checks it. A fill that
waits for an early record is parked beside F3 and holds no fill of another row
there. It keeps its fill buffer entry, so the port stops only when all four
entries hold parked fills (see Placement of fills).

=====  ===============================================================  ======
Stage  Work                                                             Budget
=====  ===============================================================  ======
F0     fill accepted into the port register, the head of a 4-beat       492 ps
       buffer
F1     tag drives the read address of both tracker pairs                922 ps
F2     tracker entry registered (row, mask, map, kind)                  922 ps
F3     classification against each pointer and its next value, lane     922 ps
       map broadcast, crossbar, registered
F4     bank arbitration, staging read issued, or none on a bypass hit   922 ps
F5     staging data captured, bypass, lane merge, result registered     922 ps
F6     write arbitration, staging write issued                          922 ps
=====  ===============================================================  ======

The budget is the cycle less the setup uncertainty, or for F0 less the input
delay as well (see Timing budgets).

Same-row bypass
~~~~~~~~~~~~~~~

Back-to-back fills often write different lanes of one register. A fill in F4
whose row equals the row of the fill in F5 is a bypass hit: it skips its staging
read, and in F5 it takes the older fill's merged row from the merge register as
its base. Only a match with F5 counts. A fill in F4 whose row matches the fill
in F6 alone waits in F4 until that write is granted and then reads staging,
because by the time it reached F5 the merge register would hold the next fill's
row (rows 40, 41, 40 in a row show this).

Staging read data is captured in a register in the cycle it arrives. A fill
that is held in F5 behind a held write therefore keeps its data while the bank
outputs another row.

Stalls
~~~~~~

These are the only stalls. The pipeline model checks that nothing else holds a
fill.

* F6 waits while a save write takes its bank set (in the ECO revision, only
  when the merge is not near the read pointer).
* F5 waits while F6 is full and not granted.
* F4 waits for its read grant, for a write of its row in F6 alone, or for F5 to
  move on. It requests the bank only when F5 will be free in the next cycle.
* F3 waits while F4 is full for a merge, or while the patch register is full
  for a patch. An early patch whose tag still holds an early record from an
  earlier use takes a spare record. With all four spares in use it is parked
  and F3 moves on (see Placement of fills). A merge or a late patch of such a
  tag is never parked for the record, because it sets none. A fill of a parked
  fill's row is parked behind it.
* The fill port holds ``fill_ready`` low while its four entries are taken, and
  parked fills keep theirs.

Staging
-------

The staging buffer has four bank sets of two macros. Row ``r`` lives in bank set
``r[1:0]`` at address ``r[7:2]``, in window slot ``r mod 256``. The low macro of
a bank set holds lanes 0 to 7 and the high macro lanes 8 to 15. Consecutive save
rows rotate over the bank sets, so each bank set sees a save write at most every
fourth cycle. A save write of row ``S`` is allowed only when ``S`` is less than
256 rows above the read pointer.

Arbitration
~~~~~~~~~~~

Each bank set grants one access a cycle. The grants are not registered: the
four arbiters sit together in the middle channel between the west and east
halves of the staging row and drive both macros of their bank set in the same
cycle.

=====  ==========================  =========================================
Order  Base revision               ECO revision
=====  ==========================  =========================================
1      save write                  merge write within 8 rows of the read
                                   pointer
2      merge write (F6)            merge read within 8 rows of the read
                                   pointer, when no merge write waits on
                                   the bank set
3      merge read (F4)             save write
4      image read                  merge write, other rows
5                                  merge read, other rows
6                                  image read
=====  ==========================  =========================================

In the ECO revision a save write goes ahead of a near merge read when a merge
write that is not near waits on the same bank set. Without that condition the
three would rank in a circle (near read over save, save over the other write,
write over read) and no access would be granted. The save grant is formed from
registers alone: it yields to a near merge in F4 of its bank set also in a
cycle in which that merge takes the bypass and makes no read, which idles the
bank set for that cycle but keeps the F4 request chain off the save grant and
its 512-bit data select.

In both revisions a merge write goes ahead of a merge read on its bank set,
whatever their rows. The F4 read request depends on F5 moving on, which
depends on the F6 grant, so a read that could beat a write would close a loop
through the arbiter.

The save buffer, the save pointer and the save credit advance only on the save
grant. The base revision withholds that grant only when the window is full, and
the ECO revision also when a near merge takes the bank set.

Placement of fills
~~~~~~~~~~~~~~~~~~

F3 compares the fill's row with the next values of both pointers, that is, with
each pointer and the pointer plus one, and selects by this cycle's grants:

* below the read pointer: late patch,
* from the read pointer to below the save pointer: merge,
* at or above the save pointer: early patch, and the tag's early record, or a
  spare record, is set.

The image writer reads row ``R`` only when the save pointer is at least ``R + H``
or the stream has ended, when the lookup of ``R`` has finished and when no fill
of ``R`` is between F3 and its staging write.

An early patch that finds its tag's record and every spare record in use is
parked. It leaves F3 but keeps its fill buffer entry, and its payload stays in
the tracker's store. While fills are parked, F3 parks every later fill of a
parked fill's row, merge or patch, so that the later fill lands last in each
lane. Every fill of another row and every discard passes the parked fills and
frees its entry. Patches therefore keep the order of their fills within a row
but not across rows, which the image does not need. A parked fill goes back to
F3 only in a cycle in which the skid and F2 are empty, so it never delays a
newer fill. It can go once its row is saved or a record is free for it (its
tag's own record, or a spare), unless an older parked fill has the same row,
and the oldest such fill is chosen. The choice is registered a cycle ahead. It
still holds when the fill reaches F3, because a saved row stays saved, and the
choice is dropped for a cycle after each record is set, with no fill tried in a
cycle that sets one. The fill
buffer frees its entries in any order. Parked fills hold their entries, so
``fill_ready`` stays low only while all four entries hold parked fills, each
waiting for a record or for an older fill of its row, until one of them is
placed.
A parked fill is not between F3 and its staging write, so the interlock never
holds an image read for it. When its row is read before it goes back, it is
placed as a late patch.

Image writer
~~~~~~~~~~~~

Rows and patches take separate paths to the image port. A row enters a short
row queue in the cycle after its read grant, when its data arrives, with the
mask from its lookup. A patch leaves F3 for a single patch register, so patches
leave in the order in which F3 places them, which is the order of their fills
except that a parked fill follows the patches of other rows that passed it.
The port takes the patch first, except that a
late patch waits until its row has been sent. An early patch always goes before
its row, because its row is not even in staging when the patch is decided.

The AW and W output registers have one-entry skid buffers whose load enables
``img_awready`` and ``img_wready`` drive directly, and ``reissue_ready`` does the
same for the reissue output. A registered ready would halve the rate of these
ports.

Sequencer
---------

The sequencer decodes the tap, keeps the configuration registers and the state,
and decides completion. The beat formats, registers, states, commands and error
codes are in the interface document (Request tap, Configuration registers,
States and commands, Status and errors). The sequencer samples the image base,
the row count and the hold-back at the preempt command and hands them to the
staging buffer and the image writer.

A preempt during a restore starts the save at once, while the log carries on
replaying. The drain waits for the log to be empty and so does completion,
because the log holds one context. The compute unit must put the records of
the requests that it reissues after the preempt on the tap no later than the
last save row (interface document, States and commands).

Reset
-----

``rst_n`` enters through ``pdr_reset_sync``, a three-stage synchronizer that
synchronizes both assertion and release. It gives two resets. The port reset
falls one cycle before the logic reset and rises with it, and it holds every
ready and valid output low, so no transfer completes against logic in reset.
Every other flip-flop resets synchronously or not at all, because the kit's
scan flip-flops have no asynchronous reset. Datapath registers need no reset.

A reset of the unit alone abandons a save or restore in progress, empties the
log, clears every tag and early record, returns the configuration registers to
their reset values and makes the tap discard beats until a first beat. Fills
for tags from before the reset are accepted and discarded as stray fills, so
they never block the fill port. Writes in progress on the image port are
abandoned, and the interface document (Reset) gives the rule for the L2 port.

Scan and clock gating
---------------------

Every flip-flop except the three of the synchronizer is scanned, in 16 chains
of 1,282 or 1,283 flip-flops (release 1.2's base). The chains are first stitched by placement after
the first global placement, and once the clock tree is built each chain is
stitched again with its flip-flops grouped by clock gate and then by leaf
buffer, so that a shift link rarely crosses between gates. Links across gates
had needed two thirds of the block's hold buffers. One load at 100 MHz takes about 13.5 us. Mode ``func`` holds
``scan_en`` and ``test_mode`` at 0, and mode ``shift`` holds both at 1.
``test_mode`` bypasses the reset synchronizer so that shift reaches every
flip-flop.

Large register groups with one load enable are clock gated through
``pdr_clock_gate``, which wraps the kit's ``ICGx1_ASAP7_75t_R`` with its test
enable on ``scan_en``: the 512-bit pipeline registers, the port buffer
entries, the early record of each tag and the configuration table.

Sizes
-----

Flip-flops
~~~~~~~~~~

The count below is taken from the specified registers with ``TAGS`` at 256, the
size of the first synthesis.

=================================================================  ======
Group                                                              Bits
=================================================================  ======
per-tag state: count 2, early valid 1, row 13, mask 16 (x 256)     8,192
fill buffer: 4 beats of data 512, tag 8 and taken 1                2,084
fill pipeline F1 to F5 (522, 616, 552, 552, capture 512, merge     3,280
526)
save buffer: 4 beats of 512                                        2,048
drain port register                                                640
reissue output register and skid buffer                            1,280
image writer: row capture and strobes, patch register, W           2,397
register and skid, AW register and skid
row lookup: 256 match bits, mask and row                           285
tap port, record assembly, tag RAM write data                      233
configuration: 64 wave bases, image base, rows, hold-back,         955
shared-memory base, values sampled at preempt
sequencer, pointers, counters, status, port control (estimate)     250
total                                                              21,644
=================================================================  ======

The first synthesis at 256 tags counted 21,943 flip-flops, 1.4% above this
count. At 192 tags the per-tag state shrinks to 6,144 bits, and synthesis
counted 19,831.

Area and outline
~~~~~~~~~~~~~~~~

======================  =========================================  ==========
Item                    Derivation                                 Area (um2)
======================  =========================================  ==========
staging macros          8 x 33.25 x 46.8                           12,448.8
log macros              5 x 16.72 x 84                             7,022.4
tracker macros          4 x 8.36 x 33.6                            1,123.6
macros                                                             20,594.8
scan flip-flops         21,644 x 0.3645 (SDFHx1)                   7,889
other cells             about 26,400 at 0.10 on average            2,640
clock gates             about 700 x 0.262 (ICGx1)                  183
standard cells          about 48,700 cells                         10,712
cells and macros                                                   31,307
======================  =========================================  ==========

At 48% utilization this estimate needs a core of 65,220 um2, 404 by 162 um at
5:2. Until the RTL freeze the floorplan recomputed the core from each scan
netlist in the same way (cell area after the scan swap plus the macros, over
48%, at 5:2, the height rounded to whole rows), with a margin of 2.16 um on
every side for the die. The first scan netlist, at 256 tags, measured 12,073
um2 of cells, 13% above the estimate, and gave a core of 412.56 by 164.97 um.
The freeze's scan netlist gave the core of 406.08 by 162.27 um, which the
floorplan has held since, so that the die and the abstract stay as released.
The spare early records and the merge's lane clear added about 1,180 um2 of
cells after the freeze (run ``merge-clear``). With the parked fills of runs
``park-fills`` and ``set-aside`` the scan netlist (12,241.4 um2 of cells) now
starts at 49.8% in that core. The locked cell ceiling is 96,000, and the size check allows
1.5 times that.

Floorplan
---------

The floorplan follows the data: buses come in at the north edge lane by lane,
the wide fill and drain data fall straight down into the crossbar and the log,
and the staging row at the south edge gathers lanes 0 to 7 in its west half and
lanes 8 to 15 in its east half.

==============  =======  =======================================================
Band            Height   Contents
==============  =======  =======================================================
north pin band  14 um    port registers of every lane group
upper tier      84 um    the five log macros, each under the lane groups whose
                         drain bits it holds, with the crossbar, fill pipeline
                         and image registers between them
channel         about    merge and read data wiring from the staging row
                20 um
south tier      46.8 um  the eight staging macros in a row, flush with the
                         south edge
east end        full     the four tracker macros, tag state and lookup,
                         sequencer
==============  =======  =======================================================

Log macro ``k`` holds drain bits ``128k`` to ``128k + 127``, which come from
lane groups ``3.2k`` to ``3.2k + 3.2``. Its center is therefore placed at
``x = 75 (k + 0.5)`` um (37, 112, 187, 262 and 337 um).

The staging macros form four pairs whose pin faces look into a shared channel
that holds the merge and read muxes of the pair. From the middle outward, the
west half holds the low macros of bank sets 2 and 3, then 0 and 1, and the east
half mirrors it with the high macros. The middle channel between the halves
holds the four arbiters, together with every gate between them, the pointer
registers and the macros' address, enable and write enable pins (about 135
cells). Placement keeps that logic in an exclusive region over the channel
(``bank_control``), since without it the placer drew the arbiters to the
pointer registers above the east half, 120 um from the middle. The east end takes about 40 um for the tracker, and
the pair channels share what the row leaves after the macros and the middle
channel, about 23 um each in the first placement. The farthest macro of a
bank set is then about 170 um from the arbiters, which the F4 and F6 budgets
below allow for. Macros keep orientation R0 or MY because their pins are on M4 and a
turned macro would put them across the preferred direction. The reset and scan
pins of the south edge are placed in the middle channel and at the east end,
where no macro lies below the edge.

Pins
~~~~

The north edge holds 3,021 pins: 16 lane groups of 176 (drain 40, reissue 40,
fill 32, save 32, image 32, west to east), ``clk`` at the middle, and an east
control group of 204 that starts with ``img_awready``, ``img_wready`` and
``reissue_ready``. The south edge holds 35. Over about 405 um of north edge
(the estimate's core) that is one pin every 134 nm, and over the 412.56 um of
the first scan netlist's core one every 137 nm. The pins alternate between M5
and M7, so each layer has one pin every 268 nm or more, which is at least 5.5
tracks of M5 (48 nm) or 4.2 tracks of M7 (64 nm). A lane group takes about
23.5 um of edge and the control group about 27 um.

Clocking
--------

There is one clock, ``clk``, at 952 ps in mode ``func`` and 10 ns in mode
``shift``. Its pin is at the middle of the north edge, and the tree is built
from there to about 21,600 flip-flops, the clock gates and the 17 macros. Port
budgets count from the mean clock arrival at the registers, so the insertion
delay does not eat into them, but the port registers must stay within 30 ps of
that mean. The tree is built with its skew bounded to hold this, and the clock
gates sit beside the groups they drive so that the gated leaves stay short.

Timing budgets
--------------

Every register-to-register path has the period less 30 ps of setup
uncertainty, 922 ps, from the launching clock to the capturing setup. A port
path has that less its external delay, counted from the mean clock arrival at
the registers. The estimates below include the clock-to-output and setup of
the registers at each end. At the slow corner a scan flip-flop takes about
90 ps from clock to output and needs about 40 ps of setup. The macros have a
typical view only and carry 10% derate, so a staging read takes 240 ps from
clock to output and a macro needs 55 ps of setup. Wire is estimated at 70 ps
per 100 um when buffered. The margin is the budget less the estimate with 5%
late derate on it.

=============================================  =====  ======  ======
Path                                           Est.   Budget  Margin
=============================================  =====  ======  ======
F1 tag register to tracker address, 150 um     270    922     638
F2 tracker read, pair select, register         340    922     565
F3 lane map broadcast over 400 um, 16:1 mux    530    922     365
F3 classification select by this cycle's       400    922     502
grants
F4 request, arbiter, grant to the farthest     505    922     392
macro (170 um), address mux, macro setup
F5 staging read, 130 um to the merge           470    922     428
register, bank select, base select, merge
F5 bypass from the merge register across the   280    922     628
half array
F6 request, arbiter, grant and write enable    505    922     392
to the farthest macro
=============================================  =====  ======  ======

All figures are in ps. The first placement bears out the order but not the
size of these margins. Its worst paths ran from the save grant to the address
of the farthest west staging macro, 126 ps short after global placement and met
with 66.8 ps to spare after timing repair, so the F4 and F6 paths are the ones
to watch.

===========================================  =====  ======  =====  ======
Port path                                    Delay  Budget  Est.   Margin
===========================================  =====  ======  =====  ======
fill input to port register                  430    492     100    387
other inputs to port register                380    542     100    437
port register to image output                475    447     150    289
port register to other outputs               380    542     150    384
ready input to output register and skid      380    542     505    12
load enables, registers at their pins
same, registers within 200 um of the ready   380    542     365    159
pins
image output from a register 200 um from     475    447     290    142
its pin
===========================================  =====  ======  =====  ======

The ready-enable paths are the tightest. ``img_wready`` and ``reissue_ready``
each drive about 1,200 load enables (the W or reissue register and its skid
buffer), and their pins are at the west end of the east control group. With
the registers at their pins along the whole north edge, the estimate is 30 ps
for the input buffer, 280 ps for 400 um of wire, 125 ps for five levels of
fan-out, 30 ps for the enable mux and 40 ps of setup, which leaves almost
nothing. The W, AW and reissue output registers and their skid buffers are
therefore placed within 200 um of the ready pins. The wire then moves to the
output side, where the image port still has 142 ps to spare.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps that also reach the macros' M4
pins, and a mesh on M7, M8 and M9. M8 and M9 carry power only, and the block's
supply pins are its M9 straps, fed from the chip's bumps on a 50 um grid of
alternating VDD and VSS.

=======  ==========  ========================  ==============================
Layer    Width (um)  Pitch of a pair (um)      Note
=======  ==========  ========================  ==============================
M1, M2   0.018       every row                 rails
M5       0.12        5.4                       also joins the macros' M4 pins
M6       0.288       5.4
M7       0.544       5.4
M8       2.0         6.25                      the deck's widest
M9       2.0         6.25                      0.2 um west of M8
=======  ==========  ========================  ==============================

M8 and M9 are as wide and dense as the deck allows because most of the drop
lay in the sideways spread of current through them, and each bump pad then
covers three M9 straps of its own net. The run record ``grid-ir`` gives the
variants and their figures.

=============================  =================================  ==========
Load                           Derivation                         Power (mW)
=============================  =================================  ==========
staging macros                 8 x 4.0                            32.0
log macros                     5 x 3.0                            15.0
tracker macros                 4 x 1.5                            6.0
logic and clock (estimate)     21,600 flip-flops, tree, datapath  40.0
total                                                             93.0
=============================  =================================  ==========

At 0.63 V this is 148 mA. The static drop must stay within 3% of 0.63 V, which
is 18.9 mV on each rail. It is measured from the block's M9 pins, so the chip's
own drop down to those pins is a separate budget at the chip level and adds to
this one. Inside the block it is shared out as follows.

==========================  ==========
Part of the grid            Budget
==========================  ==========
M9 and M8 mesh              4 mV
M7, M6 and M5 straps        6 mV
M2 and M1 rails and vias    8 mV
total                       18 mV
==========================  ==========

The staging row draws 32 mW from the south 46.8 um of the die, so the M5 and M6
straps over it are kept at full density. The macro figures are the
specification's estimates and the logic figure is a plan estimate. The
workload run gives the activity for the measured figure.

Spare cells
-----------

The base carries spare cells so that a late functional fix can be made in
the metal layers alone, after the base layers are released. They are sized
for the change that is most likely: about 20 gates and two flip-flops in one
control unit, the bank control in the middle channel, the sequencer with its
status and error logic, the image writer or the tracker's control.

A cluster holds one cell set, placed side by side in one row:

==========================  =====  ================================================
Cell                        Count  Serves
==========================  =====  ================================================
``INVx2``                   4      inversion, and a polarity for the flop's ``QN``
``BUFx2``                   2      a buffer on a longer new net
``NAND2x1``, ``NOR2x1``     3, 3   two-input logic
``AOI21x1``, ``OAI21x1``    2, 2   AND-OR and OR-AND, inverting
``AOI22x1``, ``OAI22x1``    2, 2   a two-input multiplexer with an inverter
``XOR2x1``                  2      compare and parity
``SDFHx1``                  2      a new register, scanned
``TIEHIx1``                 1      a constant 1
``TIELOx1``                 1      ties every input of the cluster low
==========================  =====  ================================================

The kit has no two-input multiplexer cell, so an ``AOI22`` with an
inverter stands in for one. The 22 gates and two flip-flops take 11.6 um
of one row, 3.1 um2. Every input is tied low, every output is open, the
gates are kept from repair and the flip-flops' clocks are tied low, so they
stay off the clock tree and the scan chains until a change uses them.

The distance that a spare may lie from the logic it joins follows from the
clock. A change through spares adds a wire from the logic to the cluster and
one back. At the slow corner an x1 gate of the kit slows by about 6.4 ps for
each fF that it drives, and a signal wire carries about 0.17 fF and 32 ohm
per um (the kit's wire estimates), so each 25 um of wire costs about 30 ps.
With 25 um each way and three levels of spare gates at about 30 ps each, a
20-gate change adds about 150 ps to its path, 16% of the 952 ps period. The
control units' own paths are short, so a cluster must lie within 25 um of
every control register.

The placement stage puts the clusters where the control logic is, once global
placement has found it. The control registers are the flip-flops of
``u_seq``, ``u_image``, ``u_tracker`` and ``u_staging`` whose register is at
most 16 bits wide, together with the fenced bank control. Each square of a
20 um grid that holds such logic gets a cluster at the control cell nearest
its centroid. Clusters in the middle channel join the ``bank_control``
fence. A 60 um grid then covers the rest of the upper tier and the east end,
one cluster in each square with no cluster within 30 um. The staging row's
pair channels, whose M5 and M6 already carry the staging buses, get none. The
stage stops when a control register is farther than 25 um from every
cluster. In run ``spare-base`` it placed 40 dense and 7 sparse clusters,
1,222 cells, with every control register within 17.6 um of a cluster and
60.1 um of a second, so a change that needs more of one cell type than a
cluster holds takes the rest from a cluster within about 60 um. On release
1.2's base (run ``release-1.2``) it placed 55 dense and 4 sparse clusters,
1,534 cells, within 21.5 um of every control register and 54.9 um of a
second.

ECO revision
------------

The ECO revision changes only the order in the four bank arbiters: a merge read
or write whose row is less than 8 rows above the read pointer goes ahead of the
save write. Would-be patches near the read pointer then merge in place. The
change is about 80 gates and two flip-flops, which hold the near flags of the
merges in F4 and F6. Each flag is loaded with its stage's row, from the
distance between that row and the read pointer's next value, and is held while
the merge waits (design review, case E4). The next value follows this cycle's
image read grant, which the change leaves as it is, and the flags are
registers, so the compare has the rest of the cycle. Eight bits of distance
suffice, because a merge row is never below the read pointer and always less
than 256 rows above it. It is made on the routed database, with the clock tree
and the placement outside the arbiters frozen, at most 150 cells added and 400
moved. Besides the two flags, the change adds a bank parameter and two inputs
to each arbiter (the two near flags, the F4 flag qualified by ``valid4_q``),
the compare of the F3 and F5 rows with the read pointer's next value in
``pdr_staging``, written as plain logic, since a subtraction became a chain of
full adders in synthesis, and the save grant formed there again from
registers. The save grant selects the early records' clock gate enables in
the tracker, so it must not wait behind the arbiters' bank grants, which drive
the staging macros. The base RTL needs nothing more for it, because the save
path already waits for its grant. The
image in memory is the same in both revisions when no two placed fills meet in
one lane; otherwise Collisions in the interface applies to each revision's own
placement. The timing, the number of patches and the save's length differ.

Metal revision
--------------

The metal revision changes only the sequencer's status port:
``stat_error_code`` keeps the first error of each window, which starts at
reset and after each ``stat_done`` pulse, instead of the latest (interface,
section Metal revision). In the RTL it is one flag, ``error_held``, set by an
error pulse, cleared by the done pulse and by the logic reset, and a term
that stops the code register loading while the flag is set. It is made on the
routed base with spare cells alone, as a change whose base layers are
released: no cell is added, removed or moved, the fill stays, and only the
nets whose pins change are routed again, with every other wire held.

The change is found by simulating the patched synthesis against the routed
netlist. Each changed register is written as a function of the fewest routed
signals, mapped onto the spare cells' types, and put on the nearest free
spares of those types. The flag is a spare scan flip-flop, hung on the clock
leaf of the status registers by their arrival and joined to the nearest scan
link, so that its coverage stays. The changed nets are routed on the lowest
layers that serve them. Every layer that the change leaves untouched saves a
mask and is listed in the revision's frozen comparison.

1.15 GHz grade
--------------

The grade is the same block at a core clock of 869 ps, as a new set of base
layers in the 1.05 GHz grade's outline, pins and abstract, so that the chip
takes either grade in the same place. Its limits are those of the 1.05 GHz
grade but for the period and the macro power estimates.

Clock
~~~~~

The GPU's next part runs four HBM3E stacks at 9.2 Gb/s a pin:
4 x 1,024 bits x 9.2 Gb/s is 37,683 Gb/s, or 4,710 GB/s. Shared by 64 compute
units this is 73.6 GB/s each, which is 64 bytes a cycle at 1.150 GHz
(869.6 ps). The grade's period is 869 ps (1.151 GHz), a whole number of
picoseconds just under it. The scan shift clock stays at 10 ns.

What the grade is made of
~~~~~~~~~~~~~~~~~~~~~~~~~

A new set of masks takes every functional change since the freeze: the
grade's RTL is the frozen RTL with the metal revision's error code change
(``eco/error_code_rtl.patch``), and its bench is the bench with that
change's runs (``eco/error_code_tb.patch``). The arbiter change ships as the
grade's ECO revision, made on the grade's routed base as in the 1.05 GHz
grade, with ``eco/grade_eco_tb.patch`` (the change order's bench patch made
again on the error code bench). No other RTL change is made for timing: each
path class below is closed in the layout. ``make GRADE=115`` builds the grade
under ``build/g115`` from the same scripts, with its settings in
``flow/grade_115.mk`` (synthesis, constraints, patches) and
``flow/settings_115.tcl`` (layout); ``constraints/func_115.sdc`` creates the
869 ps clock and reads the same port budgets as ``constraints/func.sdc``.

The macros stay where the 1.05 GHz grade has them. The pins and the
abstract are fixed, the staging row's order follows the bank arbiters'
pairing and the change order's frozen placement, and no path class below
was found to need a macro moved; the classes that crossed the staging row
were closed by routing capacity instead (see Failing classes and their
levers).

Budgets at 869 ps
~~~~~~~~~~~~~~~~~

A register-to-register path has 869 less 30 ps of setup uncertainty, 839 ps,
against 922 ps in the 1.05 GHz grade: every path loses 83 ps. A port path
has that less its external delay, counted from the mean clock arrival at the
registers.

=============================================  ======  ======  ============
Path                                           Delay   Budget  1.05 GHz
                                                               budget
=============================================  ======  ======  ============
fill input to port register                    430     409     492
other inputs to port register                  380     459     542
ready input to the W, AW and reissue output    380     423     506
registers and skid buffers (less 36 ps of
setup)
ready input to their clock gates (less the     380     about   about 321
gate's setup and its lead over its leaves)             280
port register to image output                  475     364     447
port register to other outputs                 380     459     542
=============================================  ======  ======  ============

A clock gate's clock pin arrives before its leaves by the gate and its gated
subtree, about 130 ps with an SLVT tree and 153 ps with the LVT tree, and its
enable setup at SS is 49 ps in SLVT and 67.6 ps in RVT. An enable from a
ready input therefore has about 459 - 130 - 49 = 280 ps with an SLVT gate
under an SLVT tree, against 542 - 153 - 68 = 321 ps for the 1.05 GHz
grade's RVT gates under its LVT tree, and 238 ps if the grade kept those.

The internal stages of the fill pipeline each have 839 ps. The estimates of
section Timing budgets give these margins, with 5% derate on the estimate:

=============================================  =====  ===========  ==========
Path                                           Est.   Margin at    Margin at
                                                      952 ps       869 ps
=============================================  =====  ===========  ==========
F1 tag register to tracker address             270    638          556
F2 tracker read, pair select, register         340    565          482
F3 lane map broadcast, 16:1 mux                530    365          282
F3 classification select                       400    502          419
F4 request, arbiter, grant to the farthest     505    392          309
macro, address mux, macro setup
F5 staging read to the merge register          470    428          346
F5 same-row bypass across the half array       280    628          545
F6 request, arbiter, grant and write enable    505    392          309
=============================================  =====  ===========  ==========

These estimates are too kind, and they do not give the order either: on
release 1.1's routed base at 869 ps (below), F5 misses while F4 and F6 meet,
and the three worst classes, the image patch to the W output registers, the
control paths to clock gate enables and the save port's writes into the
staging macros, have no line here. Those classes are budgeted from the
layout: each has the 839 ps of a register path, and the grade's levers below
are chosen by their measured misses.

Release 1.1's base at 869 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/grade_paths.tcl`` times a routed database under the grade's
constraints, on OpenROAD's extraction of its wires, and
``scripts/path_classes.py`` counts and sizes its failing ends by path class.
On release 1.1's base (a fresh build of commit 3b3fa75, run ``grade-115``):

=========================================================  =======  ======  =========
Class                                                      Failing  Worst   TNS (ps)
                                                                    (ps)
=========================================================  =======  ======  =========
ready inputs to load enables and skid gates                0        +11.0   0
fill inputs to the port registers                          0        +42.0   0
image outputs                                              1        -35.9   -35.9
save port to the staging macros (F6 save write)            24       -36.0   -324.2
arbitration to the staging macros (F4, F6)                 0        +8.3    0
staging read to the merge registers (F5)                   1        -22.0   -22.0
tracker entry to the lane map and crossbar registers (F3)  54       -39.0   -878.7
image patch to the W output registers                      174      -60.7   -2,754.1
control to clock gate enables                              57       -60.1   -985.8
other register paths                                       9        -42.9   -127.3
all                                                        320      -60.7   -5,128.0
=========================================================  =======  ======  =========

Three cases were known before the grade was laid out, from its budgets
against release 1.1's figures:

1. The change order. Its patch took 136 of its 150 cells on release 1.1's
   base, and at 869 ps its changed paths start about 58 ps short with the
   placement and tree frozen outside the arbiters, where repair has no
   cells to spend. The grade's base must therefore close the paths that the
   change touches with the margin the ECO needs, and a base is only closed
   once the change order on it passes within its 150 cells. The ECO was
   tried on the grade's first routed base: its changed paths started at
   -120.8 ps and ended at -27.1 ps after repair (135 cells added), on the
   enables of the tracker, patch and F4 clock gates, which the near flags
   feed. The grade's base therefore makes every clock gate SLVT, and its
   post-route repair keeps 20 ps of setup margin as in the 1.05 GHz grade. On
   the closed base the change order's paths started at -72.5 ps and ended at
   +6.0 ps with 145 cells added (design review, case G1).
2. The ready inputs. From the timing view, release 1.1's largest input setup
   at SS (122.4 ps) against a mean clock arrival of about 354 ps leaves a
   380 ps input +65.6 ps at 952 ps and -17.4 ps at 869 ps. That figure is
   ``reissue_ready``'s, read at the corner of its setup table (a clock
   transition of 0 ps and a data transition of 319 ps); at the transitions
   of the specified driver, 20 to 40 ps, the same table gives 77 to 86 ps,
   and the layout timed at 869 ps met with 11.0 ps. The ready inputs still
   lose the most when their clock gates' pins come early, so they are a
   path class of their own with the budgets above, and their gates take
   SLVT with the others (case G2).
3. Launching flip-flops. SLVT takes 9 to 14 ps off a scan flip-flop's clock
   to output at FF, against release 1.1's hold margin of +7.1 ps. No
   flip-flop takes SLVT: synthesis uses RVT flip-flops, repair may size one
   to LVT on a setup path as in the 1.05 GHz grade, and hold repair at FF
   covers what that takes (case G3).

Threshold voltages
~~~~~~~~~~~~~~~~~~

=============================  =================  =========================================
Cells                          Threshold          Why
=============================  =================  =========================================
logic, at synthesis            RVT, LVT and SLVT  synthesis picks per path; 3.2% SLVT and
                                                  5.1% LVT of its 52,796 cells
logic, at repair               RVT, LVT and SLVT  on the failing classes only, where repair
                                                  sizes
flip-flops                     RVT, or LVT        no SLVT (case 3); LVT only where repair
                                                  sizes one on a setup path
clock gates (311)              SLVT               enable setup and a later clock pin (case 2)
clock tree buffers             SLVT               insertion 408 to 361 ps: less derated
                                                  clock path, later gate clock pins
=============================  =================  =========================================

The SLVT share is held to at most 32% of cells by ``scripts/slvt_share.py``
on the final netlist. The closed base of run ``grade-115`` (attempt 8) has
7.28% SLVT and 11.47% LVT of 67,648 cells; the release's figures are in the
README's targets table.

Hold at FF
~~~~~~~~~~

Faster logic shortens the early paths too. The fast corner's hold repair runs
at each stage as in the 1.05 GHz grade (5 ps at the tree, 8 ps after global
routing, 5 ps after detailed routing, on top of the 8 ps uncertainty), and
the macros keep their clock lead of 20 ps so that their inputs need fewer
hold buffers. No flip-flop is SLVT, but repair may size one to LVT on a
setup path, which at FF launches 6.9 to 8.7 ps earlier than RVT (SDFHx1), as
much as release 1.1's margin; and the tree's 25 ps skew bound is a target,
not a limit (release 1.1's registers spread 35.2 ps at SS). Hold therefore
rests on the fast corner's repair at each stage, and it is judged on the
measured figure: +11.0 ps at FF in sign-off's timing of the grade's routed
base (README, targets table).

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock (x 1.095) and with the cells that
repair adds. Leakage grows with LVT and SLVT, about ten and a hundred times
an RVT cell's at TT (an INVx2 leaks 98, 971 and 10,128 pW), but from a small
base: the grade's 4,928 SLVT cells at 5 to 40 nW each leak 0.02 to 0.2 mW
by this estimate. Sign-off's power check read 2.32 mW of leakage on the
grade's base (run ``signoff-115``), 1.45% of its power, so the estimate
from one cell's figure is low by about ten times; leakage still stays a small
share. The macro power estimates scale with the clock to
4.4, 3.3 and 1.65 mW. Release 1.1's base drew 148.6 mW at TT at the
workload, 115.7 mW of it in the macros (estimate), and its worse rail
dropped 15.06 mV, which sign-off gives as 2.15% of the 0.70 V supply.
Scaled to 869 ps this is about 163 mW and 16.5 mV, 2.36% of 0.70 V, within
the limit of 3% (21 mV), and within 18.9 mV at the slow corner's 0.63 V too.
Sign-off measured 160.1 mW at TT at the workload, 126.5 mW of it in the
macros (estimate), and 16.44 mV (2.35%) on the worse rail (run
``signoff-115``).

Failing classes and their levers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade was judged at placement and global route first, and each lever was
taken in the order of its cost; ``runs/grade-115.rst`` records each attempt
with its cause and fix:

* threshold voltage: SLVT clock gates and tree, SLVT repair on the failing
  classes (attempts 2 and 5);
* routing capacity over the staging row: the F5 read and image read bank
  selects cross each staging pair on M6, the only horizontal layer over the
  macros, and the router sent the nets that did not fit the long way (up to
  227 ps on one net). The grade's global route keeps 10% of M6 and 15% of
  the other layers in hand instead of 25%, and holds the nets of late paths
  to 1.3 times their span (attempts 3 and 4);
* repair after detailed routing by the router's own repair of routed timing,
  which takes back a round that loses (attempt 5);
* electrical limits on every net: the port buffers are held against later
  repair, and the nets that the modes hold by case analysis get their slew
  repaired with the case analysis lifted (attempts 6 to 8).

The closed base met 869 ps with 24.5 ps of setup and 11.0 ps of hold in
sign-off's timing (attempt 8). Placement of the grant and lane-map
registers, useful skew and the staging row's macro order were not needed,
and no RTL change was made for timing.

Protocol models
---------------

Two Murphi models in ``model/`` check the protocol and the pipeline. ``make
model`` builds and runs them with rumur (C compiled with ``-O2 -mcx16``, two
threads). They check ownership (a fill is placed by its own record, and a
staging slot holds the row that is read or written), data (every lane of the
image holds the later-accepted of the fills placed in it, or the saved value
when none is), order (reissue in drain order, rows once each) and deadlock. The
pipeline model also checks that the merge clear, taken from F4 one cycle late,
reaches its row before the row is read, that no merge waits behind a fill that
waits for its record, that no fill of another row is parked unless it waits
for a record itself, that a fill tried again is never parked again, and that
the patches of each row reach the image port in the order of their fills.

======================  ===========================================================
Run                     Contents and size
======================  ===========================================================
messages                save rows, fills with ``fill_taken``, tap records, loads
                        issued during the save up to the last save row, preempt
                        and restore, patches, early records with one spare, drain
                        and reissue, as messages on unordered channels: 2 rows, 2
                        lanes, 2 tags, 2 requests, 2 preempts (so a preempt during
                        a restore), hold-back 1
messages_wide           as above with 3 requests and one preempt
messages_reset          as messages, with one reset of the unit alone at any point
pipeline                F3 to F6 cycle by cycle with the staging arbitration,
                        bypass, captured read data, image reads with hold-back,
                        interlock and lookup, early records with one spare record,
                        parked fills in age order with the registered choice of
                        the fill tried again, the merge clear from a registered
                        copy of F4, the row queue and the patch register: 2 bank
                        sets of 2 slots (a window of 4), 5 rows, 2 lanes, 4
                        fills of one tag to rows 0 to 3 (so the later early
                        patches find the tag's record taken and take the spare
                        or are parked, the first fill takes lane 0 because the
                        lanes are alike, and the fourth comes only while a fill
                        is parked or waits, on lane 0), a discarded fill that
                        holds back a try, hold-back 1, row queue of 2, save
                        stream and L2 stalling at will
pipeline_eco            as pipeline, in the ECO order with "near" meaning the row at
                        the read pointer, each flag taken as its merge enters F4 or
                        F6 and held while it waits
pipeline_eco_one_bank   as pipeline_eco with one bank set of 4 slots, so that a near
                        merge read, a far merge write and a save write can meet
======================  ===========================================================

Every run passes with two threads:

======================  =========  =====
Run                     States     Time
======================  =========  =====
messages                461,310    8 s
messages_wide           2,311,177  59 s
messages_reset          1,529,375  22 s
pipeline                2,028,126  133 s
pipeline_eco            1,961,098  135 s
pipeline_eco_one_bank   2,040,226  123 s
======================  =========  =====

Each run also counts covers, and a cover that is never hit fails the run, so a
case that a later change makes unreachable cannot pass unseen. The message runs
cover an early patch that takes the spare record. The pipeline runs cover that
as well, an early patch that waits with the spare in use, and a merge that
clears a set lane of an early record and of a looked-up mask:

======================  ===========  =======  =============  =============
Run                     Spare taken  Wait     Record lane    Looked-up
                                              cleared        lane cleared
======================  ===========  =======  =============  =============
messages                3,402        none     none           none
messages_wide           58,752       none     none           none
messages_reset          7,776        none     none           none
pipeline                79,608       119,652  37,161         110,431
pipeline_eco            79,732       119,872  33,729         99,519
pipeline_eco_one_bank   84,484       120,112  47,904         82,622
======================  ===========  =======  =============  =============

The pipeline runs also cover the parked fills: a merge and a patch that pass
a parked fill of another row, a merge and a patch that wait behind a parked
fill of their row, and a parked fill that goes back to F3 as a merge (the
oldest or another):

======================  ======  ======  ==========  ==========  ==========  =========
Run                     Merge   Patch   Same-row    Same-row    Back as     Not the
                        passes  passes  merge       patch       a merge     oldest
                                        waits       waits
======================  ======  ======  ==========  ==========  ==========  =========
pipeline                29,548  90,304  16,248      6,288       251,716     9,664
pipeline_eco            29,548  90,304  16,248      6,288       242,096     9,664
pipeline_eco_one_bank   29,548  89,472  15,752      6,288       250,204     9,664
======================  ======  ======  ==========  ==========  ==========  =========

A fill tried again is never parked again, because it is chosen only once its
row is saved or a record is free for it, and neither can change before its
try. The model's discarded fill still holds back a try, and is offered only
while the chosen fill is not the oldest, to keep the run short. With
four fills no state has three fills parked, so two parked fills of one row
behind an older one are not reached.

In the message model the wait needs three early patches in one save, which only
messages_wide can make. A run of messages_wide with a wait cover added reached
it 6,210 times. That cover is not part of ``make model``, because the other two
message runs cannot hit it.

Each decision below has a constant in its model. With the decision undone, the
model fails, which shows that the check can see the fault. These failing runs
are made from a copy of the model with the one constant changed, and are not
part of ``make model``.

===========================  =====================  ===============================
Constant set to undo it      Model                  Result
===========================  =====================  ===============================
``REUSE_AFTER_ACCEPT``       messages               a fill placed by another
                                                    request's record
``RECORDS_BEFORE_LAST_ROW``  messages               an image lane without its fill
``LOOKUP_AFTER_SAVE``        pipeline               an image lane without its fill
``EARLY_WAIT_ONLY``          pipeline               a fill of another row that
                                                    needs no record is parked
``BYPASS_FROM_F6``           pipeline               an image lane without its fill
``LATE_PATCH_WAITS``         pipeline               an image lane without its fill
``MERGE_CLEARS_EARLY``       messages, pipeline     an image lane that keeps an
                                                    early patch over a later merge
``SPARE_RECORDS``            pipeline               the covers of the spare record
                                                    are never hit. No check of the
                                                    image fails, because without
                                                    spares a patch is parked and
                                                    holds no fill of another row,
                                                    so the spares
                                                    only shorten the waits
``WRITE_BEFORE_READ``        pipeline_eco_one_bank  liveness fails: a near read, a
                                                    far write and a save wait on
                                                    one bank set, none is granted
===========================  =====================  ===============================

The models found the following, and the specification above holds each
decision.

* A tag freed by a fill with ``fill_taken`` low was recorded again before the
  unit had taken the fill, and the fill went to the new request's row. The
  compute unit now records such a tag again only after the fill has been
  accepted, and the unit places a fill by the record that was complete at its
  acceptance.
* After a preempt during a restore, the save could complete before the record of
  a reissued request reached the unit, and that request's fill was lost. The
  compute unit must put those records on the tap no later than the last save
  row.
* With a lookup that started as soon as the row was next to read, an early
  patch of that row recorded afterwards was missed, and the row overwrote it.
  The lookup starts only once the row is in staging.
* When every fill of a tag with an early record waited in F3, as first
  planned, a waiting fill held the image read of its own row through the
  interlock while its tag's record waited for a later row. Only an early patch
  waits for a record now, only while every spare record is in use, and it is
  parked beside F3, so that it holds no fill of another row.
* A merge that cleared its lanes from the early records alone missed a row
  whose lookup had already been made, and the row was written with those lanes'
  strobes low over the merge. The clear also covers the lookup's stages and the
  mask queue.
* A bypass from F6 took the next fill's row from the merge register (second
  plan review, case 1). Only F5 is a bypass source.
* A merge write and a merge read on one bank set in the ECO order formed a loop
  through F5's advance. A merge write always goes first.

The models leave out the following, to stay within five minutes a run: the tap
framing, gather records and configuration packets, rows outside the image,
the error codes (an unexpected message is a model error instead), the kinds of
request (all behave as loads), F0 to F2 (fills reach F3 with their record, and
a fill held behind a waiting one is the next fill offered to F3), the AXI
handshake and write responses in the pipeline model, the time between a fill's
acceptance and the read of its record (the message model takes them as one
step, and the testbench checks the binding at acceptance), and the window of
256 rows and the hold-back of 8, which are scaled to 4 rows and 1. Each model
has one spare early record where the design has four. The pipeline model looks
up only the row at the read pointer, so its one lookup result stands for the
two lookup stages and the mask queue, and the queue's slots are not modelled.
The message model places a merge, its clear and its row's lookup each in one
step. The reset run takes the tap beats sent before a reset as lost and the
compute unit as abandoning its context. It checks that no message is
unexpected apart from stray fills and responses, and that every port keeps
moving, but not the image.

Estimates
---------

These figures rest on estimates and are replaced by measured ones as the flow
reaches them: the cell count and area (the first synthesis and scan netlist
are quoted beside them), the wire delays in the
timing budgets, the ready-enable margin, the logic power and the split of the
IR budget. The macro timing comes from typical views only and carries 10%
derate, so the staging read and macro setup figures are estimates too.
