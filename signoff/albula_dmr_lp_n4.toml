# Trial of the low-leakage derivative's wide memories at four gray nodes
# (Albula-DMR specification, section Sizing), under the derivative's
# limits. It runs the sizing bench and its coverage only and is not a
# released level.
include = ["signoff/albula_dmr_lp.limits.toml", "signoff/albula_dmr_lp.$power.toml", "signoff/albula_dmr.common.toml"]
design = "design_lp_n4.json"

[vars]
power = "workload"
grade = "lp_n4"
periods = "1g125"
chain2_flops = "0"
build = "build/lp_n4"

# the kit ships only an empty stub for this one
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]
