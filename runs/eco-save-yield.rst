eco-save-yield: the arbiter ECO on release 1.2's base
=====================================================

Release 1.2's base (the fourth layout of run ``merge-clear``) left the arbiter
ECO unmade: the patch took 144 of the change order's 150 cells, and the ECO
layout ended at -52.7 ps of setup and -9.8 ps of hold with no cells left for
repair. This run changed only ``eco/rtl.patch``. The base RTL, its layout and
the ECO scripts are as released, and every layout below started from the
signed-off base database with ``PNR_THREADS=6``.

The failing path
----------------

The worst setup endpoints were the early records' clock gate enables in the
tracker (``u_tracker.gen_early[151].u_mask_gate.u_icg/ENA``, -52.7 ps, total
-2.16 ns). The path ran from the F4 row's bank bits through arbiter 0's save
yield to its save write grant, a cell that also drives the staging macros'
write controls, then through the select of the save's bank set to the kept
net ``save_selected``, and from there along the base's early-patch logic and
its buffer tree to about 400 clock gates::

    u_staging.row4_q[0]$_DFF_P_/QN      SDFHx1   121.7   485.1 ^   fanout 10, slew 143 ps
    u_staging.u_arb0/eco__17_/Y         AND3x4    49.1   618.6 v   save write grant, 26.8 fF
    eco__105628_/Y                      AO221x2   46.7   716.7 v   grant of the save's bank set
    remap20226/Y                        OR2x6     30.9   789.0 v   save_selected
    ...                                                 1172.6     required 1119.9, slack -52.7

The base forms the same net from the save request, so the change had moved
the arbiters' logic and the heaviest grant net in front of it.

Changes
-------

#. Each near flag compares its row once with the read pointer's next value
   (``read_row + image_read``, which the base already forms for the pointer),
   instead of comparing it with this cycle's pointer for both outcomes of the
   image read and selecting one. The flag's function is the same, the one
   that the interface states. The compare cells fell from 76 to 50 and the
   complement inverters from 24 to 14.
#. The save grant is formed in ``pdr_staging`` from registers, as the save
   request less a yield that repeats the arbiter's rule for the save's bank
   set: the F6 flag when a merge write waits there, else the F4 flag when the
   F4 merge belongs to it. The arbiters still drive the bank controls. A new
   assertion, ``a_save_yield``, holds the save grant equal to the grant of
   the save's bank set. With the F4 term left out of the yield it failed in
   the ECO bench's ``eco_near`` run (at 193 ns), and it passes in every ECO
   bench run with the change.

A form that subtracted the pointer from the row and tested the difference
took 135 cells and was not laid out.

Equivalence
-----------

The layout of the 114-cell patch failed sign-off's equivalence (``signoff
run signoff/pdr_eco.toml --only equiv,frozen``)::

    FAIL  equiv        5 of 6 items passed, 202 s
            fail registers: 34 of 20521 registers' next states differ from the
            synthesised netlist: u_image.image_row_ready, u_image.masks_ready_q[0], ...

The 34 registers were the loads of the image read grant (read pointer,
window count, row valid and bank, the image writer's mask flags) and the two
near flags. ``eco/patch.py`` reuses a routed net wherever its simulated value
equals a patched net's on all 4,096 patterns, and had checked the result on
those same patterns. Two faults hid there:

#. The base's repair had rebuilt the image read grant on a net of its own
   (``net21975``, an AND2 that drives the read pointer, the window count and
   the mask flags), which no longer carried the kept name
   ``u_staging.read_selected``. The patch moved the loads of the arbiters'
   grants only, so that net kept the base's function, which differs where a
   near merge write in F6 meets a merge read in F4 and the image read.
#. The same net then served as the source of the new image read grant in the
   copied near flag logic, since it matched on every pattern.

A proof of the patch's own netlist against the patched synthesis, register by
register, named that net in 7 s. The script now:

* treats the kept grant ``u_staging.read_selected`` like an arbiter output:
  every routed net with its base function, or the complement, hands its loads
  to a copy of the new selection (three more loads moved);
* checks each match on eight fresh sets of 4,096 patterns, adds each pattern
  on which an endpoint differs, and matches again;
* writes the changed netlist, which ``tools/patch_equiv.sh`` proves equal to
  the patched synthesis; a difference's trace becomes a pattern of the next
  match (``eco/counterexample.py``), for up to six rounds, and ``make eco``
  stops when no proof passes.

The fresh patterns found a difference in the first match of the new patch
(the F4 flag's next state in one pattern of the second set), and the second
match passed them and the proof. The patch took 116 cells. The proof failed
on the 114-cell layout and passed on the routed base against its own
synthesis, so it was seen to fail and to pass.

================================  ======  ===========  =========  ========
Patch                             Patch   Added after  Setup      Hold
                                  cells   repair       (ps)       (ps)
================================  ======  ===========  =========  ========
release 1.2's (both outcomes)     144     147          -52.7      -9.8
next value only                   106     124          -43.5      +8.3
next value, own save grant        114     134          +28.4      +6.1
the same, not equivalent          118     141          +26.7      +10.3
the same, proved                  116     136          +7.9       +8.9
================================  ======  ===========  =========  ========

Setup and hold are the ECO flow's own figures after its last repair round
(``6_final``), over the whole design. The proved patch's layout closed in two
repair rounds, which added 4 cells for slew and load, 3 in setup repair and
13 hold buffers, among them the new flag's scan input. Its worst setup
endpoints are the enables of the tracker's main clock gate (+7.9 ps) and the
image writer's patch gate (+12.3 ps), which follow F3's advance and so the
new merge grants. Its frozen comparison names 47 exceptions (``make
eco-frozen-list``): the arbiters, 27 base cells that only the old grants and
the old image read selection used, 11 base cells that repair resized and
legalizing moved (the two bank bits of the F4 row among them), six that it
moved, and the two new flags. ``signoff run signoff/pdr_eco.toml --only
equiv,frozen`` passed on it::

    PASS  equiv        6 of 6 items passed, 107 s
    PASS  frozen       7 of 7 items passed, 165 s

The base's stages from the clock tree on were run again in this run, because
the spare cluster change of commit 00cd915 had renewed their keys. With
``PNR_THREADS=6`` they gave a final DEF and netlist byte for byte equal to the
signed-off ones, which were made with 8 threads.
