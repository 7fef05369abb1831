# TopMetal2 wide-line spacing, the kit's recommended rule TM2.bR (IHP SG13G2 layout
# rules, TopMetal2): a TopMetal2 line beside one wider than 5.0 um, over a parallel run of
# more than 50.0 um, is at least 5.0 um away. Layers: TopMetal2 drawing 134/0, inductor
# marker 27/0. Sign-off runs this deck as an own deck of its drc check; it reports
# an item own/topmetal2_wide_space/TM2.bR for each marker.
source($input, $top_cell)
report("TopMetal2 wide-line spacing", $report)
deep

topmetal2 = input(134, 0)
inductor = input(27, 0)
# lines wider than 5.0 um: what survives shrinking by half of that and growing back
wide = topmetal2.not(inductor).sized(-2.5.um).sized(2.5.um)
# Transparent: each wide line is also a TopMetal2 line, and its edges lie on the same
# line's edges in the first layer. Shielded (KLayout's default), those coincident edges
# hide every pair of wide lines, such as the two rails of a supply ring 2 um apart.
topmetal2.sep(wide, 5.0.um, transparent, projection_limits(50.001.um, nil)).output("TM2.bR",
  "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
