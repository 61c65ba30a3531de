# release 1.1's flow settings, over the release flow's; the stages before the eco stage keep release 1.0's

# eco stage, on the sign-off extraction of the routed layout
# the west inputs into the down buffer's non-posted flag carry the route stage's hold buffers at the port stem.
# sign-off, one corner a session with clk_west at its pin, read them -1.9 ps at SS, where the stage's session
# with both corners loaded read +19.0 ps. the stage reads the constraints after the wires, as sign-off does,
# and repairs setup to a 35 ps margin; at 25 ps the west inputs met setup, but the register-port inputs' view
# in shift mode read 9.4 ps above the block, past the acceptance's 8 ps. its hold repair keeps setup
set ::flow_settings(eco_reference_on_wires) 1
set ::flow_settings(eco_setup_margin) 35
set ::flow_settings(hold_keeps_setup) 1
