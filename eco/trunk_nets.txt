# Trunk nets that the release 1.3 ECO mends on met4 and met5 (eco/trunk_mend.tcl)
clk_line_spine_0
clk_line_rib_0_north_3
clk_line_tap_0_north_5
clk_line_tap_2_north_4
