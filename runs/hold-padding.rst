Hold padding
============

The signed-off layout (run ``signoff-pass``) carries 13,383 hold buffers in
75,955 cells. The tree stage added 7,798 of them, global routing 3,105 and the
repair after routing 2,485. This record counts them by the ends they feed,
finds the cause in the scan chains, and gives the restitching that removes
most of them.

Counting
--------

``scripts/hold_padding.py NETLIST`` reads a flat netlist and follows every run
of hold buffers (``hold*`` and ``post_hold_*``) from its first buffer to the
pins it feeds. It classes each padded pin by the source ahead of the padding
and by the pin itself, and for a flop-to-flop pin it compares the two flops'
clocks: the same leaf buffer, the same clock gate above different leaves, or
different gates (the ungated part of the tree counts as one gate). It then
does the same for every scan link, padded or not. It fails on a netlist that
it can't read, a padding cell that is not a buffer, a padded pin with no
source and a flop whose clock does not reach ``clk``. It was seen to fail on
three broken copies of the signed-off netlist (an inverter among the hold
buffers, one flop clocked from a floating net, the file cut in half).

On the signed-off netlist (``final.v`` of ``signoff-pass``)::

    class                       pins   cells  same leaf  same gate diff gates
    shift link                  6160    8832          0         22       6138
    port input                  1308    2006
    macro output                   0       0
    register to register          44      47          0          0         44
    logic to register            313     351
    macro input                  398     579
    logic input                  944    1388
    output port                    0       0
    mixed                          0     180

    shift links                  all  padded
    same leaf                   7006       0
    same gate                    702      22
    different gates            12596    6138
    all                        20304    6160

Two thirds of the padding (8,832 cells) sits on shift links, the QN to SI
connections of the scan chains, which only mode ``shift`` times. No link
between two flops on one leaf was padded, and half of the links between
different clock gates were. The port inputs at the 20 ps minimum input delay
take 2,006 cells, the macro inputs 579, and padding ahead of logic gates
(``logic input``) 1,388. Register-to-register
paths in mode ``func`` take almost none, and no macro output needed any.

Timing before hold repair tells the same. On the tree of the new netlist
(run ``hold-restitch``, before its chains were restitched and before any
hold repair), 8,188 ends were under the 5 ps margin in either mode, and
6,020 of them were scan inputs.

Cause
-----

The chains are stitched by location after the first placement, before the
tree exists. Neighbours on a chain then hang on different leaves, and 62% of
the links join flops below different clock gates. The gated leaves sit
deeper in the tree than the ungated ones, and the early and late derates act
on the whole of both clock paths below the split. A QN to SI link has no
logic to absorb the difference, so half of these links were padded, with
1.4 buffers each on average.

The other suspects were weighed against the counts. The macros, clocked
20 ps ahead of the registers, leave no macro output padded and 398 macro
inputs, so moving them would trade setup on the grant paths for a few
hundred cells. The repair margins decide how far each end is padded, not how
many ends need it. The port inputs, the largest class after the chains, are
padded because their registers sit on gated leaves. In the paths read on
``hold-base`` at global routing, their capture clock arrived 30 to 49 ps
after the early reference that the 20 ps minimum input delay counts from. The
tree's skew bound was not varied.

Fix
---

The clock tree stage now restitches every chain after the tree is built and
before any repair. Each chain keeps its flops, its length (1,270 or 1,271)
and its route, north in the west half of its strip and south in the east
half. Its flops are grouped by clock gate and then by leaf, the groups are
visited where their centroids fall on the route, and within a leaf each next
flop is the nearest one. The chain's scan input net and scan output buffer
stay where they are, buffers left driving nothing are removed, every chain
is traced again, and ``scan_chains.txt`` is written anew. The stage prints::

    scan links before restitching: 7234 links on one leaf, 519 on one gate, 12556 across gates, 29387 um
    before restitching: 8188 hold ends under 5 ps, 6020 of them scan inputs
    scan links after restitching: 18927 links on one leaf, 541 on one gate, 841 across gates, 52972 um, 47 idle buffers removed
    after restitching: 2352 hold ends under 5 ps, 194 of them scan inputs

