First runs of the scan shift and clock tree scripts
==================================================

These are the block's own checks beside the sign-off command. Both ran on the
placement of the 192-tag netlist (commit c286379, 20,320 scan flip-flops in 16
chains), and each was seen to fail on a broken copy of its input. They had
first run on the 256-tag placement (22,446 scan flip-flops, chains of 1,402 and
1,403) with the same outcome.

Scan shift
----------

``make scan-shift`` takes the layout's netlist (the placed netlist until the
flow writes a routed one) and runs two steps. ``scripts/scan_chains.py``
traces each chain from ``scan_in[i]`` through the SI pins, buffers and
inverters to ``scan_out[i]``, and counts its flip-flops and inversions. It
fails on a cut, a fork, a loop, a chain that ends on another chain's output, a
scan flip-flop on no chain, or a scan enable that does not come from
``scan_en``. The simulator then runs ``scripts/scan_shift_tb.sv`` on the
netlist in four states, with ``scan_en`` and ``test_mode`` held at 1 and a
10 ns clock. Every chain gets a flush of zeros as long as the longest chain,
a pseudo-random run of twice that plus 64 bits, and zeros again until the last
random bit is out. Each ``scan_out`` bit is compared with the bit that entered
one chain length earlier, inverted when the traced parity is odd. The length
and parity come from the trace, and the flush shows the parity again in the
simulation.

Every SDFH flip-flop drives the next scan input from QN, so a chain inverts
once per flip-flop. Repair also put inverter pairs and buffers into some
chains, which the trace counts.

============ ========== =========== ====== ============ ==========
Chains       Flip-flops Buffers and Parity Bits checked Mismatches
                        inverters
============ ========== =========== ====== ============ ==========
0 to 15      1,270 each 1 to 25     even   3,874 each   0
============ ========== =========== ====== ============ ==========

The run shifted 5,144 cycles and ended in ``SCAN SHIFT PASS``. The trace took
3 s and the simulation about 10 s. On the 256-tag placement, chains 0 and 8
held 1,402 flip-flops and the rest 1,403, so most chains were odd there, and
all 16 passed as well.

The cells are simulated from models that ``scripts/cell_models.tcl`` writes
from the kit's typical Liberty, because the kit's Verilog folder has models of
the RVT cells alone and the netlist holds 8,200 LVT cells. The Liberty models
update their flip-flops with nonblocking assignments, so a flip-flop behind a
clock gate never takes the new value of a neighbor on the ungated clock in a
zero-delay simulation. Liberty gives the clock gates no function, and
``scripts/icg_models.v`` supplies it (a latch that is open while the clock is
low, on ``ENA | SE``). The macros come from ``tb/macros``. The kit's Verilog
models were not tried.

Broken copies
~~~~~~~~~~~~~

``scripts/break_chain.py`` writes two broken copies of the netlist, and the
same steps must fail on exactly the chains that it broke.

``make scan-shift-swapped`` exchanges the scan inputs of the middle flip-flops
of chains 5 and 6. The trace stops it::

    scan trace: FAIL, chain 5 from scan_in[5] ends on scan_out[6] after 1270 flops
    scan trace: FAIL, chain 6 from scan_in[6] ends on scan_out[5] after 1270 flops
    PASS  scan shift fails on chains 5 6 of the broken netlist, as expected

``make scan-shift-gate-held`` ties the test enable of the clock gate that
clocks most flip-flops (``u_image.u_w.u_skid_gate.u_icg``, 576 flip-flops on
15 chains) to 0. The trace passes, because it does not follow clocks, and the
simulation fails::

    scan shift: chain  0:  1270 flops, parity 0, flush reads  0,  3874 bits checked, 1319 mismatches: FAIL
    scan shift: chain  1:  1270 flops, parity 0, flush reads  0,  3874 bits checked, 1307 mismatches: FAIL
    PASS  scan shift fails on chains 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 of the broken netlist, as expected

On the 256-tag placement four of the failing chains read an unknown flush
(-1), from flip-flops that never left their start state. A cut scan input
(tied to 0) was also tried by hand, and the trace reported chain 14 cut after
``u_tracker.gen_count[123].count_q[0]``, flop 1,095.

Clock tree
----------

``make clock-tree`` runs ``scripts/clock_tree.tcl`` in the layout tool once
for each corner, slow (SS) and then fast (FF), because a session with both
loaded mixes their delays. Each session reads that corner's cell Liberty, the
macros' typical view, the database or DEF named by ``CTS_DB``, and
``constraints/func.sdc`` with the clock propagated. It removes the
constraints' 5% derates, so that the figures describe the tree, and estimates
the wires from placement. It walks the clock from ``clk`` through buffers,
inverters and clock gates to every register and macro clock pin, takes the
rising arrival at each, and writes the minimum, mean and maximum and the skew
(maximum less minimum) to ``build/scripts/clock_tree/tree/clock_tree.txt``.
It fails when any clock pin has no tree buffer in front of it, when a pin has
no propagated arrival, or when the clock reaches a pin that is not a register,
macro, buffer or gate.

The flow has no clock tree stage yet. The figures below therefore come from a
tree built for this run alone, by ``clock_tree_synthesis`` with a BUFx12 root
and BUFx4 and BUFx8 buffers on the placed database (``8_repair.odb``), with no
skew bound. It holds 2,204 buffers and 311 clock gates in front of 20,323
register and 21 macro clock pins (two on each of the four register files).

====== ========= ===== ======= ===== ======= =====
Corner Pins      Count Minimum Mean  Maximum Skew
====== ========= ===== ======= ===== ======= =====
slow   registers 20323 402.6   428.1 452.7   50.0
slow   macros    21    404.7   429.3 450.7   46.0
slow   all       20344 402.6   428.1 452.7   50.0
fast   registers 20323 205.9   227.4 249.5   43.6
fast   macros    21    213.6   228.9 241.3   27.8
fast   all       20344 205.9   227.4 249.5   43.6
====== ========= ===== ======= ===== ======= =====

All figures are in ps. The slow row matches the tree builder's own report
(402.6 to 452.7 ps, skew 50.0 ps). Each corner took about 9 s. On the 256-tag
placement the same kind of tree gave 431.1 to 475.8 ps (skew 44.7 ps) at the
slow corner and 217.4 to 263.6 ps (46.2 ps) at the fast one.

The timer's own clock skew report, which the log also shows, is worse
(340.7 ps for setup at the slow corner). Its worst pair is a register and the
clock pin of a clock gate (``u_image.u_w.u_skid_gate.u_icg``), which sits
119 ps into the tree against 433 ps at the register. That is a clock gating
check, not a register pair, and it is not counted in the table.

``make clock-tree-unbuilt`` runs the same script on the placed DEF, which has
no tree, and must see it fail::

    clock tree: FAIL, 20344 of 20344 clock pins have no tree buffer in front of them, so no clock tree is built

Not run
-------

Neither script has run on a routed netlist or on the flow's own clock tree,
since neither exists yet. ``make clock-tree`` fails until ``flow/layout.mk``
sets ``CTS_DB``. The clock figures rest on placement estimates of the wires,
not on extracted parasitics, and the macros' arrivals use their typical view
at both corners. The scan shift does not check capture, only shift.
