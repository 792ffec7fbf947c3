# The 1.25 GHz speed grade, from the same RTL and flow as the 1.125 GHz
# grade. The power variant "workload" judges the power on the workload at
# 1.25 GHz, and "ir" the supply drop with every macro at its figure of the
# specification scaled to this clock (signoff/albula_dmr_1g25.ir.toml).
include = ["signoff/albula_dmr_1g25.limits.toml", "signoff/albula_dmr_1g25.$power.toml", "signoff/albula_dmr.common.toml", "signoff/albula_dmr.grades.toml"]
design = "design_1g25.json"

[vars]
power = "workload"
grade = "1g25"
periods = "1g25"
chain2_flops = "940"
build = "build/1g25"
