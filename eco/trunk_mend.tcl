# Trunk wire of release 1.2 mended in metal only
# Moves and widths in microns. Two via pads, clk_line_spine_0 at (131.56
# 1068.52) and clk_line_tap_0_north_5 at (214.36 1218.12), have a signal wire on
# met4 on their far side, and no place between the strap and that wire keeps
# 0.6 um from both: the signal nets are routed again below met4
# (eco/spacing_edits.tcl) and the pads move off the strap.

# Via pads beside a strap or the SRAM's west face, moved off the wire's track
shift_via clk_line_tap_2_north_4 {1456.36 1031.12} 0.15 0
shift_via clk_line_tap_2_north_4 {1456.36 1163.72} 0.15 0
shift_via clk_line_tap_0_north_5 {245.18 1218.12} -0.15 0
shift_via clk_line_spine_0 {131.56 1068.52} 0.15 0
shift_via clk_line_tap_0_north_5 {214.36 1218.12} 0.15 0

# met5 ends facing each other on one track
shift_via clk_line_tap_0_north_5 {278.53 1122.92} -0.25 0

# Narrowed away from the pins
widen_trunk clk_line_spine_0 met5 {117.30 1095.72 121.21 1095.72}
widen_trunk clk_line_spine_0 met4 {121.21 1088.92 121.21 1095.72}
shift_via clk_line_spine_0 {121.21 1095.72} -0.25 0
widen_trunk clk_line_rib_0_north_3 met5 {120.06 1173.92 120.06 1177.32}
widen_trunk clk_line_rib_0_north_3 met5 {119.42 1177.32 120.06 1177.32}
widen_trunk clk_line_rib_0_north_3 met5 {112.24 1177.32 112.70 1177.32}
widen_trunk clk_line_rib_0_north_3 met5 {50.14 1224.92 55.66 1224.92}
widen_trunk clk_line_rib_0_north_3 met5 {136.62 1088.92 150.42 1088.92}
widen_trunk clk_line_rib_0_north_3 met4 {136.62 1088.92 136.62 1095.72}
