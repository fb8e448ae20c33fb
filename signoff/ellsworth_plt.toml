include = ["signoff/ellsworth_plt.limits.toml", "signoff/ellsworth_plt.common.toml"]
design = "design.json"
# At 87,000 cells after the tree the layout checks take several times a small block's time.
patience = 4

# The signed layout is the frozen design, built from this tree by the flow's stages.
[files]
synth = "build/results/asap7/ellsworth_plt/base/1_2_yosys.v"
odb = "build/results/asap7/ellsworth_plt/base/6_final.odb"
gds = "build/results/asap7/ellsworth_plt/base/6_final.gds"

