Synthesis at 192 tags and the first CI pass
===========================================

This run took commit 92e5533, the first with TAGS=192 as the RTL default, in
a clean clone and ran ``make -k ci equiv early`` on it with four threads a
step. It is the first run of every stage that CI covers, from synthesis to
the equivalence and early sign-off of the placed netlist. The tool's own
lines are in ``tools/logs/synth-192.txt``.

Results
-------

===================================================== ====================
Figure                                                Value
===================================================== ====================
Cells after synthesis                                 53,066
Cells without buffers and ties                        52,925
Flip-flops                                            20,323
Clock gates                                           311
Cell area without macros (um2)                        9,556.0
Slack, synthesis estimate with placed wires (ps)      +1
WNS, ideal clock and fan-out wires (ps)               -185
TNS, ideal clock and fan-out wires (ns)               -4.1
SLVT share                                            0%
Synthesized netlist against RTL                       equal, 35 s
Placed netlist with 16 scan chains against RTL        equal, 40 s
Early sign-off on the synthesized netlist             no check failed
Early sign-off on the placed DEF                      no check failed
Floorplan and scan check of the placed design         passed
===================================================== ====================

The cell count rose by 671 against the first synthesis at 192 tags (52,395),
mostly in flip-flops (492 more), after the fill port began to carry each
entry's arrival tag to the tracker (commit 40d0dc5). The total negative slack
of the plain report fell from -24.2 ns to -4.1 ns, after the tracker's count
updates were restructured (commits 2bc2588 and 42c6dc4). Its three worst endpoints now all start at
``u_fill_port.arrival_tag`` and end in the stray-fill logic of the tracker
(``entry_stray_q``, ``discard2_q`` and ``error_stray_fill``, -169 to -185 ps).
The estimate puts the worst paths at a clock gate enable of the image writer
(from ``u_tracker.tag3_q``, +1 ps) and at the early-record gates (from
``u_seq.image_rows``, +3 ps).

Both equivalence proofs held the 17 macros as boxes compared at their pins and
``scan_en`` at 0, with ``scan_out`` removed from both sides. The RTL reference
holds three open values, each compared as don't care: the constant x of the
replay read pointer's multiplexer, a read past the end of ``early_valid``
(192 entries behind an 8-bit tag, at ``pdr_tracker.sv`` line 372) and the bit
``u_tracker.busy3``.

The placed design that these checks read had 59,437 cells and 48.9%
utilization, and the placement report gave a worst setup slack of +60 ps after
repair, with ideal clocks.

Early sign-off took 217 s on the netlist and 399 s on the placed DEF, and the
whole run took 18 minutes, so ``make ci`` alone stays inside the 20 minutes
that CI aims at.

Failed or not checked
---------------------

The function checks failed: 11 of the 12 bench runs stop at about cycle 95
with an unexpected error of code 3, because the testbench still sends tags up
to 255 while the RTL now drops every tag at or above 192. ``make -k`` carried
the later stages past that failure. The lock check was not applicable in the
clone, which has no locked copy beside it, and it passes in the main
checkout. Hold was not timed in synthesis.

Read past the end of early_valid
--------------------------------

Synthesis warns that the read ``early_valid[tag3_q]`` behind ``busy3`` in
``rtl/pdr_tracker.sv`` can pass entry 191, because the tag has 8 bits and
``TAGS`` is 192 (the tool's line from this run is in
``tools/logs/synth-192.txt``). The value read there is never used. A tag of
``TAGS`` or more matches no tag counter, so its fill is stray and is marked
discarded in F2, and F3 advances a discarded fill without looking at
``busy3``, which only the placement of a fill that is not discarded reads.

The assertion ``a_busy_tag_in_range``, beside the tracker's other
assertions, states this: whenever F3 holds a fill that is not discarded, its
tag is below ``TAGS``. The ``fills`` run now sends a stray fill of every tag
from 192 to 255, and eight during a save, so the bench exercises the
assertion. On a hand-made copy of the tracker that no longer discards a
stray fill whose tag is ``TAGS`` or more, ``fills`` stopped at the first of
them::

    %Error: pdr_tracker.sv:507: Assertion failed in pdr_tb.dut.u_tracker.a_busy_tag_in_range: 'assert' failed.

Synthesis does not read assertions, so the warning remains, and the
equivalence proofs still take the open value as don't care. Synthesis was
not run again for this change.
