# TopMetal2 space beside a wide line, the kit's recommended rule TM2.bR (SG13G2 layout rules, TopMetal2): where at
# least one of two TopMetal2 lines is wider than 5.0 um and the two run side by side for more than 50.0 um, their
# space is 5.0 um at least. The sign-off command runs the kit's deck without its recommended rules, so this deck adds
# the one that the core's supply ring meets. It reads TopMetal2 drawing (134/0), as the kit's rule does; the design
# has no inductor, which the kit's rule leaves out.
#
# The sign-off command runs it as an own deck; by hand:
#   klayout -b -r signoff/rules/topmetal2_wide.drc -rd input=GDS -rd top_cell=NAME -rd report=LYRDB
# tests/scripts/topmetal2_wide_test.py runs it on cases that break the rule and cases that keep it.

source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)
deep

topmetal2 = input(134, 0)
# the parts of TopMetal2 wider than 5.0 um: shrinking by half that width removes everything as wide or narrower
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
# Transparent: a line's own edge, which lies on its wide part's edge, must not shield the neighbour from the check.
# Each pair of wide lines is found from both sides, so the pairs are merged into one marker per place.
pairs = topmetal2.separation(wide, 5.0.um, projection, projection_limits(50.0.um + 0.001.um, nil), transparent)
pairs.polygons.merged.output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
