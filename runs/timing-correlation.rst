Post-route timing against sign-off
==================================

The post-route repair stage and the final stage time the routed design on
their own extraction. In run ``route-eco`` they read setup at SS 19 to 35 ps
worse than sign-off on the same layout, so the stage's margins meant something
else than sign-off's. This run found the differences and changed the flow so
that both read the same slack, end by end.

Every comparison below is on the signed-off layout of commit 71e9468 (the
``14_final`` database of run ``signoff-pass``, whose final DEF is that of
``route-eco``). The flow's figures after the fix come from
``flow/endpoint_slacks.tcl``. Those before it, and those with one part
changed, come from scratch scripts of this run that open the scenes as the
flow does and were not kept. All ran on two threads. Sign-off's figures are
its own end-by-end slacks of run ``signoff-pass`` (mode func, SS and FF).
``scripts/correlate_slack.py`` pairs the two.

Cause
-----

The same database was timed with one part changed at a time. Three parts
differed.

Extraction. Sign-off extracts with OpenROAD's extractor, the kit's rules
(model 0) and the cut resistances of the kit's ``setRC.tcl``. The flow used
the same rules and cut resistances in the router's own extractor, which read
7.8% more capacitance on the same design (256.4 pF against 237.9 pF in all),
about a fifth more on nets under 1 fF and 6% more on nets over 8 fF, and 1.4%
less resistance. None of that extractor's options closed the gap. The
ground and coupling parts were also split differently, which does not change
the timing, because both timers take the coupling as grounded.

Timer. The router's timer adds a delay where several inputs of one gate carry
one signal and switch together. Sign-off's timer times each input alone. On
``_059231_`` (OA332x1, A1 falling to Y) both read 46.8 ps from the table, and
the router's timer added 8.9 ps to it. With sign-off's own parasitics loaded,
this alone left the worst path +18.7 ps against sign-off's +29.2 ps.

Output ports. The ports are timed against a register near the tree's mean
arrival (``-reference_pin``). At an output, sign-off takes the late arrival
at that register for setup and the early one for hold, with no reconvergence
credit. The router's timer takes the early arrival with the credit for setup,
and the late one for hold. At
``reissue_data[464]`` the required time is 876.0 ps at sign-off and 835.0 ps
in the flow. Sign-off also chooses the register at each corner, and the flow
one register for all scenes (``u_image.u_w.out_data[84]`` against
``u_fill_port.gen_entry[2].data_q[109]`` at SS), but their mean arrivals
differ by about 1 ps only.

Derates (5% on cells and nets, 10% on the macros), uncertainty, clock
propagation, reconvergence credit and slew propagation were the same. With
sign-off's parasitics loaded in the flow, the clock arrivals along the worst
path agree within 0.2 ps, and the path differs at the gates that the router's
timer takes as switching together::

    sign-off                  _059231_/Y (OA332x1_ASAP7_75t_L)   49.17   481.37
                              u_image.u_w.out_data[13]$_DFF_P_/D         1171.66   slack 29.21
    flow, sign-off's SPEF     _059231_/Y (OA332x1_ASAP7_75t_L)   58.51   490.58
                              u_image.u_w.out_data[13]$_DFF_P_/D         1182.17   slack 18.71

Setup at SS, register and macro ends (44,006), flow minus sign-off:

=====================================  =========  ========  ===============  ============
Flow set-up                            Worst      Median    Range            Within 1 ps
=====================================  =========  ========  ===============  ============
Own extraction, joint inputs (base)    +10.56 ps  -2.79 ps  -47.4 to +15.6   6,549
Own extraction, inputs alone           +17.86 ps  -2.78 ps  -30.2 to +15.6   6,562
Sign-off's SPEF, joint inputs          +18.71 ps  -0.01 ps  -24.1 to +5.9    39,202
Sign-off's SPEF, inputs alone (fix)    +29.24 ps  -0.01 ps  -1.7 to +5.9     41,591
=====================================  =========  ========  ===============  ============

Sign-off's worst is +29.21 ps. The two parts cost the worst path 11.4 ps
(extraction) and 10.5 ps (timer). At FF hold the extraction alone left
register ends from -10.4 to +16.8 ps off sign-off.

