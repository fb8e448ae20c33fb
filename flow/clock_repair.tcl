# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# REPAIR
# The platform bars its weak cells, the delay cells among them. Freed for this repair, they closed hold on
# the scan links with 8,000 cells where buffers alone took 12,700 and still left 70 ps.
unset_dont_use [get_lib_cells */HB*xp67*]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
