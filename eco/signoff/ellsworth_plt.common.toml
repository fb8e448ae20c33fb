# What the frozen design's configuration (signoff/ellsworth_plt.toml) and the ECO's
# (signoff/ellsworth_plt_eco.toml) share: modes, port budgets, macros, scan, crossings, allowances and
# power. Both include this file, so that a change here reaches both. It is not a configuration of its own.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORT BUDGETS
# The specification budgets the scan ports only in shift. In functional mode they keep the same fifth of
# the period, so that scan_out stays timed and scan_in keeps an arrival.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["settings_send*", "status_request*"]
reason = "settings request and status request, levels from the register-bus domain through plt_sync"

[[crossing]]
scheme = "synchroniser"
from = ["settings_ack*", "settings_want*", "status_ack*", "core_in_reset*"]
reason = "acknowledges, the settings request and the core reset flag, levels from the core through plt_sync"

[[crossing]]
scheme = "qualified"
from = ["settings_data*"]
reason = "the settings copy holds still while settings_send is high, and the core loads it only after that request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["status_data*"]
reason = "the status snapshot holds still while status_ack is high, and the register bus reads it only after that acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its own domain through plt_reset_sync"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs held constant in each mode"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ec_data[63]"]
reason = "the beat kinds run from 1 to 4, so the top bit of the kind field is always zero"

# POWER
[power]
workload = "test=workload"
# Bumps of 16 um at a 50 um pitch per rail, VDD from (25, 25) and VSS from (50, 50). Each feeds the M9
# straps of its rail that pass under it, at three points along each.
sources.VDD = [
  ["M9", 20.252, 19], ["M9", 20.252, 25], ["M9", 20.252, 31], ["M9", 31.052, 19], ["M9", 31.052, 25], ["M9", 31.052, 31],
  ["M9", 74.252, 19], ["M9", 74.252, 25], ["M9", 74.252, 31],
  ["M9", 128.252, 19], ["M9", 128.252, 25], ["M9", 128.252, 31],
  ["M9", 171.452, 19], ["M9", 171.452, 25], ["M9", 171.452, 31],
  ["M9", 20.252, 69], ["M9", 20.252, 75], ["M9", 20.252, 81], ["M9", 31.052, 69], ["M9", 31.052, 75], ["M9", 31.052, 81],
  ["M9", 74.252, 69], ["M9", 74.252, 75], ["M9", 74.252, 81],
  ["M9", 128.252, 69], ["M9", 128.252, 75], ["M9", 128.252, 81],
  ["M9", 171.452, 69], ["M9", 171.452, 75], ["M9", 171.452, 81],
  ["M9", 20.252, 119], ["M9", 20.252, 125], ["M9", 20.252, 131], ["M9", 31.052, 119], ["M9", 31.052, 125], ["M9", 31.052, 131],
  ["M9", 74.252, 119], ["M9", 74.252, 125], ["M9", 74.252, 131],
  ["M9", 128.252, 119], ["M9", 128.252, 125], ["M9", 128.252, 131],
  ["M9", 171.452, 119], ["M9", 171.452, 125], ["M9", 171.452, 131],
]
sources.VSS = [
  ["M9", 47.252, 44], ["M9", 47.252, 50], ["M9", 47.252, 56],
  ["M9", 101.252, 44], ["M9", 101.252, 50], ["M9", 101.252, 56],
  ["M9", 144.452, 44], ["M9", 144.452, 50], ["M9", 144.452, 56], ["M9", 155.252, 44], ["M9", 155.252, 50], ["M9", 155.252, 56],
  ["M9", 198.452, 44], ["M9", 198.452, 50], ["M9", 198.452, 56],
  ["M9", 47.252, 94], ["M9", 47.252, 100], ["M9", 47.252, 106],
  ["M9", 101.252, 94], ["M9", 101.252, 100], ["M9", 101.252, 106],
  ["M9", 144.452, 94], ["M9", 144.452, 100], ["M9", 144.452, 106], ["M9", 155.252, 94], ["M9", 155.252, 100], ["M9", 155.252, 106],
  ["M9", 198.452, 94], ["M9", 198.452, 100], ["M9", 198.452, 106],
  ["M9", 47.252, 144], ["M9", 47.252, 150], ["M9", 47.252, 156],
  ["M9", 101.252, 144], ["M9", 101.252, 150], ["M9", 101.252, 156],
  ["M9", 144.452, 144], ["M9", 144.452, 150], ["M9", 144.452, 156], ["M9", 155.252, 144], ["M9", 155.252, 150], ["M9", 155.252, 156],
  ["M9", 198.452, 144], ["M9", 198.452, 150], ["M9", 198.452, 156],
]
