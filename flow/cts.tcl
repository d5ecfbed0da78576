# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, which the SDC can find only once the tree
# is built, so it is read again here before repair. SDC_FILE is gone by this stage, hence FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
