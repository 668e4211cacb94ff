# Wide-line space on TopMetal2: a TopMetal2 shape keeps 5.0 um from any part of a TopMetal2 line
# wider than 5.0 um where the two run side by side for more than 50.0 um. This is the kit's
# recommended rule TM2.bR (layout rules, TopMetal2 section). Sign-off's drc check runs the kit's deck
# with its recommended rules, but the kit's deck checks this rule shielded and so finds no gap
# between two wide lines (see below). Sign-off runs this deck as one of the project's own: $input is
# the stream file, $top_cell its top cell and $report the marker database.

source($input, $top_cell)
report("TopMetal2 wide-line space", $report)
deep

space_um = 5.0
wide_um = 5.0
run_um = 50.0

topmetal2 = input(134, 0)

# The parts of TopMetal2 that are wider than 5.0 um: shrinking by half that width removes the rest
half_um = wide_um / 2
wide = topmetal2.sized(-half_um.um).sized(half_um.um)

# Facing edges closer than the space, over a projected run of more than the run length. The check is
# transparent: shielded, the wide line's copy of its own edge shields the pair, and two wide lines side
# by side give no marker (the kit's deck, which checks shielded, gives none on them). Transparent,
# each such gap counts twice, once from each line.
topmetal2.separation(wide, space_um.um, projection_limits(run_um.um + 0.001.um, nil), transparent).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than #{wide_um} um, over a run of more than #{run_um} um, is #{space_um} um")
