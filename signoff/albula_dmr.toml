# The 1.125 GHz speed grade. The power variant "workload" judges the power
# on the workload, and "ir" the supply drop with every macro at its figure of
# the specification (signoff/albula_dmr.ir.toml).
include = ["signoff/albula_dmr.limits.toml", "signoff/albula_dmr.$power.toml", "signoff/albula_dmr.common.toml", "signoff/albula_dmr.grades.toml"]
design = "design.json"

[vars]
power = "workload"
grade = "1g125"
periods = "1g125"
chain2_flops = "940"
build = "build"
