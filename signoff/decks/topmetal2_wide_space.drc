# KLayout deck, run by sign-off among the project's own decks: the kit's recommended rule TM2.bR.
# A TopMetal2 line wider than 5.0 um keeps 5.0 um from any TopMetal2 beside it over a parallel
# run of more than 50.0 um.
# The kit deck's TM2.bR separates TopMetal2 from its own wide part, and KLayout's separation
# check leaves out every edge that lies on the other layer, so two wide lines side by side (the
# VDD and VSS lines of a core ring) give it no marker. Here the wide lines are also checked
# against each other by a space check of their own.
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)

topmetal2 = input(134, 0)
inductor = input(27, 0)
width = 5.0
space = 5.0
run = 50.0

lines = topmetal2.not(inductor)
wide = lines.sized(-(width / 2).um).sized((width / 2).um)
projection = projection_limits((run + 0.001).um, nil)
beside_wide = lines.sep(wide, space.um, projection)
between_wide = wide.space(space.um, projection)
(beside_wide + between_wide).output("TM2.bR",
  "TM2.bR: min. space beside a TopMetal2 line wider than #{width} um, over a parallel run of more than #{run} um, is #{space} um")
