eco-trial: the change order laid out from its RTL
===================================================

Before the change order is made as an ECO, its cost on the paths it touches
was measured by laying out a copy of the RTL with ``eco/rtl.patch`` applied:
synthesis, placement, clock tree and global route on the same floorplan (core
406.08 x 162.27 um, the same pins) with the flow of commit 89ce73a. The base
for comparison is the base RTL through the same flow and commit 4c5ccc2, whose
synthesis keeps the arbiters' borders. This is a trial, not the ECO, which
works on the routed database and is recorded in ``eco-arbiters.rst``.

Cost of the logic
-----------------

Synthesis of the patched copy gives each near flag a cone of 36 and 42 cells
back to registers and the arbiters' outputs, counting the inverters that
follow the registers' QN outputs and the 4-way choice of the image read grant,
and each arbiter 9 or 10 cells against 7 in the base. Both flags land on the
gated clocks of F4 and F6 as planned. That is about 115 new cells and two
flip-flops before any cell of the base is reused, against the limit of 150
added cells, so the ECO must reuse the base's inverters and image read choice
where they exist.

Slack of the touched paths
--------------------------

``scripts/arbiter_paths.tcl`` (``STAGE=11_grt``) times both global-routed
databases at SS in the functional mode, on wires estimated from placement,
and reports the worst setup slack of each group of pins:

==============================  ============  ============
Group (setup at SS, ps)          Base          Trial
==============================  ============  ============
arbiter outputs                 +45.0         +46.2
staging address                 +67.6         +72.9
staging enable                  +102.4        +101.1
staging write enable            +186.0        +169.0
staging write data (2,048)      +63.3         +53.8
save and read pointers          +114.8        +130.8
window count and read limit     +45.0         +78.9
F4 to F6 valid                  +247.1        +253.8
near flags                      none          +50.0
whole design                    +7.5          +33.3
==============================  ============  ============

The flags are not on a critical path. The write data select loses 9.5 ps,
because the save grant now takes three gates (AND3, NAND2, AO331 in
``u_arb0``) where the base has one buffer. Its worst path in the trial starts
at ``u_seq.save_start``, passes the save grant and a buffer tree of 12 stages
that fans the select out to 512 multiplexers, and ends at ``wd_in[22]`` of
``gen_bank[0].u_low`` behind four hold buffers (140 ps) that the hold repair
put on the macro input, where they also delay the select.

The stage's own timing on the global routes differs more between the two
layouts than the change itself: the trial's global route ended 95.3 ps short
on the same write data pins with 28,191 gcell edges over the router's derated
capacity, against 6.9 ps and 18,264 in the base, because the whole netlist was
synthesized and placed again (52,161 cells against 52,533). A layout made
again from RTL moves far more than the change, which is why the change is made
on the routed database.

What the base needs
-------------------

* Setup margin on the write data select: the change adds about 10 ps there
  on estimated wires, and the four hold buffers in front of each write data
  pin cost 140 ps of it. Hold padding of the macro inputs belongs before the
  multiplexer, on the short data branch, not after it.
* Free sites next to the arbiters for about 100 cells.
* Nothing on the address, enable and pointer paths, which keep their margin.

Not done: the trial was not routed, so its figures are global-route
estimates, and its hold was repaired only at the clock tree and global route.
