# The compact derivative: the RTL, clocks and constraints of the 1.125 GHz
# grade in a 3:2 outline (Albula-DMR specification, section Compact
# derivative). Its power variants are those of the 1.125 GHz grade.
include = ["signoff/albula_dmr_compact.limits.toml", "signoff/albula_dmr.$power.toml", "signoff/albula_dmr.common.toml"]
design = "design.json"

[vars]
power = "workload"
grade = "compact"
periods = "1g125"
chain2_flops = "940"
build = "build/compact"

# The derivative keeps the ports of release 1.2 and their order along each
# edge. Its outline and pin shapes are its own, so it is not pin-compatible.
[frozen]
start = "build/release/1.2/src/build/metal_eco/flow/albula_dmr.final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative has the ports and the pin order of release 1.2 in an outline of its own, so the chip connects it like the speed grades, in a different slot and with different pin shapes (Albula-DMR specification, section Compact derivative)"

[power]
# feed points, written by signoff/feed_points.py from the M9 straps
# (one feed point a bump, 50 um bump pitch for each rail, each at its rail's nearest M8 crossing); do not edit by hand
sources.VDD = [["M9", 9.760, 9.760], ["M9", 9.760, 59.760], ["M9", 9.760, 109.760], ["M9", 59.760, 9.760], ["M9", 59.760, 59.760], ["M9", 59.760, 109.760], ["M9", 109.760, 9.760], ["M9", 109.760, 59.760], ["M9", 109.760, 109.760], ["M9", 159.760, 9.760], ["M9", 159.760, 59.760], ["M9", 159.760, 109.760], ["M9", 209.760, 9.760], ["M9", 209.760, 59.760], ["M9", 209.760, 109.760]]
sources.VSS = [["M9", 31.160, 31.160], ["M9", 31.160, 81.160], ["M9", 31.160, 131.160], ["M9", 81.160, 31.160], ["M9", 81.160, 81.160], ["M9", 81.160, 131.160], ["M9", 131.160, 31.160], ["M9", 131.160, 81.160], ["M9", 131.160, 131.160], ["M9", 181.160, 31.160], ["M9", 181.160, 81.160], ["M9", 181.160, 131.160]]
# end of feed points

[[fault]]
name = "feed_point_moved"
patch = "tests/faults/feed_point_moved_compact.patch"
command = "make check-feed-points AS_BUILT=1 GRADE=$grade"
says = "feed points: FAIL"
needs = ["$build/flow/albula_dmr.final.def"]
release = true
