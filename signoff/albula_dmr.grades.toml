# Sign-off settings of both speed grades, which share the outline of
# release 1.2, read by albula_dmr.toml and albula_dmr_1g25.toml.

# Either grade drops into the chip in the place of release 1.2, whose routed
# database make builds from the release 1.2 commit.
[frozen]
start = "build/release/1.2/src/build/metal_eco/flow/albula_dmr.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "both speed grades are laid out on the floorplan of release 1.2 and are pin-compatible with it, so the chip takes either in the same place: the ports, their pin shapes and order and the outline stay as they were (Albula-DMR specification, section Speed grades)"

[power]
# feed points, written by signoff/feed_points.py from the M9 straps
# (one feed point a bump, 50 um bump pitch for each rail); do not edit by hand
sources.VDD = [["M9", 9.760, 4.730], ["M9", 9.760, 54.730], ["M9", 9.760, 104.730], ["M9", 59.760, 4.730], ["M9", 59.760, 54.730], ["M9", 59.760, 104.730], ["M9", 109.760, 4.730], ["M9", 109.760, 54.730], ["M9", 109.760, 104.730], ["M9", 159.760, 4.730], ["M9", 159.760, 54.730], ["M9", 159.760, 104.730], ["M9", 209.760, 4.730], ["M9", 209.760, 54.730], ["M9", 209.760, 104.730], ["M9", 259.760, 4.730], ["M9", 259.760, 54.730], ["M9", 259.760, 104.730]]
sources.VSS = [["M9", 31.160, 29.730], ["M9", 31.160, 79.730], ["M9", 31.160, 129.730], ["M9", 81.160, 29.730], ["M9", 81.160, 79.730], ["M9", 81.160, 129.730], ["M9", 131.160, 29.730], ["M9", 131.160, 79.730], ["M9", 131.160, 129.730], ["M9", 181.160, 29.730], ["M9", 181.160, 79.730], ["M9", 181.160, 129.730], ["M9", 231.160, 29.730], ["M9", 231.160, 79.730], ["M9", 231.160, 129.730]]
# end of feed points

[[fault]]
name = "feed_point_moved"
patch = "tests/faults/feed_point_moved.patch"
command = "make check-feed-points AS_BUILT=1 GRADE=$grade"
says = "feed points: FAIL"
needs = ["$build/flow/albula_dmr.final.def"]
release = true