Fix
---

``flow/extract.tcl`` runs the extraction as sign-off does, in OpenROAD on
the routed DEF, with the kit's rules and cut resistances. ``extract_routes``
in ``flow/scenes.tcl`` writes the DEF, runs it, stops if it fails, and reads
the SPEF into all four scenes. On the signed-off layout the DEF it wrote was
equal byte for byte to the final DEF, and the SPEF to sign-off's SS file but
for the date. The same step has the router's timer take each input of a gate
alone (``time_inputs_alone`` in ``tools/layout.tcl``). The stages that call
it are the post-route repair and the final stage. The output ports are left
as they are, because the router has no setting for them and the SDC is
sign-off's.

Results
-------

The same layout before and after the fix (flow set-up of commit 1710d48
against this one), func mode:

==========================================  ===========  ===========  ===========
Figure                                      Sign-off     Flow before  Flow after
==========================================  ===========  ===========  ===========
Setup WNS at SS                             +29.21 ps    +10.56 ps    +29.24 ps
Hold WNS at FF                              +10.86 ps    +11.86 ps    +10.84 ps
Setup, register ends within 1 ps                         6,549        41,591
Setup, flow minus sign-off (registers)                   -47.4/+15.6  -1.7/+5.9
Hold, register ends within 1 ps                          22,201       44,005
Hold, flow minus sign-off (registers)                    -14.2/+16.8  -0.9/+1.8
Setup, output ports, median difference                   -40.4        -40.9
Hold, output ports, median difference                    -19.3        -21.6
==========================================  ===========  ===========  ===========

The worst eight setup ends and the worst four hold ends at sign-off, the ends
with the largest difference before the fix, one end behind the reset
synchronizer and one output port (slack in ps):

=====  ====================================================  ========  ======  ======
Check  End                                                   Sign-off  Before  After
=====  ====================================================  ========  ======  ======
setup  ``u_image.u_w.out_data[13]$_DFF_P_/D``                +29.2     +11.3   +29.2
setup  ``u_image.u_w.out_data[459]$_DFF_P_/D``               +34.7     +10.6   +34.3
setup  ``u_staging.gen_bank[1].u_low.u_macro/addr_in[0]``    +39.9     +21.7   +39.5
setup  ``u_staging.data4_q[504]$_DFF_P_/D``                  +40.4     +17.9   +40.7
setup  ``u_staging.gen_bank[0].u_low.u_macro/ce_in``         +40.5     +11.9   +40.4
setup  ``u_staging.data4_q[45]$_DFF_P_/D``                   +40.8     +26.3   +40.4
setup  ``u_staging.u_f4_gate.u_icg/ENA``                     +42.2     +22.4   +42.1
setup  ``u_image.u_patch_gate.u_icg/ENA``                    +42.2     +26.0   +42.3
setup  ``u_staging.gen_bank[3].u_low.u_macro/wd_in[145]``    +152.5    +105.2  +152.9
setup  ``u_replay.g_out[1].out_q[117]$_DFF_P_/SI``           +669.0    +684.6  +668.9
setup  ``u_staging.save_ptr[2]$_DFF_P_/D``                   +519.9    +520.6  +525.8
setup  ``img_wdata[387]``                                    +83.3     +40.2   +47.2
hold   ``u_staging.capture5_q[119]$_DFF_P_/SI``              +10.9     +12.9   +10.8
hold   ``u_fill_port.gen_entry[3].data_q[58]$_DFF_P_/SI``    +10.9     +12.3   +10.9
hold   ``u_replay.g_out[3].out_q[56]$_DFF_P_/SI``            +11.0     +12.4   +11.0
hold   ``u_staging.data5_q[278]$_DFF_P_/SI``                 +11.0     +13.0   +11.0
hold   ``u_tracker.discard2_q$_DFFE_PP_/D``                  +51.8     +37.6   +51.7
hold   ``u_staging.gen_bank[1].u_low.u_macro/we_in``         +290.6    +307.4  +290.5
hold   ``reissue_data[310]``                                 +41.3     +20.5   +19.7
=====  ====================================================  ========  ======  ======

