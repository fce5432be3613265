Intrados-PDR design review
==========================

The plan was reviewed against the statement of work alone, by reviewers who
had no part in writing it and who reported only faults they could show with a
failing case. A second review worked through the corrected plan in the same
way. The protocol models then added cases of their own. Every fix below is in
the Intrados-PDR plan and the Intrados-PDR interface document. The bench runs
are those of the testbench (``make bench``), and the model runs those of
``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill reaches the register file just before the preempt point, while
       its copy reaches the unit after the preempt command, or the other way
       round. The unit either writes a stale value over a newer register or
       nobody writes the fill.
     - serious
     - Each fill carries ``fill_taken`` from the split point. The unit places
       exactly the fills with ``fill_taken`` low and holds such a fill until it
       has taken the preempt command.
     - bench ``fills``, model ``messages``
   * - R2
     - ``rst_n`` falls while fill, save and image transfers are in flight. A
       beat that the sender counts is lost, credits on the wire never return
       and the L2 waits for write data that never comes.
     - serious
     - Reset is synchronized on assertion too, and every ready and valid
       output falls a cycle before the logic. Ready is the handshake of
       record, a full set of credits returns after reset, and the sender
       saturates its count. The L2 port is reset with the unit or only while
       the image port is idle, and stray responses are ignored and counted.
     - bench ``reset``, model ``messages_reset``
   * - R3
     - Reset ends between the two beats of a gather record, and the lane map
       beat is decoded as a header that can act as a preempt or a
       configuration write.
     - serious
     - ``tap_first`` marks the first beat of every record and packet, and the
       unit discards beats after reset until a first beat.
     - bench ``reset``
   * - R4
     - In the ECO revision a near merge takes the bank set from the save
       write, but the save path ignores its grant, so the save pointer moves
       on and the slot keeps row ``S - 256``, which is later written out as
       row ``S``.
     - serious
     - The save buffer, save pointer and save credit advance only on the save
       grant, also in the base revision.
     - bench ``backpressure``, ECO bench ``eco_save``, models ``pipeline``
       and ``pipeline_eco``
   * - R5
     - A preempt arrives during a restore, or while the log holds an
       unrestored context. The log mixes two contexts and replays stores out
       of order.
     - serious
     - The log holds one context. A preempt in HELD is refused with error 2.
       A preempt during a restore is handled as in the second review, case 2.
     - bench ``restore``, model ``messages``
   * - R6
     - With every ready input registered, the image and reissue ports can
       move a beat only every other cycle, so 5,120 rows take 10,240 cycles
       against the limit of 5,632.
     - serious
     - ``img_awready``, ``img_wready`` and ``reissue_ready`` drive their output
       registers' and skid buffers' load enables directly, with a budgeted
       path.
     - bench ``workload`` (``save_cycles``), placed timing of the
       ready-enable paths
   * - R7
     - Loads that hit in L2 issue one a cycle, but a two-beat record takes two
       cycles on a tap that cannot stall. Records are lost, and their tags
       keep the previous use's row and lanes.
     - serious
     - A regular lane map fits a one-beat record. Only a gather takes a
       second beat, and the compute unit leaves room for it.
     - bench ``tap``
   * - R8
     - With a hold-back of 11, fill A waits in F6 behind a save write while
       fill B's read data arrives in F5. A cycle later the bank shows another
       row, and B writes that row's data into its own.
     - serious
     - Staging read data is captured in a register in the cycle it arrives.
     - bench ``merge``, model ``pipeline``
   * - R9
     - A registered grant adds a cycle, so an uncontended fill is written
       eight cycles after acceptance. Without the register, classification,
       arbitration and the wire to the far half do not fit F4.
     - serious
     - Classification moves to F3 against each pointer and its next value.
       The arbiters sit in the middle channel, so unregistered grants reach
       both halves in F4.
     - RTL assertion on the seven-cycle bound, placed timing of F4
   * - R10
     - Three fills to one register back to back meet merge writes and image
       reads that outrank the merge read. The third is written nine cycles
       after acceptance with no save traffic at all.
     - serious
     - A bypass hit skips its staging read, a merge read ranks above an image
       read, and the bound holds when no other access takes the bank set in
       the fill's F4 or F6 cycle.
     - bench ``merge``, RTL assertion, model ``pipeline``
   * - R11
     - The plan called 96,000 the cell limit, but the size check allows 1.5
       times the ``cells`` setting.
     - minor
     - The plan states both figures.
     - cell count of the first synthesis in the run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Fills to rows 40, 41 and 40 in a row. The third matches the first in F6,
       but when it reaches F5 the merge register already holds row 41, so the
       bypass has nothing to give it.
     - serious
     - Only a match with F5 is a bypass hit. A match with F6 alone waits for
       that write and then reads staging.
     - bench ``merge``, model ``pipeline``
   * - S2
     - A preempt during a restore either waited for the log to empty, while
       held fills kept tags from retiring and the compute unit could drop
       ``reissue_ready``, or let fills go unplaced.
     - serious
     - The preempt acts at once. Only the drain, and so completion, waits for
       the log to be empty.
     - bench ``restore``, model ``messages``
   * - S3
     - A reset of the unit alone during a save left a fill with
       ``fill_taken`` low held at the port forever, because its state never
       became SAVE again.
     - serious
     - A fill whose tag has no record is accepted, discarded and reported as
       error 1, and the reset abandons the save.
     - bench ``reset`` and ``random`` at seed 3, model ``messages_reset``
   * - S4
     - A late fill of an old use retired a new request that had reused its
       tag.
     - serious
     - Each tag keeps an outstanding count of up to two uses.
     - bench ``fills`` and ``tap``, model ``messages``
   * - S5
     - The floorplan registered the bank grants that the seven-cycle pipeline
       needs unregistered.
     - serious
     - The grants are unregistered, and the F4 and F6 paths from the arbiters
       to the farthest macro of a bank set are budgeted.
     - placed timing of F4 and F6, RTL assertion on the seven-cycle bound

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A fill goes back with ``fill_taken`` low, the compute unit frees its tag
       and records it again before the unit has taken the fill. The fill is
       placed by the new record, at the new request's row.
     - serious
     - A fill is placed by the record complete at its acceptance, and the
       compute unit records such a tag again only after the fill has been
       accepted.
     - model ``messages``, bench ``fills``
   * - M2
     - After a preempt during a restore, the save completes before the record
       of a reissued request arrives. The record then finds the unit in HELD
       and the fill never reaches the image.
     - serious
     - The compute unit puts the records of reissued requests on the tap no
       later than the last save row.
     - model ``messages``, bench ``restore``
   * - M3
     - The lookup of a row starts before the row is saved, when the image
       writer has caught up with the save stream. A fill of that row then
       becomes an early patch, and the row is written over it with its strobes
       high.
     - serious
     - The lookup of a row starts only once the row is in staging.
     - model ``pipeline``, bench ``patch``
   * - M4
     - Every fill of a tag that holds an early record waits in F3. A waiting
       fill of the row at the read pointer holds the image read through the
       interlock, while its tag's record waits for a later row.
     - serious
     - Only an early patch waits, and its row can never be the next row read.
     - model ``pipeline``, bench ``patch``
   * - M5
     - In the ECO order a near merge read outranks a far merge write on one
       bank set. The read request depends on F5 moving on, which depends on
       the write grant, so the arbiter closes a combinational loop.
     - serious
     - A merge write goes ahead of a merge read on its bank set in both
       revisions.
     - model ``pipeline_eco``, ECO bench run

