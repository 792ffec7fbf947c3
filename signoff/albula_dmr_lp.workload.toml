# Power on the workload, each macro at its Liberty power with its clock
# gated to its accesses (Albula-DMR specification, section Power). The
# leakage limit is the derivative's own.
[[goal]]
figure = "power_mw"
max = 30.0
