Intrados-PDR interface
======================

The unit ``pdr`` sits beside the memory pipeline of one GPU compute unit. While
the compute unit runs, the unit watches its memory requests on the request tap
and keeps a record of every request in flight under its tag. When the compute
unit is preempted, it sends a preempt command on the tap, streams its register
and shared-memory image on the save port and drains its unissued requests on
the drain port. The unit merges the fills that are still returning into that
image, writes the image to memory on the AXI4 image port and keeps the drained
requests in its replay log. A restore command later plays the log back on the
reissue port.

This document gives everything that you can see at the ports. It is written so
that you can verify the unit from it without looking inside. The unit has one
clock (``clk``) and one reset (``rst_n``). A beat is *accepted* on a port at a
rising edge of ``clk`` at which both its valid and its ready are high.

Ports
-----

Every port is registered at the boundary, with no logic between the pin and
the first flip-flop or between the last flip-flop and the pin. The three
exceptions are ``img_awready``, ``img_wready`` and ``reissue_ready``, which
drive the load enables of their output registers and one-entry skid buffers
directly so that those ports can move a beat every cycle. Lane ``i`` of a
512-bit bus is bits ``[32i+31:32i]``.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  ==================================================
Port           Dir   Width  Description
=============  ====  =====  ==================================================
``clk``        in    1      952 ps in mode ``func``, 10 ns in mode ``shift``
``rst_n``      in    1      reset, active low, synchronized inside the unit
``scan_en``    in    1      0 in mode ``func``, 1 in mode ``shift``
``test_mode``  in    1      0 in mode ``func``, 1 in mode ``shift``. While
                            it is 1, ``rst_n`` bypasses the synchronizer
                            (see Reset).
``scan_in``    in    16     scan chain inputs
``scan_out``   out   16     scan chain outputs (low in the RTL, which has no
                            chains until they are stitched)
=============  ====  =====  ==================================================

Save in and fill return
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ===============================================
Port              Dir   Width  Description
================  ====  =====  ===============================================
``save_valid``    in    1      save beat valid
``save_ready``    out   1      save beat ready, registered
``save_credit``   out   1      one-cycle pulse for each freed save buffer entry
``save_data``     in    512    one 64-byte image row
``fill_valid``    in    1      fill beat valid
``fill_ready``    out   1      fill beat ready, registered
``fill_credit``   out   1      one-cycle pulse for each freed fill buffer entry
``fill_taken``    in    1      1 when the register file took this fill, 0 when
                               the fill belongs in the image
``fill_tag``      in    8      tag of the request that the fill answers
``fill_data``     in    512    16 words of 32 bits, word ``j`` in bits
                               ``[32j+31:32j]``
================  ====  =====  ===============================================

Request tap
~~~~~~~~~~~

=============  ====  =====  ==================================================
Port           Dir   Width  Description
=============  ====  =====  ==================================================
``tap_valid``  in    1      beat valid. The tap has no ready and never stalls.
``tap_first``  in    1      first beat of a record or packet
``tap_data``   in    64     beat contents
=============  ====  =====  ==================================================

Drain in and reissue out
~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ==============================================
Port               Dir   Width  Description
=================  ====  =====  ==============================================
``drain_valid``    in    1      drain beat valid
``drain_ready``    out   1      drain beat ready, registered
``drain_data``     in    640    one unissued request. The unit does not look
                                inside it.
``reissue_valid``  out   1      reissue beat valid, registered
``reissue_ready``  in    1      reissue beat ready, drives the load enable of
                                the output register directly
``reissue_data``   out   640    one logged request, exactly as it was drained
=================  ====  =====  ==============================================

Image out
~~~~~~~~~

================  ====  =====  ===============================================
Port              Dir   Width  Description
================  ====  =====  ===============================================
``img_awvalid``   out   1      write address valid
``img_awready``   in    1      write address ready, drives the load enable of
                               the AW register directly
``img_awaddr``    out   40     byte address of the 64-byte row, bits ``[5:0]``
                               always 0
``img_wvalid``    out   1      write data valid
``img_wready``    in    1      write data ready, drives the load enable of the
                               W register directly
