# the neighbours' drivers, as the block's own port constraints take them. the loads come with the
# hand-off constraints.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
