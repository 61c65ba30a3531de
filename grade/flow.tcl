# the 1.3 GHz grade's flow settings, over the release flow's

# floorplan
# the register files draw the most current of any macro. in 1.0 the down buffers' pair stood up to
# 17 um across m8 from the nearest vss bump column, which gave the block's worst vss drop. the pair is
# centred on the boundary between the vdd and vss columns of m9 straps at x = 21.41, so that each net
# has straps over one of its two macros.
set ::flow_settings(down_buffer_x) 13.05

# repairs
set ::flow_settings(slvt_repair) 0
