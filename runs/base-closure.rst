base-closure: the base revision closed again with margin
==========================================================

The base revision was laid out again with the fixes of three findings on the
signed-off layout (run ``signoff-pass``) and with synthesis keeping the bank
arbiters' borders for the change order. Each finding has its own record:

* ``hold-padding.rst``: two thirds of the hold buffers sat on scan shift links
  between flip-flops of different clock gates, because the chains were
  stitched by location before the tree. The chains are now stitched again
  after the tree, grouped by clock gate and leaf.
* ``staging-wires.rst``: the arbiters and the staging macros' control gates
  were never in the middle channel. The placer drew them to the pointer
  registers above the east half, 120 um away. They are now fenced into the
  channel. The control nets of bank sets 0 and 1 still climb over the M6
  buses between the pair channels, which only the RTL could change.
* ``timing-correlation.rst``: the flow extracted with the router's own
  extractor (7.8% more capacitance) and timed joint gate inputs, which
  sign-off does neither. The routed stages now extract and time as sign-off
  does.

The runs below are the steps from the signed-off layout to the final base, in
order. ``base-kept`` is the signed-off flow on the netlist with kept arbiter
borders (commit 4c5ccc2), ``base-correlated`` adds the matched extraction, a
post-route setup margin of 20 ps and kept port buffers (commit 25c41b9),
``base-fenced`` adds the fence (commit 3c79f89), and ``base-final`` the
restitched chains (commit 3274376). Sign-off figures come from ``signoff run
signoff/pdr.toml --only slack,electrical`` on each layout.

==============================  =============  =========  ===============  ===========  ==========
Figure                          signoff-pass   base-kept  base-correlated  base-fenced  base-final
==============================  =============  =========  ===============  ===========  ==========
Setup at SS, sign-off (ps)      +29.2          +15.3      +21.4            +21.8        +23.2
Hold at FF, sign-off (ps)       +10.9          +7.7       +8.3             +4.7         +7.4
Electrical                      pass           fail (1)   pass             pass         pass
Setup, flow after routing (ps)  +10.6          -6.0       +21.1            +22.0        +23.2
Hold, flow after routing (ps)   +11.9          +8.7       +10.3            +5.6         +5.5
Cells                           75,955         77,039     77,920           78,027       69,658
Cell area (um2)                 13,251.3       13,405.8   13,460.7         13,545.2     12,828.8
Hold padding cells              13,383         not read   not read         not read     5,238
==============================  =============  =========  ===============  ===========  ==========

(1) 34 pins over the slew limit behind the post-route repair's new buffers,
and ``img_wready`` without a port buffer, which that repair had removed.

The final base has 6,297 fewer cells and 422.5 um2 less cell area than the
signed-off layout. ``scripts/hold_padding.py`` on its netlist counts 5,238
padding cells, 256 of them on shift links (8,832 before), 2,000 on macro
inputs and 1,413 on port inputs::

    class                       pins   cells  same leaf  same gate diff gates
    shift link                   214     256          0         12        202
    port input                   777    1413
    register to register          11      12          0          1         10
    logic to register            308     306
    macro input                  769    2000
    logic input                  884    1248

``scripts/staging_wires.tcl`` on the final layout (``make staging-wires``)
gives 9,337 um of routed control wire for 6,154 um between pins (9,989 um in
``signoff-pass``). Bank sets 2 and 3 now run nearly straight (84 to 151 um of
wire for 82 to 127 um), bank sets 0 and 1 still take 350 to 560 um for 256 to
304 um. The grant paths into the macros' control pins have +45.1 ps at SS
and the paths through the arbiters +30.2 ps on the final parasitics. There
are 16,370 free placement sites within 10 um of the arbiters, 9,463 of them
in the fence, for the change order's cells.

What was tried and not kept
---------------------------

The post-route hold margin was raised from 5 to 10 ps on ``base-final``'s
inputs (commit 1a5a2f8), to win back the hold that sign-off read on the
signed-off layout. The first post-route round then added 2,145 hold buffers
and 988 setup buffers, and setup on the routed wires fell from -51.9 to
-188.2 ps. The run was stopped and the margin set back to 5 ps. The hold
margin at sign-off is therefore 7.4 ps, 3.5 ps less than before. Most of the
remaining padding sits on macro inputs and port inputs, where it is needed
against the SRAMs' 50 ps hold time and the 20 ps minimum input delay.
