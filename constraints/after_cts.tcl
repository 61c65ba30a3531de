# read the flow's constraints again once the clock tree is built, so that the port budgets count from
# the registers' mean clock arrival through a reference pin and every clock is propagated
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] flow.sdc]
