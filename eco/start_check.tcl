read_db $::env(ECO_START_ODB)

# The router's rule check of the frozen layout, which eco/route_merge.tcl compares with the ECO's.
drt::check_drc -output_file $::env(RESULTS_DIR)/eco_start_drc.rpt
set report [open $::env(RESULTS_DIR)/eco_start_drc.rpt]
puts "ECO: [regexp -all {violation type} [read $report]] markers in the frozen layout"
close $report