Shift mode agrees as well: register ends within -1.7 and +0.5 ps of sign-off
at SS setup and -0.9 and +1.8 ps at FF hold.

Post-route stage on the routed database
---------------------------------------

The post-route stage and the final stage were run again with the fix on a
copy of ``12_route.odb`` of commit 71e9468, two threads, as ``make layout``
runs them. The stage now starts from the slack that sign-off would read, so
it repaired slew and hold only:

=============================  ========================  ==========================
Figure (flow's own timing)     ``route-eco`` (13_eco)    This run (13_post_route)
=============================  ========================  ==========================
Setup WNS at start             +2.7 ps                   +17.9 ps
Hold WNS at start              +3.1 ps                   +1.7 ps
Pins over the slew limit       61                        54
Rounds                         2                         2
Setup WNS at end               +10.7 ps                  +18.2 ps
Hold WNS at end                +11.9 ps                  +11.6 ps
Pins over the slew limit, end  0                         0
Cells                          75,628                    75,553
Stage time                     179 s, 6 threads          547 s, 2 threads
=============================  ========================  ==========================

Of the 547 s, 335 s went to the three extractions. Detailed routing left no
violation and the antenna check none. The final stage read setup +18.2 ps,
hold +11.6 ps and 13,232.8 um2 of cells.

``signoff run signoff/pdr.toml --only slack -j 2 --out build/signoff_slack -D layout=build/layout``
judged this layout (SIGNOFF PARTIAL, slack passed)::

    PASS  slack        36 of 36 items passed, 1281 s
    figures: period_ns=0.952 setup_slack_ns=0.01865 hold_slack_ns=0.011548

``flow/endpoint_slacks.tcl`` on the same layout, against that run:

=====================================  ===========  ===========  ================  ============
Check, ends                            Sign-off     Flow         Flow minus        Within 1 ps
                                       worst        worst        sign-off
=====================================  ===========  ===========  ================  ============
Setup at SS, 44,006 register ends      +18.65 ps    +18.25 ps    -1.7 to +5.8      42,788
Hold at FF, 44,006 register ends       +11.55 ps    +11.59 ps    -0.6 to +1.8      39,135
Setup at SS, 1,282 output ports                                  -39.7 to -34.3    0
Hold at FF, 1,282 output ports                                   -22.3 to -19.2    0
=====================================  ===========  ===========  ================  ============

The 4,870 hold ends outside 1 ps are registers fed from input ports, 1.0 to
1.5 ps optimistic in the flow. Sign-off chose another reference register for
the port delays at each corner (``u_image.gen_row_slot[2].data_q[489]`` at
SS, ``u_tracker.gen_early[114].mask_q[14]`` at FF) than the flow's one for
all scenes.

Open points
-----------

Output ports read 31 to 41 ps less setup slack and 16 to 22 ps less hold
slack in the flow than at sign-off. On this layout the worst port still has
47 ps of setup and 19.7 ps of hold in the flow, above the stage's margins,
so it causes no repair. A port path that comes near a margin would be padded
or sped up for nothing.

The 1,204 ends fed from the reset synchronizer's last stage read up to 5.9 ps
more setup slack in the flow than at sign-off. On their paths ``_062520_``
(AO21x2) has both other inputs constant in mode func and reads 36.3 ps in the
flow against 40.9 ps at sign-off. Its library gives the arc from B a table for
each state of those inputs, and the two timers most likely keep different
ones of them. That was not followed further. The least of these ends has
170 ps at sign-off, and shift mode does not show the difference.

Input ports can read up to 1.5 ps more hold slack in the flow than at
sign-off, from the choice of reference register above.

``scripts/correlate_slack.py`` was seen to stop on a flow table that lacks
ends and on a line without four fields. It compares and prints, and it
passes or fails nothing by the size of a difference.

Not checked: the TT corner, and the clock tree and global route stages, which
keep the router's estimates and its joint inputs. The hand-off views
(``flow/views.tcl``) still take the router's own extraction, so the SPEF and
Liberty handed to integration read 7.8% more wire capacitance than sign-off.
Each extraction now costs about 110 s on two threads.
