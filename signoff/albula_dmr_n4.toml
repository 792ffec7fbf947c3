# Trial of the 1.125 GHz grade at four gray nodes (Albula-DMR specification,
# section Sizing), under the grade's limits. It is judged only by sign-off's
# early run on its placed database and is not a released level.
include = ["signoff/albula_dmr.limits.toml", "signoff/albula_dmr.$power.toml", "signoff/albula_dmr.common.toml", "signoff/albula_dmr.grades.toml"]
design = "design_n4.json"

[vars]
power = "workload"
grade = "n4"
periods = "1g125"
chain2_flops = "877"
build = "build/n4"
