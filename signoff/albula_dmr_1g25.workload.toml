# Power on the workload at 1.25 GHz, each macro at its Liberty power with its
# clock gated to its accesses (Albula-DMR specification, section Speed grades).
[[goal]]
figure = "power_mw"
max = 30.0

# the 25% SLVT cap of the requirements leaks about 1.9 mW at SS
[[goal]]
figure = "leakage_power_mw"
max = 2.00
