# the 1.3 GHz grade's flow settings, over the release flow's

# floorplan
# the register files draw the most current of any macro. in 1.0 the down buffers' pair stood up to
# 17 um across m8 from the nearest vss bump column, which gave the block's worst vss drop. the pair is
# centred on the boundary between the vdd and vss columns of m9 straps at x = 21.41, so that each net
# has straps over one of its two macros.
set ::flow_settings(down_buffer_x) 13.05

# repairs
set ::flow_settings(slvt_repair) 0

# global route
# the second global route, after the route stage's repair, left 2 gcells on m7 one track over, beside the clock trunk.
# m7 is under 20% used, and its adjustment of 0.10 (or 0.05, which rounds to the same capacity) held back that track
set ::flow_settings(m7_adjustment) 0.00

# eco stage, on the sign-off extraction of the routed layout
# the tree step balanced the west port tap on estimates that read its 180 um branch short, and sign-off
# found its registers 54 ps after the mean of all registers, where 5% of the period (38.5 ps) is allowed
set ::flow_settings(port_tap_rebalance) 1
# cells on paths within 40 ps of a setup miss take slvt, which moved the worst setup slack at SS from
# +20 to +41 ps for 2% of the cells; the hold repair after it takes the faster paths into account
set ::flow_settings(slvt_swap_margin) 40
# the hold repair after the swap padded the east inputs' paths into the up buffers' input register, which already
# carried the route stage's hold buffers, and took them 7.1 ps past their setup budget at SS while their hold at FF
# kept 24 ps, so the repair here keeps setup
set ::flow_settings(hold_keeps_setup) 1
