# release 3.0's flow settings, over the release flow's: the 40-bridge derivative in an outline of its own

# floorplan
# 2:1 at the specification's 62% starting utilization, from the derivative's first synthesis
set ::flow_settings(rows) 566
# each register-file pair is centred on a boundary between a vdd and a vss column of m9 straps, so that each
# net has straps over one of its two macros: the down buffers' pair on the boundary at x = 21.41, the up
# buffers' pair on the one at x = 281.41, the last that leaves the pair its 5 um pin channel to the east
set ::flow_settings(down_buffer_x) 13.05
set ::flow_settings(up_buffer_x) 273.05

# global route
# the second global route, after the route stage's repair, left 1 gcell on m7 one track over, near the die's centre.
# m7 is under 20% used, and its adjustment of 0.10 (or 0.05, which rounds to the same capacity) held back that track
set ::flow_settings(m7_adjustment) 0.00

# eco stage, on the sign-off extraction of the routed layout
# dn_rx_valid feeds the up buffers' input register and the 14 clock-gate enables of its write side through one
# stem. padding that stem for the enables' hold margin, as the repair may where it can break setup, took the
# input register 8.7 ps past its setup budget, so the hold repair here keeps setup
set ::flow_settings(hold_keeps_setup) 1
# the constraints are read after the routed wires, as sign-off reads them, so that the budgets on the tester
# clock count from the reference pin that sign-off chooses. chosen on cell delays alone, clk_scan's came
# 21 ps away from it, and the register-port inputs left the repair 16 ps short of hold in shift mode at SS
set ::flow_settings(eco_reference_on_wires) 1
# the larger die's longer branches and 24% more registers put the tree about 35 ps behind release 1.0's: the
# dn_buffer register files' clock arrived at 399 ps with the late derate and 38 pins passed the specification's
# 380 ps. the block clock's buffers and inverters take slvt, 1,276 cells, which brings the latest to 348 ps
set ::flow_settings(clock_slvt) 1
