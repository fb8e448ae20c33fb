# SUPPLY CONNECTIONS FOR THE CI CHECKS
# Cells that repair adds after global placement join the supply nets at the finishing stage's
# global_connect, by the rules of flow/pdn.tcl. The CI checks read the placed database after the same step.
read_db $::env(CI_PLACED_IN)
global_connect
write_db $::env(CI_PLACED_OUT)
