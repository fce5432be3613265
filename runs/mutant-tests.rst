Tests for three surviving mutants
=================================

Three extra mutant draws on the ECO revision (``signoff run
signoff/pdr_eco.toml --only mutants --seed N`` for N = 1, 2 and 3) had left
three survivors that no run of sign-off's bench caught (Arbiter change on
the routed base, section Mutants beyond the default draw). Each now has a test
in the bench that sign-off runs, written from the interface specification,
which first had to say what the ports show in each case. No RTL changed,
apart from one new assertion in the tracker (Synthesis at 192 tags and the
first CI pass, section Read past the end of early_valid).

Survivors and their tests
-------------------------

The near read flag (seed 1, number 23) inverts bit 0 of the read pointer's
high bits plus one in ``u_staging.near3_read``, the flag that a merge takes
in a cycle in which the read pointer moves. A merge read at distance 7 from
the moved pointer, and some merges read across a multiple of 8 rows, are
then taken as far, so the save write of the bank set goes first. The
interface left the credit latency open, so a save write held one cycle was
not visible at the ports. The specification now gives the cycle timing of
the save stream, the window and the image writer (Interface, section Cycle
timing), and the ECO run ``eco_ports`` plans 248 trials edge by edge from it
and from the ECO order: a paused save moves on by 8 rows with one fill 6 to 9
rows ahead of the moving read pointer, at full rate with a hold-back of 10
and at a random rate with a hold-back of 16, most of the second set next to a
slot wrap. The save credits, ``save_ready`` and the write addresses must come
at the planned edges. With the arbitration check bound (``make eco-bench``)
the plan's meetings equal the check's own counts.

The interlock's fill in F3 (seed 1, number 98) holds ``discard3_q`` at 1 in
``~discard3_q``, so ``f3_placed`` is always low. The earlier record read this
as a discarded fill that holds the read of its row, but the mutated netlist
(``mutants/mutated.v`` of the draw) shows the opposite: a fill in F3 no
longer holds the image read of its row. A fill placed in the cycle in which
its row is read then becomes a late patch instead of a merge, which gives the
same image with one write more. The specification now says that a fill
placed at the edge of its row's read is merged and the read waits, and that
a discarded fill never delays a read. The ``merge`` run pauses the save,
lets one more row in and sends a fill of the row that this lets leave, placed
or taken by the register file, -3 to 4 edges after the save beat. A placed
fill accepted up to one edge after the beat must leave in one write of its
row, and a taken fill must leave the row's write address at the edge of a
trial without a fill (7 edges after the beat). This catches the mutant, and
a hand-made copy with the reading of the earlier record (``f3_placed`` high
for a discarded fill) as well.

The reset bypass (seed 2) holds ``test_mode`` at 0 in
``u_reset_sync``. No run drove ``test_mode`` high, and the specification did
not say what reset does then. It now does (Interface, section Reset, Test
mode): the logic and port registers are reset at each edge at which
``rst_n`` is sampled low, the outputs are low from E2 to E1' and the first
inputs are taken at E1'. The model follows ``test_mode``, and the ``reset``
run resets the unit in test mode for one edge and for three edges during a
save, each followed by a config write and a preempt at E1'.

