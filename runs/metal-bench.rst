metal-bench: the metal revision's testbench
===========================================

The metal revision changes one thing at the ports: ``stat_error_code`` holds
the code of the first error pulse of each window instead of the latest. Its
bench is the base bench with ``eco/error_code_tb.patch`` applied to a copy of
the sources, after ``eco/error_code_rtl.patch``. The bench of this record is
that of commit bb22b4b on the base of e44b6dd. You make the copy as ``make
eco-src`` makes the ECO revision's, with the two error code patches in place
of the arbiter ECO's: copy ``rtl``, ``tb`` and ``design.json``, apply the RTL
patch and then the bench patch with ``patch -p1 --forward``, and point
``design.json`` at the copy with ``eco/design.py``. Every run below was made
on such copies under ``build/metal``.

The bench
---------

The patch adds two files and hooks them in with a few short edits of the model
and the bench top and one line of ``design.json``, so that it keeps applying
while the base bench changes. ``tb/pdr_metal_status.svh`` holds the model's
rules for the status port, and the model takes them when the bench sets its
parameter ``METAL_REVISION``. ``tb/pdr_metal_tests.svh`` holds the seven runs,
which the bench plays after its ``+test`` run when ``+metal_tests`` lists
them. They share the entry of the base run ``restore`` in ``design.json``, so
the bench keeps twelve runs.
Every base check of the model stays as it was, except that it matches an
error pulse to its code only where the metal revision shows that code:

* The first pulse of a window must show the code of an awaited error, and
  every later pulse of the window must leave the code as it is. The code
  never changes without a pulse.
* Errors whose causes are taken within four cycles of each other may share a
  pulse (a fill outside the image may share one over its whole wait). A pulse
  that shows code ``c`` can cover only errors of code ``c`` or higher.
* A ``stat_done`` pulse closes the window after the error pulse of its own
  cycle, and no error 4 or 6 may still be awaited then.
* From E5 of a reset to E4', ``stat_done`` and ``stat_error`` are low and the
  code is 0.

Each run starts from a reset of the unit alone, and the runs that time a cause
against ``stat_done`` first measure the save that they time.

==========================  ==================================================
Run                         Contents
==========================  ==================================================
``metal_first``             refused preempt and ignored packet in consecutive
                            cycles, a stray fill and an ignored packet taken
                            -6 to 6 cycles apart in windows of their own (one
                            offset must give a single pulse with code 1, and
                            some pulses must come back to back), two windows
                            whose first errors are both 3
``metal_done``              an ignored packet taken 11 to 23 cycles after the
                            preempt of a two-row save, alone and after a
                            stray fill, so that some offset pulses with
                            ``stat_done`` in each case, then a stray response
                            that opens the next window with code 5
``metal_after_done``        error 4 on the first write and a stray fill after
                            it, then a preempt taken in the cycle after
                            ``stat_done``: code 2 replaces 4 (case M1), and a
                            restore and a clean save still show 2
``metal_clean``             a clean save and restore right after reset (code
                            0), then a window with errors 4 and 1 and a clean
                            restore and save that keep 4 (case M2)
``metal_reset``             code 3 held in a save, a stray fill taken two
                            edges before E1, reset for 3 and for 1 edges, a
                            beat at E3' that must not be taken and one at E4'
                            that sets code 3, then a stray fill that leaves it
                            (case M5)
``metal_last_response``     error response on the save's last write, then a
                            fill outside the image as a save's last event;
                            each pulse no later than ``stat_done`` (case M3)
``metal_order``             errors 7 and 3 taken a cycle apart in both orders
                            (3 or 7 held), and 7 with a stray fill two cycles
                            later (7 or 1 held) (case M4)
==========================  ==================================================

Results
-------

Each metal run was played alone (``+test=restore +metal_tests=NAME``) on
the patched copy and on a twin copy with the base RTL and the same patched
bench. Every one fails on the base RTL, with its first failing line below,
and passes on the metal RTL.

=======================  ==========================================================================  ===========
Run                      First failing line on the base RTL                                          Metal RTL
=======================  ==========================================================================  ===========
``metal_first``          ``cycle 974: stat_error_code changed from 2 to 3 on a later error pulse``   pass
``metal_done``           ``cycle 1060: stat_error_code changed from 5 to 3 on a later error pulse``  pass
``metal_after_done``     ``cycle 1033: stat_error_code changed from 4 to 1 on a later error pulse``  pass
``metal_clean``          ``cycle 1025: stat_error_code changed from 4 to 1 on a later error pulse``  pass
``metal_reset``          ``cycle 1013: stat_error_code changed from 3 to 1 on a later error pulse``  pass
``metal_last_response``  ``cycle 1001: stat_error_code changed from 3 to 4 on a later error pulse``  pass
``metal_order``          ``cycle 970: stat_error_code changed from 3 to 7 on a later error pulse``   pass
=======================  ==========================================================================  ===========

Each line ends in "of the window" in the log. On the metal RTL the runs
print what they reached, for example::

  bench: cycle 1608: offset 0, both errors in one pulse: code 1
  bench: cycle 2340: 1 pulses with two errors, 3 pulses in the cycle after another
  bench: cycle 2379: stat_done 21 cycles after the preempt
  bench: cycle 3255: offset 18, error pulse with stat_done: code 3
  bench: cycle 5405: preempt taken 1 cycle after stat_done
  bench: cycle 6071: error response at cycle 6044, pulse at 6047, stat_done at 6047
  bench: cycle 6186: fill at cycle 6157, pulse at 6162, stat_done at 6162
  bench: cycle 6268: held code: code 3, of 3 or 7

