# The low-leakage derivative: the 1.125 GHz grade with the control grid and
# the exception list in 256x256 macros (Albula-DMR specification, section
# Low-leakage derivative). The power variant "workload" judges the power on
# the workload, and "ir" the supply drop with every macro at its planning
# figure (signoff/albula_dmr_lp.ir.toml).
include = ["signoff/albula_dmr_lp.limits.toml", "signoff/albula_dmr_lp.$power.toml", "signoff/albula_dmr.common.toml"]
design = "design_lp.json"

[vars]
power = "workload"
grade = "lp"
periods = "1g125"
chain2_flops = "936"
build = "build/lp"

# the kit ships only an empty stub for this one
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The derivative drops into the slot of the 1.125 GHz grade, so it keeps the
# ports, pin shapes, pin order and outline of release 1.2 as the grades do.
[frozen]
start = "build/release/1.2/src/build/metal_eco/flow/albula_dmr.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-leakage derivative is pin-compatible with the 1.125 GHz grade and release 1.2, so the chip takes it in the same place: the ports, their pin shapes and order and the outline stay as they were (Albula-DMR specification, section Low-leakage derivative)"

# The bumps of the 1.125 GHz grade's slot feed the derivative, each at its
# rail's nearest M8 crossing (Albula-DMR specification, section Low-leakage
# derivative).
[power]
# feed points, written by signoff/feed_points.py from the M9 straps
# (one feed point a bump, 50 um bump pitch for each rail, each at its rail's nearest M8 crossing); do not edit by hand
sources.VDD = [["M9", 9.760, 9.760], ["M9", 9.760, 59.760], ["M9", 9.760, 109.760], ["M9", 59.760, 9.760], ["M9", 59.760, 59.760], ["M9", 59.760, 109.760], ["M9", 109.760, 9.760], ["M9", 109.760, 59.760], ["M9", 109.760, 109.760], ["M9", 159.760, 9.760], ["M9", 159.760, 59.760], ["M9", 159.760, 109.760], ["M9", 209.760, 9.760], ["M9", 209.760, 59.760], ["M9", 209.760, 109.760], ["M9", 259.760, 9.760], ["M9", 259.760, 59.760], ["M9", 259.760, 109.760]]
sources.VSS = [["M9", 31.160, 31.160], ["M9", 31.160, 81.160], ["M9", 31.160, 131.160], ["M9", 81.160, 31.160], ["M9", 81.160, 81.160], ["M9", 81.160, 131.160], ["M9", 131.160, 31.160], ["M9", 131.160, 81.160], ["M9", 131.160, 131.160], ["M9", 181.160, 31.160], ["M9", 181.160, 81.160], ["M9", 181.160, 131.160], ["M9", 231.160, 31.160], ["M9", 231.160, 81.160], ["M9", 231.160, 131.160]]
# end of feed points

[[fault]]
name = "feed_point_moved"
patch = "tests/faults/feed_point_moved_lp.patch"
command = "make check-feed-points AS_BUILT=1 GRADE=$grade"
says = "feed points: FAIL"
needs = ["$build/flow/albula_dmr.final.def"]
release = true