Each test was seen to fail on a hand-made copy of the sources under
``build/mut``, never committed, and to pass on the design:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Mutant (hand-made copy)
     - Run that fails
     - Line it printed
   * - 23: ``high_plus_one`` bit 0 inverted in ``near3_read``
     - ``eco_ports``
     - 1
   * - 98: ``f3_placed`` is ``valid3_q & ~1'b1``
     - ``merge``
     - 2
   * - ``f3_placed`` is ``valid3_q`` (the earlier record's reading)
     - ``merge``
     - 3
   * - ``test_mode`` held at 0 in both outputs of the synchronizer
     - ``reset``
     - 4
   * - ``test_mode`` held at 0 in the port reset alone (the drawn mutant of
       seed 2)
     - ``reset``
     - 4
   * - ``test_mode`` held at 0 in the logic reset alone
     - ``reset``
     - 5

The lines, each after ``ERROR: cycle N:`` in the run's log::

    1  read pointer 231, fill of row 239 accepted 1 edges after the first save
       beat: save credits at 4 5 6 7 8 9 10 11, expected at 4 5 6 8 9 10 11 12
    2  fill of row 42 accepted 1 cycles after the save beat that lets the row
       leave was not merged (2 writes)
    3  taken fill of row 43 accepted 1 cycles after the save beat moved the
       row's write from 7 to 8 cycles
    4  handshake output high in reset: save_ready 0 save_credit 0 fill_ready 1
       fill_credit 0 drain_ready 0 reissue_valid 0 awvalid 0 wvalid 0 bready 1
    5  stat_error_code changed from 1 to 0 without an error pulse

The copy of mutant 23 was built without ``PDR_ECO_REVISION``, as sign-off
builds the bench, and its other ECO runs (``eco_near`` to ``eco_bound``)
still passed, as in the earlier draw. The copies of the base runs were built
from the base sources, and the ECO copy from the patched ones.

Draws
-----

The draws ran after ``make eco-src`` at commit b9d2d09, one at a time with
``-j 4``, each into its own ``--out`` folder under ``build``. The default draws
ran inside ``--only lock,design,bench,coverage,mutants`` of each
configuration. The line before is from the earlier record, except seed 1,
which was drawn again on release 1.0's sources before any change here
(``build/so_mutants_before_seed1``).

=========================  =======================  ==========================  =================================
Draw                       Before                   After                       Former survivor caught by
=========================  =======================  ==========================  =================================
ECO, seed 1                29 of 30, 19 of 20;      30 of 30, 20 of 20          23 by the ECO list run
                           survivors 23 and 98                                  (``eco_ports``), 98 by ``merge``
ECO, seed 2                bars met; survivor       30 of 30, 20 of 20          ``test_mode`` (number 15, the
                           ``test_mode``                                        port reset's condition) by
                                                                                ``reset``
ECO, seed 3                bars met                 30 of 30, 20 of 20
ECO, default               30 of 30, 20 of 20       30 of 30, 20 of 20
Base, default              30 of 30, 20 of 20       30 of 30, 20 of 20
=========================  =======================  ==========================  =================================

No mutant survives any of the five draws. Seed 1 set one mutant aside by
sign-off's rule (a clock gate's test enable held at 0, which shows only when
that pin rises) and drew another, and seed 3 replaced one that a proof showed
equivalent (``logic_reset_n`` held at 1 in the reset of ``u_seq``'s image
base). The same runs passed their other checks:

====================  ===============  ===============  ===============  ===============
Check                 Base, before     Base, after      ECO, before      ECO, after
====================  ===============  ===============  ===============  ===============
bench                 12 of 12 runs    12 of 12 runs    12 of 12 runs    12 of 12 runs
lines covered         624 of 624       624 of 624       643 of 643       643 of 643
branches covered      276 of 278       278 of 278       282 of 284       284 of 284
rtl_simulation_s      2.797            3.212            2.867            4.5
====================  ===============  ===============  ===============  ===============

The figures before are those of the run ``release-1.0``. The two branches
that each configuration now reaches are the arms of the reset bypass, which
no run drove before. Lock and design passed in both configurations.

Bench run times
---------------

``make bench`` (Verilator, one run at a time) took these times in seconds,
before the changes and at commit b9d2d09:

============================  ========  =======
Run                           Before    After
============================  ========  =======
``workload``                  0.4       0.4
``merge``                     0.3       0.4
``patch``                     0.6       0.6
``replay``                    0.3       0.3
``backpressure``              0.7       0.7
``tap``                       0.5       0.6
``reset``                     0.5       0.7
``restore``                   0.1       0.1
``fills``                     0.3       0.3
``random``, seeds 1 to 3      2.2       2.9
total                         5.9       7.0
============================  ========  =======

The ``random`` runs did not change, so their difference is the load of the
machine. ``make eco-bench`` with the arbitration check took 11.1 s for its
12 entries, 3.0 s of them in the entry of the six ECO runs, which now
includes ``eco_ports`` (44,372 cycles against 25,753 before). The four-state
simulator passed every base run (``make sim``, 45 s), the unknown-output
check and its failing twin (``make xcheck xcheck-without-reset``) and the ECO
revision's unknown-output check (``make eco-xcheck``).

Not run
-------

Sign-off's gate simulation, which plays every bench run on the synthesized
and routed netlists, was not run, nor any check after it, so the new runs
have not been seen on a netlist. Synthesis was not run again, because the
only RTL change is an assertion, which it does not read. The ECO hand-made
copies were checked with the ECO runs alone, and the base copies with the run
that caught them alone. ``make sim`` was not run on the ECO revision's copy.
The project README's list of open work still names these three mutants,
because that file is outside this change.
