park-fills: fills that wait for an early record no longer hold later merges
===========================================================================

Release 1.3 gave each tag an early record and four spare records. An early
patch of a tag whose own record was still held took a spare, and with all
four spares in use it waited in F3. F3 was one in-order stage, so the skid,
F2, F1 and the fill buffer stopped behind the waiting patch, and with them the
merges of every other tag. The interface said so ("the fills accepted after
it then wait as well"), and the README listed it as open work, but the
seven-cycle bound on a merge without contention did not hold.

The failing case
----------------

With 900 image rows and a hold-back of 40, tags 90 to 94 patch rows 600 to
604 early, are recorded again for rows 700 to 704, and patch those early too.
The second patches of tags 90 to 93 take the four spares, and the second
patch of tag 94 waits for its own record until row 604 is looked up. A fill
of tag 99 for row 300, accepted well before row 300 is read, waited behind it.
The bench's new ``spares`` test makes the case. On the RTL of release 1.3
(commit 215ee5a) the ``fills`` run, which plays it, fails::

    FAIL  test=fills,tags=192   ERROR: cycle 7274: fill of tag 99 merged into
          row 300: the fill accepted at +310 was not merged, row 300 left at
          +356 without it and its patch came at +676, 366 edges after acceptance

The ``patch`` run's section of stray fills behind a waiting fill had checked
that its strays were held at ``fill_ready`` for at least 16 edges, which was
the fault itself. It now requires the waiting fill's patch to be still
unwritten when the strays are sent and the strays to be held fewer than 16
edges, and on the same RTL it fails::

    FAIL  test=patch,tags=192   ERROR: cycle 5476: round 0: the strays waited
          for fill_ready for 77 edges behind a fill that waits for its early record

The other ten runs passed on that RTL (``make bench`` in a copy of this
commit's testbench with release 1.3's ``rtl/``).

The mend
--------

An early patch that finds its tag's record and every spare in use is parked.
It leaves F3 but keeps its fill buffer entry, and its payload stays in the
tracker's store. While fills are parked, F3 parks every later patch, to keep
the patch order, and every later merge into an older parked fill's row, so
that the later fill lands last in each lane. Other merges and discards pass.
A parked fill goes back to F3 only when the skid and F2 are empty: the oldest
once a record is free or its row is saved, any other once its row is saved and
not yet read, unless an older parked fill has its row. The fill port now takes
the lowest free entry for each beat, because parked fills free their entries
out of order.

A first form kept the parked fills in a first-in first-out queue. It passed
the bench, but a parked patch behind the waiting one whose row was saved in
the meantime still waited for the fill ahead of it, so its merge was held by
a fill that waited for a record. The parked fills are now ordered by age, and
a later one leaves as a merge ahead of older ones. The four-state simulator
then found the busy and parked bits written by shifting an entry number that
is unknown until F3 is first loaded (``make xcheck`` failed with a control
output unknown after reset, and ``a_busy_count`` fired); they are written
entry by entry.

The ``park`` test (in the ``patch`` run) checks the ordering cases at the
ports: a later fill of a parked fill's row and lanes accepted -3 to 4 edges
after the row's save beat, early patches parked behind a parked fill and
merged while it waits, a late and an early patch that must follow a parked
fill, and a merge that passes three parked fills. Tracker mutants that ignore
the row match, never try a fill that is not the oldest, let patches pass
parked fills, or park every merge each fail one of its checks. A mutant that
parks a new merge and tries it again at once survives, because the merge
still lands before its row is read and the delay is not seen at the ports.

The pipeline model now parks fills in age order with the registered choice
of the fill tried again (``make model``: all six runs pass, the pipeline runs
in 153 to 165 s). Each decision constant of the plan's table was undone once
on this model, and each run failed as the plan states.

Layouts
-------

Every stage was laid out again from synthesis with ``PNR_THREADS=8``.
Figures are the flow's own after its last stage, before sign-off, except the
first base's, which are from its post-route repair (its later stages were
overwritten).

=====================================  ==========  ==========  ==========
Layout                                 Base setup  Base hold   ECO setup
=====================================  ==========  ==========  ==========
first form, queue in fill order        +14.2 ps    +10.4 ps    stopped
age order, shifted bits                +26.6 ps    +10.4 ps    -130.0 ps
the same, ECO cells at their nets      n/a         n/a         -117.2 ps
age order, bits by entry, buffers too  +43.4 ps    +7.5 ps     +5.2 ps
=====================================  ==========  ==========  ==========

The ECO failed on the second base. Its new cells started at the arbiters' old
cells in the middle channel, but the base's repair had formed the grants'
function near the save request registers about 90 um east, and the buffer
trees of the moved loads still ran from there. The worst path went from
``u_seq.save_start`` through arbiter 3's new cells at x 188 um, out to the
base buffer ``rebuffer12941`` at x 274 um and back to x 185 um before it
reached the tracker's main clock gate enable (-130.0 ps). ``eco/edit.tcl``
now pulls each new cell to the middle of the nets that it joins, and takes
along the base's repair buffers that the new cells drive, up to four deep,
which ``eco/place.tcl`` legalizes with the new cells. On the final base the
patch took 133 cells, the repair 4 more, and 84 buffers moved with the new
cells (65 base cells moved and 44 resized and moved in the frozen comparison,
126 exceptions from ``make eco-frozen-list``).

The ECO's new cells and their nets on the final base (``make eco-picture``),
between the staging pairs west of the middle channel and the save request
registers east of it:

.. image:: ../doc/images/eco_cells_park_fills.png
   :width: 600
   :alt: ECO cells and nets on the base of run park-fills

The metal revision on the new base uses spare flip-flop ``spare_15_flop_1``
on the ungated leaf ``clknet_leaf_124_clk`` (352.3 ps against the leaf's
353.9 ps at SS), and its rerouted nets stay on M1 to M5, so M6 joins the
layers that its frozen table holds unchanged (``make metal-frozen-list``).

.. image:: ../doc/images/metal_cells_park_fills.png
   :width: 300
   :alt: Spare cells used by the metal revision on the base of run park-fills