The links grow from 29.4 to 53.0 mm of centre-to-centre distance, and the
first global route from 1,512 to 1,539 mm of wire. The routed netlist still
traces to 16 chains of 1,270 and 1,271 flops (``scripts/scan_chains.py``). A second order, leaves
alone along the route with a shortened path in each (run ``hold-leaf``),
wired 42.5 mm of links but left 1,293 links across gates and more hold
buffers, and was not routed further.

Results
-------

Run ``hold-base`` lays out the netlist of commit c4d1acd (the bank arbiters
kept whole in synthesis) with the scripts as they were, and the other runs
lay out the same netlist. Run ``signoff-pass`` is of the older netlist. Hold
buffers are the repair's own counts at each stage, and cells exclude taps and
fill. Flow slack is from the flow's own extraction at the end of
``14_final``. Sign-off figures are from ``signoff run --only
slack,electrical`` on each layout. Run ``hold-margin`` is ``hold-restitch``
with the hold margin on global routes raised from 8 to 15 ps and after
routing from 5 to 11 ps.

==============================  ============  ==========  =============  ===========
Figure                          signoff-pass  hold-base   hold-restitch  hold-margin
==============================  ============  ==========  =============  ===========
Hold buffers, tree stage        7,798         8,953       3,559          3,559
Hold buffers, global route      3,105         3,573       2,544          400
Hold buffers, after routing     2,485         2,542       0              2,538
Hold padding in the netlist     13,383        15,084      6,080          6,549
Padded shift links              6,160         7,342       337            614
Cells                           75,628        77,039      70,056         69,988
Cell area (um2)                 13,237.0      13,405.8    12,849.5       12,827.5
Setup WNS, global route (ps)    not kept      -6.9        -32.7          -67.6
Setup WNS, flow (ps)            +10.6         -6.0        -32.7          -104.7
Hold WNS, flow (ps)             +11.9         +8.7        +7.7           +13.8
Setup WNS, sign-off SS (ps)     +29.2         +15.3       -5.6           -87.9
Setup misses, sign-off          0             0           3              5
Hold WNS, sign-off FF (ps)      +10.9         +8.4        +7.4           +13.2
Pins over the slew limit        0             34          11             2
==============================  ============  ==========  =============  ===========

The table gives hold at FF. The worst hold of every corner is +7.7, +7.2 and
+13.2 ps in the three runs of the new netlist. The restitching takes 9,000
hold buffers and 7,000 cells out of the layout of the same netlist and
leaves hold at sign-off within 1 ps of ``hold-base``.
The worst hold end at sign-off is a ``save_data`` port input in
``hold-base`` and ``hold-restitch``, and a shift link inside ``u_staging``
in ``hold-margin``. In ``hold-margin`` the repair on global routes stopped
at +0.1 ps, short of 15 ps, where the rows beside the port registers are
full, so the repair after routing padded 2,538 ends. The committed scripts
keep the margins as they were. Setup in mode ``shift`` stays near 5 ns in
every run.

Open points
-----------

Setup is lost. Against ``hold-base`` the restitched layout reads 21 ps less
at sign-off, and ``hold-margin`` 103 ps less. The misses are the staging
read paths whose routes detour round the macros (``u_staging.data6_q`` and
``u_image.gen_row_slot`` from the staging read data), and in every run of
this netlist the repair after routing made setup worse from one round to the
next. The restitched chains add about 26 mm of wire, some of it in the
channels where those nets detour, so the extra congestion is a likely cause.
One run of each order was made, so the spread between runs of one script is
not known. An order that keeps each link close to its place in the old
order, at the cost of more links across gates, is the next thing to try.

Hold at sign-off is +7.4 ps at FF against the +10.9 ps of ``signoff-pass``.
The new netlist loses 2.5 ps of it with the old scripts, and only the raised
margins of ``hold-margin`` bring it back, for 2,500 more cells.

All three layouts of the new netlist fail sign-off's slew limit (34, 11 and
2 pins, on buffers of the detoured staging nets) and its port buffer check on
``img_wready``, the scripts as they were included.

Not run: the whole sign-off, the scan shift simulation of the restitched
netlist (``make scan-shift``), the floorplan check (it reads the placed
design, which restitching does not change) and equivalence of the routed
netlist. The tree's skew bound and the macro clock lead were not varied, and
run ``hold-leaf`` stopped at global routing.
