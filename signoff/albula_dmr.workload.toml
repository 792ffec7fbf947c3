# Power on the workload, each macro at its Liberty power with its clock
# gated to its accesses (Albula-DMR specification, section Power).
[[goal]]
figure = "power_mw"
max = 30.0

[[goal]]
figure = "leakage_power_mw"
max = 1.50