The metal RTL pulses error 3 before error 7 when the record of 7 is taken a
cycle earlier, and the stray fill before the record of 7 two cycles earlier,
as the interface allows.

All twelve entries of the metal ``design.json``, built and run as ``make
bench`` does (``make -C build/metal/src -f tb/bench.mk bench``, Verilator
with 3 threads):

============================  ============  ==================================
Run                           Metal RTL     Base RTL, same bench
============================  ============  ==================================
``workload``                  pass, 0.4 s   pass (``save_cycles`` 5370 in both)
``merge``                     pass, 0.6 s   pass
``patch``                     pass, 1.0 s   pass
``replay``                    pass, 0.3 s   pass
``backpressure``              pass, 0.9 s   pass
``tap``                       pass, 0.8 s   pass
``reset``                     pass, 0.7 s   fail, cycle 1585, code 5 to 3
``restore`` and metal runs    pass, 0.9 s   fail, cycle 974, code 2 to 3
``fills``                     pass, 0.7 s   fail, cycle 1480, code 3 to 5
``random``, seed 1            pass, 2.8 s   pass
``random``, seed 2            pass, 1.2 s   pass
``random``, seed 3            pass, 1.6 s   pass
============================  ============  ==================================

The times are wall clock on a shared machine and add up to 11.9 s.
Sign-off's bench measured 3.3 s for the twelve runs (``rtl_simulation_s``).

Checks seen to fail
-------------------

Copies of the metal RTL with the change made wrongly, and copies of the
bench with its timing put wrong on purpose, were built and every metal run
played on each (scratch copies, not kept). Each check of the patch failed on
at least one of them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Wrong input
     - First failing line, and the run
   * - window reopened a cycle after ``stat_done``
     - ``stat_error_code changed from 3 to 5 on a later error pulse of the
       window`` in ``metal_done``, and ``first error pulse of the window
       shows code 1`` further on
   * - ``stat_done`` clears the code
     - ``stat_error_code changed from 2 to 0 without an error pulse``, in the
       first window that a save closes
   * - held flag not reset
     - ``first error pulse of the window shows code 0``, in ``metal_reset``
       and ``metal_order``
   * - code not reset
     - ``stat_error_code 2 at E5 of a reset``, and at E4' in the next lines
   * - error pulse with ``stat_done`` holds the next window
     - ``first error pulse of the window shows code 3``, in ``metal_done``
   * - highest code wins in a pulse
     - ``offset 0, both errors in one pulse: stat_error_code 3, expected 1``,
       in ``metal_first``
   * - every error pulses twice
     - ``unexpected error pulse, no error awaited``
   * - error 4 three cycles late
     - ``error 4 caused at cycle 998 not reported by the stat_done pulse``, in
       ``metal_last_response``
   * - sweeps that miss the case
     - ``no offset gave one pulse for both errors`` and ``no offset put an
       error pulse in the cycle of stat_done``
   * - preempt two cycles early
     - ``preempt taken 1 cycles before stat_done, not after it``
   * - beat a cycle after E4'
     - ``beat at E4' not taken as the first input``
   * - stray fill a cycle late
     - ``stray fill taken 3 cycles after the record, expected 2``

The wrong copies of the bench also failed the run's own waits (``no error
pulse after 400 cycles``, ``every response went out before the last could be
marked``) and the code at ``stat_done`` (``stat_error_code 1 at stat_done,
expected 4``).

Sign-off
--------

A scratch configuration, ``build/metal_scratch.toml``, includes
``signoff/pdr.limits.toml`` and names the patched copy's ``design.json``, its
macro models, modes, allowed constant outputs and inserted scan ports as
``signoff/pdr.toml`` does. ``signoff run build/metal_scratch.toml --only
design,bench,coverage -j 3 --out build/so_metal_bench`` printed::

  PASS  design       14 of 14 items passed, 20 s
  PASS  bench        15 of 15 items passed, 329 s
  PASS  coverage     3 of 3 items passed, 334 s
          note: 1 points in constant functions, or in code that constants switch off, are not counted
  figures: bench_save_cycles=5370
  SIGNOFF PARTIAL metal_scratch (not signed off): 3 passed; not run: lock, mutants, gatesim, ...

The design check counted 12 runs (at most 12), no reach inside the design, no
DPI and no file written. Coverage of the patched RTL is 100% of its lines
(626) and of its branches (278).

Not run
-------

* Mutants, gate simulation and every later check of the metal revision. Its
  configuration, ``signoff/pdr_metal.toml``, is not part of this work, and
  neither is a make target for the metal copy.
* The four-state simulator's runs and the unknown check on the metal copy.
* The patch adds no text to ``tb/README.rst``, which other changes to the base
  bench edit, so the runs are described here and in the review table only.

Open
----

* The interface does not say in which state a command acts when its beat is
  taken just before ``stat_state`` changes. With the preempt of
  ``metal_after_done`` moved earlier, the metal RTL refused it with error 2
  when it was taken one or two cycles before ``stat_done`` and the change to
  HELD, while the model, which reads ``stat_state`` at the beat, awaited error
  3. Taken three or four cycles before, the preempt pulsed inside the save's
  window, where the code does not show, so those runs could not tell. The
  run takes its preempt in the cycle after ``stat_done``, where both agree.
* The four-cycle freedom of order in the Metal revision section names code 6
  and its waits in the fill pipeline but not code 1, although a stray fill
  can wait in the fill buffer behind a held fill. The model allows a pulse
  shared with error 1 only within four cycles, and every run passes with
  that.
