First synthesis and the tag count
=================================

The first synthesis of the full RTL (commit ce48b9a) was run at both ends of
the accepted tag range that fits the tracker's four macros, TAGS=256 and
TAGS=192, to set the tag count that brings the design nearest the planned
48,000 cells. Both runs used the slow corner (SS) with RVT and LVT cells, the
functional constraints, registers kept under their RTL names, and 5% of every
register path held back beyond the sign-off derates. The tool's own lines are
in ``tools/logs/synth-first.txt``.

Results
-------

======================================== ============ ============
Figure                                   TAGS=256     TAGS=192
======================================== ============ ============
Cells                                    56,631       52,395
Cells without buffers and ties           56,514       52,235
Flip-flops                               21,943       19,831
Inverters (mostly behind QN outputs)     8,427        8,285
Clock gates                              370          306
Cell area without macros (um2)           10,370.6     9,416.0
Slack, estimate with placed wires (ps)   +5           +4
WNS, ideal clock and fan-out wires (ps)  -124         -128
TNS, ideal clock and fan-out wires (ns)  -22.5        -24.2
SLVT share                               0%           0%
======================================== ============ ============

Each tag costs about 66 cells, most of them the per-tag state in flip-flops
(outstanding count, image row, lane mask and early record) and its lookup.
Even the smallest accepted count lies 9% above the plan, because 48,000 cells
would need about 130 tags. TAGS=192 is therefore chosen, and the RTL default
follows it. The cell count stays far inside the sign-off size limit of
144,000 (1.5 times the 96,000 of the limits).

Timing
------

Synthesis spends all spare time on area, so the estimate meets the clock
with only 4 to 8 ps on each of its worst register paths. The plain report is
pessimistic by design, because it leaves about 40 nets of high fan-out (up to
258 loads) unbuffered for placement to repair. Its worst groups are still
the paths that placement will find first:

==================================================== ======= =============
Path                                                 Levels  Slack (ps)
==================================================== ======= =============
``u_fill_port.head_q`` to ``u_fill_port.queued_q``   22      -128
``u_seq.rec_tag`` to ``u_tracker.gen_count[*]``      11      -118
``u_fill_port.head_q`` to ``u_tracker.gen_count``    14      -113
tag RAM write enables (``wen_in``)                   12      -108
``u_image.rows_sent_q`` to ``u_image.outstanding_q`` 20      +4 (estimate)
``u_staging.save_ptr`` to ``u_image.lookup_ptr_q``   21      +6 (estimate)
==================================================== ======= =============

The ready-enable inputs are not critical here: ``reissue_ready`` reaches the
skid buffer's clock gate enable with 351 ps to spare under an ideal clock.

Equivalence
-----------

The TAGS=256 netlist was proved equal to the RTL in 36 s, with the 17 macros
compared at their pins and ``scan_en`` held at 0. The RTL reference holds two
open values, a constant x in a multiplexer of the replay log's read pointer
and a read past the end of the image writer's three-entry row queue, and
both were compared as don't care. The TAGS=192 netlist was not checked for
equivalence in this run, because the reference is built at the RTL default,
which was still 256.

Not checked
-----------

Hold is not timed in synthesis. No placement was run on these netlists, so
their slack rests on the synthesis estimate alone.
