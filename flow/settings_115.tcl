# Layout settings of the 1.15 GHz grade (869 ps). flow/settings.tcl reads
# this file last, and flow/route_settings.tcl reads it again, so that it may
# change any value of either. Each setting names the path class of the plan
# (Intrados-PDR plan, section 1.15 GHz grade) that it serves.

# Threshold voltage. Repair may choose SLVT logic cells on the failing
# classes. Flip-flops never take SLVT, since a faster launch eats the hold
# margin at the fast corner, and clock gates stay as named below.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL}

# Every clock gate takes SLVT: 14 to 18 ps less setup at SS and a shorter
# gated subtree, so that its clock pin arrives later. Clock gate enables were
# the worst ends after the tree in attempt 1 (the ready inputs to the W, AW
# and reissue skid gates, -59.5 ps) and after the change order's trial on
# the first routed base (the tracker, patch and F4 gates, -27.1 ps).
set fast_clock_gates {*}
set fast_clock_gate_vt SL

# The clock tree in SLVT: its insertion delay falls by about a seventh, which
# moves every clock gate's pin later against its leaves (the gated subtree is
# shorter) and shrinks the part of each path that the 5% derate counts
# without reconvergence credit.
set clock_buffer       BUFx12f_ASAP7_75t_SL
set macro_clock_buffer BUFx4f_ASAP7_75t_SL

# Global routing (every path class that crosses the staging row: the read
# data of one pair's channel merged in the next, the save port's write data
# and the image row slots). After the repair's incremental route, the router
# had sent nets of late paths round the congestion over the staging pairs: a
# net of 74 um ran 74 fF and cost 227 ps, and setup fell from +15 to -133 ps
# (runs/grade-115.rst, attempt 2). Up to four rounds give the nets of every
# path within 10 ps of missing a length limit of 1.3 times their span and
# route the die again, and a round that loses is taken back.
set late_net_rounds    4
set late_net_margin    10
set late_net_min_span  20
set late_net_stretch   1.3

# Routing capacity. Every layer kept a quarter of its tracks from the global
# router in the 1.05 GHz grade. M6 carries the horizontal wires over the
# staging macros, whose M1 to M4 are blocked, and held 2,576 of the 3,341
# overflowing tracks of the first global route; the nets that did not fit
# went round and missed by up to 133 ps. Here the router gets 90% of M6 and
# 85% of the other layers (runs/grade-115.rst, attempt 4).
set layer_adjustment {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.10 M7 0.15}

# Repair after detailed routing. The loop of post_route.tcl fixed ten slew
# violations on wires that cross the staging row and, rerouting them, took
# setup from +49.8 to -18.7 ps (attempt 4). The router's own repair of routed
# timing, which takes back a round that loses, left +50.9 ps and no slew or
# capacitance violation on the same routed database (attempt 5).
set post_route_repair routed

# Slew on the nets that the modes hold constant. Under case analysis a net
# of test_mode carries a constant and shows no slew, so every repair passed
# over one whose far end sign-off read at 402 ps at SS against 320 (attempts
# 6 and 7): after the routed repair, one round repairs slew and load with the
# case analysis lifted and routes what changed.
set post_case_ports 1