``img_wdata``     out   512    row or patch data, lane ``i`` in bits
                               ``[32i+31:32i]``
``img_wstrb``     out   64     byte strobes, lane ``i`` in bits ``[4i+3:4i]``
``img_bvalid``    in    1      write response valid
``img_bready``    out   1      write response ready, registered, high from E5'
                               of a reset on (E2' in test mode, see Reset)
``img_bresp``     in    2      write response, any value but 0 is an error
================  ====  =====  ===============================================

Status
~~~~~~

===================  ====  =====  ============================================
Port                 Dir   Width  Description
===================  ====  =====  ============================================
``stat_state``       out   2      0 IDLE, 1 SAVE, 2 HELD, 3 RESTORE
``stat_done``        out   1      one-cycle pulse when a save or a restore
                                  completes
``stat_error``       out   1      one-cycle pulse for each error event
``stat_error_code``  out   3      code of the latest error, held until the next
                                  error (in the metal revision, the first of
                                  each window)
===================  ====  =====  ============================================

Pin order
~~~~~~~~~

The buses and the clock are on the north edge, in 16 lane groups from west to
east. Lane group ``g`` holds, from west to east:

============================  ====
Bits                          Pins
============================  ====
``drain_data[40g+39:40g]``    40
``reissue_data[40g+39:40g]``  40
``fill_data[32g+31:32g]``     32
``save_data[32g+31:32g]``     32
``img_wdata[32g+31:32g]``     32
============================  ====

``clk`` is at the middle of the north edge. East of lane group 15 is the
control group, which starts with the three ready inputs (``img_awready``,
``img_wready``, ``reissue_ready``) and continues with ``fill_tag``, the fill
handshake and ``fill_taken``, the save handshake, the drain handshake,
``reissue_valid``, the AW channel, ``img_wvalid``, ``img_wstrb``, the B
channel, the tap and the status outputs. ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` are on the south edge.

Handshakes and credits
----------------------

Save, fill and drain use valid and ready. The sender holds a beat and its valid
until the beat is accepted. Ready is the handshake of record, so you can rely on
it alone.

The save and fill ports also return credits. Each has a buffer of 4 beats, and
the port pulses its credit output for one cycle whenever an entry of that
buffer is freed. After a reset each port returns a full set of 4 credits, one
pulse a cycle. A sender that runs ahead on credits must saturate its count at
4, so that the credits returned after a reset of the unit alone never push it
past the buffer depth.

A fill set aside (see Placement) keeps its buffer entry, and so its credit,
until it is placed. The fill port therefore stops taking fills only while all
4 entries hold fills set aside, each waiting for an early record or for an
older fill of its own row. This is contention for the records. ``fill_ready``
then stays low and no fill credit is returned until one of those fills is
placed, which happens at the latest once the save has passed the lowest of
their rows.

``save_ready`` is high only in state SAVE, while fewer than ``IMAGE_ROWS`` rows
have been accepted and the save buffer has room. It also falls while the
staging window is full, which happens when the image port is held off for long.

Request tap
-----------

The tap shows every request that the compute unit issues to memory, and it
carries the configuration writes and commands. A beat is taken whenever
``tap_valid`` is high. A beat with ``tap_first`` high starts a record or a
packet, and its kind is ``tap_data[63:60]``. After a reset the unit discards
beats until the first one with ``tap_first`` high, and reports each of them as
error 3, like any other beat that no record waits for.

Request records
~~~~~~~~~~~~~~~

Kinds 1 (load), 2 (async copy) and 3 (atomic) are request records.

=========  ===============================================================
Bits       Field
=========  ===============================================================
``63:60``  kind
``59``     gather. When 1, a second beat with an irregular lane map follows.
``58:51``  tag
``50:45``  wave (0 to 63), load and atomic
``44:37``  destination register (0 to 255), load and atomic
``50:37``  shared-memory row offset, async copy
``36:21``  lane mask. Lane ``i`` is written when bit ``21+i`` is 1.
``20:17``  start word
``16:13``  stride
``12:0``   reserved, ignored
=========  ===============================================================

The image row of a load or an atomic is ``WAVE_BASE[wave] + destination``, and
that of an async copy is ``SMEM_BASE + offset``, both modulo 8192.

Lane ``i`` of the image takes fill word ``(start + i * stride) mod 16``. A
gather record instead takes its lane map from the second beat, which has
``tap_first`` low and holds the word index of lane ``i`` in
``tap_data[4i+3:4i]``. The start word and stride of a gather record are
ignored. The second beat is the next beat taken on the tap, and idle cycles
may come between the two.

A record is complete in the cycle after its last beat. The compute unit must
not return a fill for a tag earlier than 4 cycles after the last beat of its
record.

A record is dropped in these cases:

* its tag is ``TAGS`` or more (error 3). ``TAGS`` is 256 unless the design is
  built with fewer tags. A gather record is dropped at its lane map beat, with
  one error 3 for both beats.
* its tag already has two uses outstanding (error 7).
* a beat with ``tap_first`` high arrives where the second beat of a gather
  record was due. The record is abandoned (error 3) and the new beat is
  decoded as usual.

A beat with ``tap_first`` low that no record is waiting for is discarded
(error 3).

Configuration writes and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets are single beats with ``tap_first`` high.

======  =============  ========================================================
Kind    Packet         Fields
======  =============  ========================================================
8       config write   register in ``tap_data[55:48]``, data in
                       ``tap_data[31:0]``
9       preempt        drain beat count in ``tap_data[8:0]`` (0 to 256)
10      restore        none
other   ignored        error 3
======  =============  ========================================================

Bits that a packet does not define are ignored. A preempt whose drain beat
count is above 256 is taken as 256 and reported as error 3, in the same
``stat_error`` pulse as the preempt's own error, if any.

Configuration registers
-----------------------

A write takes effect for the records and commands that follow it.
``IMAGE_BASE_LO``, ``IMAGE_BASE_HI``, ``IMAGE_ROWS`` and ``HOLD_BACK`` are
sampled at the preempt command, so writing them during a save does not change
that save. Writes to other register numbers are ignored without an error.
Registers cannot be read back.

=============  ===========  ====  =====  =====================================
Name           Register     Bits  Reset  Meaning
=============  ===========  ====  =====  =====================================
IMAGE_BASE_LO  0x00         31:6  0      image base address bits 31:6
IMAGE_BASE_HI  0x01         7:0   0      image base address bits 39:32
IMAGE_ROWS     0x02         12:0  5120   rows in the image. A value of 0 is
                                         taken as 1.
HOLD_BACK      0x03         7:0   8      hold-back ``H`` of the image writer,
                                         clamped to 8 to 248
SMEM_BASE      0x04         12:0  0      image row of shared-memory offset 0
WAVE_BASE      0x40 + w     12:0  0      image row of register 0 of wave
                                         ``w`` (0 to 63)
=============  ===========  ====  =====  =====================================

States and commands
-------------------

The unit reports its state on ``stat_state``. It leaves reset in IDLE.

=========  ==========================  ==========================  ===========
State      Preempt                     Restore                     Leaves when
=========  ==========================  ==========================  ===========
IDLE       starts a save, to SAVE      ignored, error 3            a preempt
SAVE       ignored, error 3            ignored, error 3            the save
                                                                   completes
HELD       refused, error 2            starts the replay, to       a restore
                                       RESTORE
RESTORE    starts a save at once, to   ignored, error 3            the log is
           SAVE (see below)                                        empty
=========  ==========================  ==========================  ===========

A command acts in the state that ``stat_state`` shows two edges after the
edge at which its beat is taken. A preempt or restore taken in the last two
cycles before ``stat_state`` changes therefore acts in the new state.

A save starts with both image pointers at row 0 and latches the drain beat
count. From then on every fill with ``fill_taken`` low is placed in the image,
whether its tag was in flight at the preempt or recorded later.

The save is complete when all of the following hold:

* ``IMAGE_ROWS`` rows have been accepted on the save port.
* Every row and every patch has been written on the image port and its write
  response has been received.
* No tag has a use outstanding, and no fill is left inside the unit.
* The announced number of drain beats has been accepted.

``stat_done`` then pulses and the state becomes HELD. Here and at the end of a
restore, ``stat_done`` pulses in the first cycle in which ``stat_state`` shows
the new state.

A restore plays the log back on ``reissue_data`` in the order in which it was
drained, one entry for each accepted drain beat. When the last entry is
accepted, ``stat_done`` pulses and the state becomes IDLE. A restore of an empty
log goes straight to IDLE with a ``stat_done`` pulse.

The log holds one context. A preempt in HELD finds the last context still
unrestored, so it is refused with error 2. The compute unit must never send
one.

A preempt in RESTORE acts at once: the state becomes SAVE, the save starts as
above and fills are placed. The replay carries on until the log is empty, so
``reissue_valid`` can be high in state SAVE. ``drain_ready`` stays low until
the log is empty, and the save does not complete before that. The replay then
ends without a ``stat_done`` pulse of its own, and ``stat_done`` pulses once,
when the save completes.

The compute unit must put the record of every request that it issues after a
preempt on the tap no later than it sends the last save row. This includes the
requests that it takes from ``reissue_data`` after a preempt in RESTORE. The
save can complete soon after that row, and a record that came later would find
the unit in HELD, so its fill would be held for the next save.

Tags and fills
--------------

Each tag counts its outstanding uses, 0 to 2. A complete record adds one and an
accepted fill takes one away. A fill is placed by the newest record of its tag
that was complete when the fill was accepted. A record that completes later
never changes where an accepted fill goes, even while the fill still waits
inside the unit. The compute unit must therefore follow two rules when it
reuses a tag:

* A tag whose fill was sent with ``fill_taken`` high may be recorded again at
  once, because that fill is retired without its record. It must not be
  recorded a third time while two of its fills are still to be accepted, so no
  tag ever has more than two uses outstanding.
* A tag whose fill was sent with ``fill_taken`` low may be recorded again only
  after that fill has been accepted. A record that completed earlier would be
  the one that the fill is placed by.

Fills are handled in the order in which they are accepted:

=====================================  =======================================
Fill                                   Handling
=====================================  =======================================
tag with no use outstanding, or tag    accepted and discarded, error 1, for
``TAGS`` or more                       either value of ``fill_taken``
``fill_taken`` high                    accepted and retired, not placed
``fill_taken`` low, state not SAVE     held at the head of the fill buffer
                                       until the state is SAVE. Later fills
                                       queue behind it, and ``fill_ready``
                                       falls once the buffer is full.
``fill_taken`` low, state SAVE         placed in the image and retired
=====================================  =======================================

A placed fill writes fill word ``map[i]`` to lane ``i`` of its image row, for
every lane ``i`` in its lane mask. A fill whose row is ``IMAGE_ROWS`` or more
is discarded and retired (error 6).

Placement
~~~~~~~~~

The image leaves the unit one row at a time in row order, through a staging
window of 256 rows. Two pointers describe the save. The save pointer counts the
rows written into the window and the read pointer counts the rows read out of
it towards the image port. A fill is placed according to where its row lies:

========================  ====================================================
Fill row                  Placement
========================  ====================================================
below the read pointer    late patch. The row has already left the window, so
                          the fill is written as a patch after the row.
from the read pointer up  merge. The fill's lanes are merged into the row in
to the save pointer       the window, and the row leaves with them.
at or above the save      early patch. The fill is written as a patch at once,
pointer                   ahead of its row (see Image writes for the row's
                          strobes).
========================  ====================================================

The unit keeps the lanes of each early patch in an early record until the
image writer has looked up the patch's row. Each tag has an early record of its
own, and four spare records serve an early patch whose tag still holds the
record of an older use. Such a patch takes a free spare record and is written
at once. When all four spare records are in use, the patch is set aside until
a record is free for it or its row has been saved, and it is then placed
against the pointers of that cycle, as an early patch, a merge or a late patch.
A merge or a late patch never waits for an early record.

A later fill of the row of a fill set aside is set aside behind it, whether it
is a merge or a patch, so that the later-accepted fill lands last in each lane.
Every fill of another row, and every discarded fill, goes past the fills set
aside without waiting for them. A fill set aside goes back once its row has
been saved or a record is free for it, unless a fill set aside before it has
the same row, and of the fills that can go back the one set aside first goes
first.

The window holds rows ``S - 255`` to ``S`` at most, so a save row ``S`` is not
accepted into the window until row ``S - 256`` has been read out. The image
writer reads row ``R`` only when at least ``R + H`` rows have been saved, or
when all ``IMAGE_ROWS`` rows have been saved, and never while a merge into row
``R`` is on its way.

A fill is placed at the edge that Cycle timing gives. When the image writer
would read the fill's row at that same edge, the fill is merged and the read
waits for it. A fill of row ``R`` that is accepted no later than one edge after
the save beat that lets row ``R`` leave (the beat of row ``R + H - 1``, or of
the last row for the last rows of the image) is therefore always merged, when
no fill accepted before it is still in the unit. A fill that is discarded
(taken by the register file, stray, or outside the image) never holds or
delays an image read.

Image writes
------------

Every write on the image port is a single 64-byte beat with one ID.

============  ===========================================================
Field         Value
============  ===========================================================
AWADDR        image base + row * 64
AWLEN         0, tied by integration
AWSIZE        6 (64 bytes), tied by integration
AWBURST       INCR, tied by integration
AWID          one constant ID, tied by integration
WLAST         1, tied by integration
============  ===========================================================

The unit issues the AW and W halves of its writes in the same order on the two
channels. Either half of a write may go first. While ``img_awvalid`` or
``img_wvalid`` is low, ``img_awaddr``, ``img_wdata`` and ``img_wstrb`` hold
their last values, and so does ``reissue_data`` while ``reissue_valid`` is low,
except across a reset of the unit. There are three kinds of write:

==============  =============================================================
Write           Strobes and data
==============  =============================================================
row             every lane's strobes high, except the lanes that early patches
                of this save have written and no merge has written since. The
                row is written even when no strobe is left high. Data is the
                saved row with its merges.
early patch     strobes high on the fill's lanes, data the steered fill words.
                The data of other lanes is not specified. A fill with an empty
                lane mask still writes its patch, with no strobe high.
late patch      as an early patch
==============  =============================================================

Rows are written in row order, 0 to ``IMAGE_ROWS - 1``, and each is written
exactly once per save. Patches of one row are written in the order in which
their fills were accepted, interleaved with the rows as placement demands.
Patches of different rows keep that order too, except that a fill set aside
(see Placement) is written after the patches of other rows that were accepted
while it waited. A write response
with ``img_bresp`` other than 0 still completes its write and is reported as
error 4. A write is outstanding from the edge at which its first valid (AW or
W) rises until its response. A response that arrives with no write outstanding
is ignored and reported as error 5.

The result in memory, once the save completes, is the saved image with every
placed fill written into its lanes. Where two placed fills meet in one lane,
see Collisions.

Replay log
----------

The log has 256 entries of 640 bits. In state SAVE ``drain_ready`` is high
while fewer beats than the announced count have been accepted, the log was
empty when the save started draining, and the log has room. Drain is the only
writer and reissue the only reader, and the two never run at once.

Status and errors
-----------------

``stat_error`` pulses once for each cycle in which the unit detects one or more
errors, and ``stat_error_code`` then shows the lowest code among them. The
code is held until the next error (in the metal revision, the first of each
window; see Metal revision). The pulse follows the event that causes it,
and its latency is not specified.

====  ======================================================================
Code  Error
====  ======================================================================
1     stray fill: its tag has no use outstanding, or is ``TAGS`` or more
2     preempt refused in state HELD
3     ignored beat, record, packet or command
4     write response other than 0
5     write response with no write outstanding
6     fill row outside the image
7     record dropped because its tag already has two uses outstanding
====  ======================================================================

Reset
-----

``rst_n`` passes through a synchronizer inside the unit, on assertion as well as
on release. Hold it low across at least one rising edge of ``clk``. A reset of
the unit alone, while the compute unit and the L2 run on, does the following:

* Every ready and valid output falls at least one cycle before the logic
  behind it enters reset and stays low until the logic has left it, so no
  transfer is accepted while that logic is in reset. Count the rising edges
  of ``clk`` from E1, the first at which ``rst_n`` is sampled low, and from
  E1', the first at which it is sampled high again. Every ready, valid and
  credit output is low at E4 and at every edge up to and including E3'. The
  unit takes tap beats from E4', and its ready outputs are high at E5' at the
  earliest (``img_bready`` at E5').
* ``stat_done`` and ``stat_error`` are low and ``stat_error_code`` is 0 at E5
  and at every edge up to and including E4' (E2 to E1' in test mode).
* The state becomes IDLE. A save in progress is abandoned, and the log is
  emptied.
* Every tag is cleared. A fill that returns later for a tag in flight before
  the reset is accepted and discarded as a stray fill (error 1), so it never
  blocks the fill port.
* The configuration registers return to their reset values.
* The tap discards beats until one with ``tap_first`` high (error 3 for
  each).
* Each credit port returns 4 credits.
* Writes in progress on the image port are abandoned. The L2 port must be
  reset with the unit, or the unit reset only while the image port is idle. A
  write response for a write from before the reset is ignored and reported as
  error 5.

A beat that a sender presents in the first cycle after reset is accepted as
soon as the port's ready rises.

Test mode
~~~~~~~~~

While ``test_mode`` is high, ``rst_n`` bypasses the synchronizer, so that a
scan test controls the reset directly. The logic and the port registers are
reset at every rising edge at which ``rst_n`` is sampled low. Counting the
edges as above, every ready, valid and credit output is low at E2 and at every
edge up to and including E1'. The unit takes tap beats from E1', and its ready
outputs are high at E2' at the earliest (``img_bready`` at E2'). A beat
accepted at E1 is lost, because the logic behind the port is reset at that same
edge, so assert ``rst_n`` in test mode only while the ports are idle. Apart
from its reset, the unit works as in mode ``func`` while ``test_mode`` is high
and ``scan_en`` is low. Change ``test_mode`` only after ``rst_n`` has been high
for at least three edges.

Cycle timing
------------

The timing of the save stream, the window and the image writer is fixed, so
you can work out every save write and image read from the ports. Count the
rising edges of ``clk``. An access of the window is made at an edge when its
bank set grants it in the cycle that ends at that edge. Each access waits for
the order of its bank set (see Collisions and ECO revision), and the table
gives the earliest edge.

========================  ======================================================
Event                     Edge
========================  ======================================================
save write of a beat      two edges after the beat is accepted, and after the
                          save writes of all earlier beats, one an edge
save credit               two edges after the save write, or one edge after the
                          previous save credit if that is later
image read of row ``R``   two edges after the save write that brings the saved
                          rows to ``R + H``, or to ``IMAGE_ROWS``, and no
                          earlier than five edges after the save write of row
                          ``R`` itself. It follows the reads of all earlier
                          rows, one an edge, and is made only while fewer than
                          three read rows wait for the image port.
write address of a row    three edges after its image read, or one edge after
                          the previous write address if that is later, while
                          ``img_awready`` and ``img_wready`` are high and no
                          patch waits
placement of a fill       three edges after the fill is accepted, when no fill
                          accepted before it is still in the unit
merge read (F4)           requested from the edge after the placement until it
                          is granted. A merge that takes its base from the
                          merge ahead of it (the bypass) makes no read.
merge write (F6)          requested from two edges after the merge read, or
                          after the bypass, until it is granted
========================  ======================================================

``save_ready`` at edge ``e + 2`` is high when the beats accepted up to edge
``e``, less the save writes made up to edge ``e``, plus one if ``save_ready`` is
high at edge ``e + 1``, come to fewer than 4. This holds in state SAVE while
more than three rows remain to be accepted and the window has room.

ECO revision
------------

The unit ships in three revisions: the base revision, the ECO revision and
the metal revision (see Metal revision). They have the same ports, pin order,
configuration and reset. The ECO revision differs from the base revision only
in the order in which each bank set of the staging window takes a merge and a
save write in one cycle.

A merge takes its bank set twice, once to read its row from the window and
once to write the merged row back. In the base revision a save write goes
ahead of both. In the ECO revision a read or write of a merge goes ahead of
the save write when the merge is *near*, so that a fill close to the image
writer is merged into its row at once instead of waiting behind the save
stream.

A merge of row ``r`` is near when ``0 <= r - R <= 7``, where ``R`` is the read
pointer, the number of the next row that the image writer will read. Both are
row numbers of the image (0 to ``IMAGE_ROWS - 1``), not slots of the window.
The slot of a row is its number modulo 256 and wraps from 255 to 0, but the
test uses the row numbers, so a merge of row 258 is near a read pointer of 253
although its slot (2) lies below the pointer's slot (253). A merge is never
below the read pointer, because the image writer never reads a row that a
merge still holds, and never 256 or more rows above it.

Each of the two accesses takes its near flag once, in the cycle in which the
merge enters the stage that makes the access (F4 for the read and F6 for the
write, in the plan's terms), from the read pointer of that cycle. That pointer
already counts an image read granted in the cycle before, so the flag is
computed in the cycle before from the pointer's next value. The flag is then
held until the merge leaves the stage, even if the read pointer comes closer
while the merge waits. Each bank set takes one access a cycle in this order:

=====  ==================================  =========================
Order  ECO revision                        Base revision
=====  ==================================  =========================
1      merge write, near                   save write
2      merge read, near, when no merge     merge write
       write waits on the bank set
3      save write                          merge read
4      merge write, not near               image read
5      merge read, not near
6      image read
=====  ==================================  =========================

A merge write always goes ahead of a merge read of the same bank set, whatever
their rows, as in the base revision. A save write therefore goes ahead of a
near merge read when a merge write that is not near waits on the same bank
set. A near merge in F4 holds the save write of its bank set also in a cycle
in which it makes no read because it takes its base from the fill ahead of it
(the bypass). The bank set is then idle for that cycle.

When a save write loses its bank set, the save beat stays in the save buffer
and the save pointer does not move. The credit for the beat is returned when
the beat leaves the buffer, two edges after its save write (see Cycle timing),
and ``save_ready`` falls if the buffer becomes full. Each fill
delays the save stream by at most two cycles, one in F4 and one in F6. The
save of a 320 KB context must still complete within 5,632 cycles in the
workload of the testbench.

Every fill lands in its lanes of its row in both revisions, whether it is
merged or written as a patch, and where two placed fills meet in one lane the
image holds the later-accepted one (see Collisions). The image in memory is
therefore the same in both revisions. What differs is the timing of the image
port: which rows leave when, how many fills are written as patches and how
many are merged, and the number of cycles that a save takes. A fill is placed
as a merge or a patch against the pointers in the cycle in which it is placed,
so one fill can be a merge in one revision and a patch in the other.

A fill is written into the window within seven cycles of its acceptance in
both revisions when, in the cycles from its entry into F4 to its write, no
access other than its own takes its bank set or the bank set of any fill
ahead of it in F4 to F6, and no patch accepted before it waits for the image
port. Fills set aside (see Placement) hold no fill of another row, however
many of them wait. The port itself takes no fill while all four entries of the
fill buffer hold fills set aside, which is contention for the records (see
Handshakes and credits). In the ECO
revision a near merge loses its bank set to a save write only when a merge
write that is not near waits there, so the bound is met at least as often as
in the base revision.

Metal revision
--------------

The metal revision is the base revision with one change to the status port,
made in the metal layers alone. The image, the log, the other ports and the
staging arbitration are those of the base revision. The ECO revision keeps
the base revision's status port, in which the code is that of the latest
error. The three revisions have no register that tells them apart, so
firmware takes the revision from the chip's own identification.

In the metal revision ``stat_error_code`` holds the code of the *first* error
of each window instead of the latest. A window starts at reset and again in
the cycle after each ``stat_done`` pulse, and ends with the next
``stat_done`` pulse. ``stat_error`` still pulses once for each cycle in which
the unit detects one or more errors, exactly as in the base revision, and
the lowest code still wins among the errors of one pulse. Every cycle below
is counted by the pulses on the ports: an error is in cycle ``t`` when
``stat_error`` is high in ``t``.

* The first ``stat_error`` pulse of a window sets ``stat_error_code`` to its
  lowest code in the same cycle as the pulse. Later pulses of the window,
  back to back or not, leave the code as it is.
* An error pulse in the same cycle as a ``stat_done`` pulse belongs to the
  window that this ``stat_done`` ends. It sets the code when no earlier pulse
  of that window did. The next window starts in the following cycle either
  way, so the next error pulse sets the code again.
* ``stat_done`` does not change the code. A save or restore that completes
  with no error pulse in its window leaves the code of an earlier window, or
  0 after reset.
* A reset of the unit starts a window. Count the edges E1 and E1' as in
  Reset. Pulses up to E4 still belong to the window that the reset ends. An
  error whose cause the unit takes at E4' or later is in the new window, and
  its pulse sets the code. In test mode, count the edges as in Test mode:
  pulses up to E1 belong to the old window, and an error whose cause the unit
  takes at E1' or later is in the new window.
* A restore that a preempt interrupts ends without a ``stat_done`` pulse of
  its own (see States and commands), so its window runs on until the save
  completes.

The pulse of an error of a save's own image writes or fills (codes 4 and 6)
comes no later than that save's ``stat_done`` pulse, so it is counted in the
save's window. Apart from that, the latency from an error's cause to its
pulse differs between codes, as Status and errors allows. Errors whose causes
the unit takes within four cycles of each other, or within the time that a
fill waits in the fill buffer or the fill pipeline for codes 1 and 6, may
pulse in either order or together, and the code held is that of the first
pulse.

The window follows the ``stat_done`` pulses, not the commands. An error
pulse after a ``stat_done`` pulse, in state HELD or IDLE (a stray fill, a tap
error, a stray write response or a refused preempt), opens the next window
and replaces the code before the next save or restore starts, and a later
save or restore then shows that code. The code therefore tells you about a
save or restore only together with a count of the ``stat_error`` pulses of
its window, which the chip must keep outside the unit (see the integration
notes). Read the code after the ``stat_done`` pulse, and before the next
command is sent.

Collisions
----------

These are the outcomes wherever two requests can meet on one address or
resource. The compute unit keeps one request in flight per destination
register, so two fills to one lane are unusual, but their outcome is fixed
here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two fills to one row and lane
     - The image holds the later-accepted fill, whether each is a merge or a
       patch of either kind.
   * - An early patch and its row
     - The patch is written first. The row follows with the patched lanes'
       strobes low, unless a merge has written them since.
   * - A late patch and its row on the single AXI ID
     - The row is written first and the patch after it, so the patched lanes
       hold the fill.
   * - A merge and the image read of one row
     - The image writer waits until the merge has been written into the
       window, so the row leaves with the merge.
   * - A save write and a merge on one bank of the window
     - The save write goes first and the merge waits. In the ECO revision a
       near merge goes first (see ECO revision).
   * - Drain and reissue on the log
     - They never run at once. After a preempt during a restore, drain waits
       until the replay has emptied the log.
   * - Tap records and fills of one tag
     - A fill is placed by the newest record of its tag that was complete
       when the fill was accepted. A later record never moves it. A fill that
       arrives with no use of its tag outstanding is a stray fill (error 1).
   * - A preempt during a restore
     - The save starts at once and the replay carries on. Drain and the end of
       the save wait until the log is empty.
   * - Two records of one tag
     - The second is recorded while the first use is outstanding. A third
       while both are outstanding is dropped (error 7).
   * - A fill with ``fill_taken`` low and the preempt command
     - A fill that arrives before the preempt is held at the port until the
       preempt has been taken, then placed. The order of the two on their
       ports is free.
   * - Config writes and a save in progress
     - The image base, row count and hold-back of a save are those at its
       preempt. Wave and shared-memory bases act on the records that follow
       the write.
