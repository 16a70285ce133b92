# TopMetal2 space beside wide lines, for the sign-off's DRC as an own deck
#
# The kit's design rules (SG13G2 layout rules, section TopMetal2, rule
# TM2.bR): where at least one of two TopMetal2 lines is wider than 5.0 um
# and they run parallel for more than 50.0 um, they stand at least 5.0 um
# apart. The kit's KLayout deck writes this rule as a two-layer separation
# with shielding on, so an edge of the wide line itself shields the pair and
# the deck reports nothing, even for 6.0 um straps 3.0 um apart. Here the
# pair is measured without shielding.
#
# Called by the sign-off with $input, $top_cell and $report; the test
# target deck-test also runs it on small layouts of its own.

source($input, $top_cell)
report("TopMetal2 space beside lines wider than 5.0 um", $report)
deep

space_min = 5.0
wide_over = 5.0
run_over = 50.0
dbu = 0.001

topmetal2 = input(134, 0)

# Parts of TopMetal2 wider than wide_over: a line exactly wide_over wide
# vanishes when shrunk by half of it
half = wide_over / 2.0
wide = topmetal2.sized(-half.um).sized(half.um)

# Any TopMetal2 edge facing a wide part closer than space_min, over a
# projected run longer than run_over
near = topmetal2.separation(wide, space_min.um, transparent,
                            projection_limits((run_over + dbu).um, nil))
near.output("TM2.bR", "TopMetal2 lines beside a line wider than #{wide_over} um, over a parallel run of more than #{run_over} um: at least #{space_min} um apart")
