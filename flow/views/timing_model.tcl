set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# ONE CORNER
# With several corners loaded, the fast model would take the slow clock-to-output and hide hold at the top.
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]

# The kit's simple-cell libraries put timing groups on output ports, which OpenSTA skips with a warning each.
suppress_message STA 1212
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $views/$name.spef

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts an input's driving cell into every arc from that input, and the clock port's into
# every arc of the block. The chip times its own drivers into the model's pins, so the model is made from a
# copy of the functional constraints without set_driving_cell.
set source [open $::env(PROJECT_DIR)/constraints/func.sdc]
set constraints [read $source]
close $source
if {[regsub -all -line {^set_driving_cell .*$} $constraints {} constraints] == 0} {
  error "constraints/func.sdc has no set_driving_cell line to leave out"
}
if {[string first set_driving_cell $constraints] >= 0} {
  error "constraints/func.sdc sets a driving cell where this script does not remove it"
}
set model_sdc $views/work/func_model.sdc
set output [open $model_sdc w]
puts -nonewline $output $constraints
close $output

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc

# MODEL
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
