include = ["signoff/ellsworth_plt.limits.toml", "signoff/ellsworth_plt.common.toml"]
# The STATUS palette-size change on the patched copy of the tree, which make writes under the build folder.
design = "build/eco/source/design.json"
# At 87,000 cells after the tree the layout checks take several times a small block's time.
patience = 4

# The signed layout is the ECO on the frozen design's final database. The synthesized netlist is the
# patched copy's, from the flow variant eco.
[files]
synth = "build/results/asap7/ellsworth_plt/eco/1_2_yosys.v"
odb = "build/results/asap7/ellsworth_plt/eco/6_final.odb"
gds = "build/results/asap7/ellsworth_plt/eco/6_final.gds"

[frozen]
start = "build/results/asap7/ellsworth_plt/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_105329_", "_105330_", "_105331_", "_105332_", "_105333_", "_105334_", "_105335_", "_105336_",
  "_105337_", "_105338_", "_105339_", "_105340_", "_105341_", "_105342_", "_105343_",
]
reason = "the cells of the old read multiplexer of apb_rdata[22:17], which drive nothing once those registers read the new logic, and which the ECO removes"

# ECO GOALS
# No frozen cell moves. The plan builds 82 cells (12 registers and 70 logic cells), and each of the 42 new
# data and scan inputs may take up to two hold cells, so at most 166 cells are added. At most 1% of the
# frozen design's 75,845 signal nets are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 166

[[goal]]
figure = "nets_rerouted"
max = 758

