# release 3.0's flow settings, over the release flow's: the 40-bridge derivative in an outline of its own

# floorplan
# 2:1 at the specification's 62% starting utilization, from the derivative's first synthesis
set ::flow_settings(rows) 566
# each register-file pair is centred on a boundary between a vdd and a vss column of m9 straps, so that each
# net has straps over one of its two macros: the down buffers' pair on the boundary at x = 21.41, the up
# buffers' pair on the one at x = 281.41, the last that leaves the pair its 5 um pin channel to the east
set ::flow_settings(down_buffer_x) 13.05
set ::flow_settings(up_buffer_x) 273.05