ECO revision
------------

The change order was reviewed in the same way before its RTL was written, by
a reviewer who had no part in it and worked each case cycle by cycle against
the statement of work, the plan and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A near merge read, a merge write that is not near and a save write meet
       on one bank set. The plan ranked the near read over the save, the save
       over the other write and the write over the read, so an arbiter that
       masks each grant by the higher requests grants nothing, every cycle.
     - serious
     - The near read goes ahead of the save write only when no merge write
       waits on the bank set, as the interface already said. The plan's table
       now says so too.
     - model ``pipeline_eco_one_bank``, ECO bench ``eco_near``
   * - E2
     - The ECO model has two bank sets, a window of four and only the row at
       the read pointer near, so the case of E1 cannot occur in it. It also
       recomputed the near test every cycle, where the flags are held.
     - minor
     - A run with one bank set of four slots reaches the case, and the model
       takes each flag as the merge enters F4 or F6 and holds it.
     - model ``pipeline_eco_one_bank``
   * - E3
     - With the save grant formed from the merge read request, the F4 request
       chain (bypass compare, F5 and the F6 grant of another bank set) stands
       in front of the save grant and its 512-bit write data select, which
       were among the base's longest paths.
     - serious
     - The save grant is formed from registers: it yields to a near merge in
       F4 of its bank set also in a cycle in which that merge takes the
       bypass, which idles the bank set for that cycle.
     - change order trial (``runs/eco-trial.rst``), ECO sign-off timing
   * - E4
     - The flags need the F3 and F5 rows, the read pointer and the image read,
       none of which crosses the arbiters' border, so the change is not
       confined to the four arbiters.
     - minor
     - The plan names the added logic in ``pdr_staging``. The distance is
       eight bits wide, which is exact because a merge row lies less than
       256 rows above the read pointer. Each flag compares its row with the
       pointer's next value, which follows this cycle's image read grant,
       and is a register, so the compare ends at the flag and not on the
       arbitration path.
     - ECO record (``runs/eco-arbiters.rst``), equivalence of the ECO
       netlist, ECO bench ``eco_pointer`` and ``eco_wrap``
   * - E5
     - The synthesis script was changed to keep the arbiters' borders after
       the base was signed off, so the base at the head of the repository was
       never signed off.
     - serious
     - The base is laid out again from the new synthesis and signed off
       before the ECO is applied to it.
     - base sign-off run
   * - E6
     - A near merge delays the save by one cycle, so a later fill of a row
       becomes an early patch in the ECO revision where it merged in the
       base. With two fills in one lane, the two images then differ.
     - minor
     - The documents state that the images are the same when no two placed
       fills meet in one lane, and that Collisions applies to each
       revision's own placement otherwise.
     - bench image check in each revision (``eco_save`` compares the ECO
       revision's image)
   * - E7
     - A fill held behind an older fill in F5 and F6 is written a cycle late
       although no other access took its own bank set, so the seven-cycle
       bound as worded failed in both revisions.
     - minor
     - The bound is worded as the RTL assertion checks it: no other access
       on the bank set of the fill or of any fill ahead of it in F4 to F6.
     - RTL assertion on the seven-cycle bound, ECO bench ``eco_bound``
   * - E8
     - The interface said that a near merge is never held by a save write.
       The case of E1 and a fill held behind an older one both contradict it.
     - minor
     - The interface names the one case in which a near merge loses to a
       save write.
     - ECO bench ``eco_near`` and ``eco_bound``
   * - E9
     - The save credit pulses two cycles after its beat leaves the buffer, so
       a credit can appear in a cycle in which the save write loses its bank
       set.
     - minor
     - The interface ties each credit to its beat's leaving the buffer, with
       a latency that is not specified.
     - bench credit check, ECO bench ``eco_save``
   * - E10
     - "The first cycle in which the merge stands ready" could mean the entry
       into F4 or the first read request, which differ when F5 is held and
       the pointer moves.
     - minor
     - The flag is taken as the merge enters F4 or F6, from the read pointer
       of its first cycle there.
     - ECO bench ``eco_pointer``

Metal revision
--------------

The metal revision's change of the error code (the first error of each
window instead of the latest) was reviewed in the same way before its RTL was
written, by a reviewer who had no part in it, against the statement of work,
the plan, the interface document and the base RTL of the sequencer. The
change order defines the window as running from one ``stat_done`` pulse to
the next, so the two findings that ask for another window keep that
definition and are answered in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A save ends with error 4 held. In the first cycle of HELD a refused
       preempt pulses error 2, which opens the next window and replaces the
       code before firmware, woken by ``stat_done``, reads it. An error
       between two operations is likewise shown for the next one.
     - serious
     - None to the behaviour: the change order defines the window from the
       ``stat_done`` pulse. The interface now says that an error after the
       pulse replaces the code, and the integration notes ask the chip to
       count the ``stat_error`` pulses of each window.
     - metal bench ``metal_after_done``
   * - M2
     - Save A has error 4, then restore A and save B complete with no error.
       The code still reads 4 after save B.
     - serious
     - None to the behaviour: ``stat_done`` leaves the code, as the change
       order asks, so that it can be read after the pulse. The interface
       says that a window with no error leaves an earlier code, and the
       integration notes ask for the pulse count above.
     - metal bench ``metal_clean``
   * - M3
     - Nothing promised that the error of a save's last write response
       pulses by the save's ``stat_done``, so a port-level test could not
       tell in which window it falls.
     - minor
     - The interface promises it for codes 4 and 6, as the base RTL does.
     - metal bench ``metal_last_response``
   * - M4
     - The causes of errors 7 and 3, taken one cycle apart, pulse in the
       other order, so the held code is 3. The interface gave no outcome, and
       the bench's error checker matches every pulse to its code.
     - minor
     - The interface says that errors whose causes are taken within four
       cycles of each other may pulse in either order or together, and that
       the code is that of the first pulse.
     - metal bench ``metal_order``
   * - M5
     - "The first cycle after reset ends" named no edge, and pulses from
       causes before the reset can still set the code after ``rst_n`` falls.
     - minor
     - The interface ties the reset's window to the edges of Reset: pulses up
       to E4 belong to the old window, the code is 0 from E5 to E4', and a
       cause taken at E4' opens the new one.
     - metal bench ``metal_reset``
   * - M6
     - Status and errors, the integration notes and the README still spoke
       of the latest error and of two revisions, and the scope of the change
       left the ECO revision open.
     - minor
     - Each names the metal revision. The ECO revision keeps the latest-error
       code, and firmware takes the revision from the chip's identification.
     - document change
   * - M7
     - The signed-off base of release 1.0 has no spare cells, so the change
       cannot be made in metal alone on it.
     - minor
     - The change is made on the base of release 1.1, which carries spare
       cells from placement on and is signed off again, with the ECO
       revision made again on it.
     - the sign-off runs of the three revisions

