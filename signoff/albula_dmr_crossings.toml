# The supply drop of the 1.125 GHz grade's released layout with its feed
# points on their rail's nearest M8 crossing, the rule of the derivatives,
# so that the grade's drop compares with theirs (make signoff-ir-crossings).
# It judges the power and the drop alone.
include = ["signoff/albula_dmr.limits.toml", "signoff/albula_dmr.$power.toml", "signoff/albula_dmr.common.toml"]
design = "design.json"

[vars]
power = "ir"
grade = "1g125"
periods = "1g125"
chain2_flops = "940"
build = "build"

[power]
# feed points, written by signoff/feed_points.py from the M9 straps
# (one feed point a bump, 50 um bump pitch for each rail, each at its rail's nearest M8 crossing); do not edit by hand
sources.VDD = [["M9", 9.760, 9.760], ["M9", 9.760, 59.760], ["M9", 9.760, 109.760], ["M9", 59.760, 9.760], ["M9", 59.760, 59.760], ["M9", 59.760, 109.760], ["M9", 109.760, 9.760], ["M9", 109.760, 59.760], ["M9", 109.760, 109.760], ["M9", 159.760, 9.760], ["M9", 159.760, 59.760], ["M9", 159.760, 109.760], ["M9", 209.760, 9.760], ["M9", 209.760, 59.760], ["M9", 209.760, 109.760], ["M9", 259.760, 9.760], ["M9", 259.760, 59.760], ["M9", 259.760, 109.760]]
sources.VSS = [["M9", 31.160, 31.160], ["M9", 31.160, 81.160], ["M9", 31.160, 131.160], ["M9", 81.160, 31.160], ["M9", 81.160, 81.160], ["M9", 81.160, 131.160], ["M9", 131.160, 31.160], ["M9", 131.160, 81.160], ["M9", 131.160, 131.160], ["M9", 181.160, 31.160], ["M9", 181.160, 81.160], ["M9", 181.160, 131.160], ["M9", 231.160, 31.160], ["M9", 231.160, 81.160], ["M9", 231.160, 131.160]]
# end of feed points