1.15 GHz grade
--------------

The grade's plan (Intrados-PDR plan, section 1.15 GHz grade) answers three
cases that were known from its budgets before any layout, G1 to G3. A
reviewer who had no part in the plan then read the statement of work and the
grade's whole section, worked its budgets through with numbers, and reported
the faults G4 to G11. Each fix is in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The change order took 136 of its 150 cells on release 1.1's base, and
       at 869 ps its changed paths start about 58 ps short with placement
       and the tree frozen outside the arbiters, where repair has no cells
       to spend.
     - serious
     - The ECO is tried on the grade's first routed base before the base is
       closed, and a base is closed only once the change order on it passes.
       The first trial ended at -27.1 ps on clock gate enables that the near
       flags feed, so every clock gate of the base is SLVT, and the
       post-route repair keeps 20 ps of setup margin.
     - run ``grade-115`` (trial and attempt 5); the ECO revision's sign-off
   * - G2
     - From release 1.1's timing view, a 380 ps ready input has -17.4 ps at
       869 ps against the W, AW and reissue load enables.
     - serious
     - The ready inputs are a path class with their own budgets (423 ps to a
       register, 280 ps to a clock gate), and their clock gates are SLVT.
     - sign-off's port budgets (slack) on the grade; ``make
       views-summary`` on its views
   * - G3
     - SLVT takes 9 to 14 ps off a scan flip-flop's clock to output at FF,
       against a hold margin of +7.1 ps.
     - serious
     - No flip-flop is SLVT in synthesis or repair (flip-flops stay RVT, or
       LVT where repair sizes one), and hold is repaired at FF at each
       stage.
     - sign-off's hold at FF; ``scripts/slvt_share.py``
   * - G4
     - The plan answered G1 with the 1.05 GHz grade's 20 ps margin alone,
       though the trial on the grade's first base had ended at -27.1 ps with
       135 cells.
     - serious
     - The plan quotes the trial and the gate that follows from it (G1), and
       the change order's figures on the closed base.
     - run ``grade-115``
   * - G5
     - Only ``reissue_ready`` and the fill inputs have ends under 100 ps on
       release 1.1's base at 869 ps, so the view's 122.4 ps setup cannot be
       another input's: view and layout disagree by 28.4 ps, and the chip
       times the grade from its view.
     - serious
     - The 122.4 ps is ``reissue_ready``'s own, read at the corner of its
       setup table: a clock transition of 0 ps and a data transition of 319
       ps. At the transitions of the specified driver (20 to 40 ps) the same
       table gives 77 to 86 ps, which agrees with the layout's +11.0 ps. The
       plan says so, and the grade's own view is read the same way.
     - ``make views-summary``; run ``grade-115``
   * - G6
     - The budget of a ready input to its clock gate read 292 ps against a
       derivation of 280 ps, and the 1.05 GHz figure of 375 ps should be 321
       ps.
     - minor
     - Derived once, 280 and 321 ps.
     - document change
   * - G7
     - F3 to F6 and the same-row bypass had no margins at 869 ps.
     - minor
     - A table of the estimates' margins at 952 and 869 ps.
     - document change
   * - G8
     - The claim that the estimates bear out the order of the paths is
       false: F5 fails at 869 ps on release 1.1 while F4 and F6 meet, and the
       three worst classes have no estimate.
     - minor
     - The claim is dropped. Those classes are budgeted at 839 ps and
       judged on the layout.
     - run ``grade-115``
   * - G9
     - The drop was scaled on the wrong basis (2.15% is of 0.70 V, so the
       scaled 16.5 mV is 2.62% of 0.63 V, not 2.4%), and the grade's leakage
       had no figure.
     - minor
     - Both given in mV against both bases, and the leakage of the grade's
       SLVT cells estimated. Sign-off then read 16.44 mV and 2.32 mW of
       leakage (1.45% of 160.1 mW), ten times the estimate.
     - sign-off's ir and power checks on the grade (run ``signoff-115``)
   * - G10
     - Repair may size a flip-flop to LVT, which launches 6.9 to 8.7 ps
       earlier at FF, and the 25 ps skew bound is a target; hold rests on the
       fast corner's repair, and the change order has few cells left for it.
     - minor
     - The plan says that hold rests on the repair and quotes the measured
       figure. The change order's repair keeps LVT flip-flops open, since
       its hold ended at +8.3 ps within its 150 cells.
     - sign-off's hold on both revisions
   * - G11
     - The grade's ECO configuration named release 1.1's frozen exceptions,
       which are generated cells of another base.
     - minor
     - ``make GRADE=115 eco-frozen-list`` writes the list for the grade's
       base, and the configuration takes it.
     - ``make GRADE=115 eco-check``
