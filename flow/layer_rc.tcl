# Wire and via RC at ss, correlated with sign-off's extraction (runs/correlation.rst)

# Routing layers, in kohm/um and pF/um of global route
# Resistance is the kit's max RC rules at each layer's minimum width, as
# sign-off reads it. Capacitance comes from sign-off's SPEF of the 1.1
# layout: fitted to the routed length of each layer, then scaled by routed
# over globally routed length (the global route runs 5% longer on met1, 17%
# on met2, 33% on met3 and 19% on met4) and raised 6%, since the global route
# reads short nets high and long ones about 8% low, and the long ones carry
# the paths' wire delay. met4 is priced for the signal nets, which hold most
# of it, and met5 for the clock trunk, which holds nearly all of it. li1
# carries too little wire for a fit and keeps the platform's capacitance.
set_layer_rc -layer li1 -resistance 9.098e-02 -capacitance 1.499e-04
set_layer_rc -layer met1 -resistance 1.665e-03 -capacitance 2.00e-04
set_layer_rc -layer met2 -resistance 1.665e-03 -capacitance 1.47e-04
set_layer_rc -layer met3 -resistance 2.322e-04 -capacitance 1.56e-04
set_layer_rc -layer met4 -resistance 2.322e-04 -capacitance 1.54e-04
set_layer_rc -layer met5 -resistance 2.416e-05 -capacitance 2.40e-04

# Vias, in kohm a cut, from the kit's Magic technology file
set_layer_rc -via mcon -resistance 9.30e-03
set_layer_rc -via via -resistance 4.50e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

# Wires before global routing, in kohm/um and pF/um
# Averages of sign-off's SPEF over routed length, vias included: the signal
# nets, and for the clock the trunk nets, whose long met4 and met5 wires
# set its slew (the leaf nets' own average, 2.72e-03 and 1.67e-04, made the
# trunk's slews twice sign-off's).
set_wire_rc -signal -resistance 2.28e-03 -capacitance 1.85e-04
set_wire_rc -clock -resistance 0.76e-03 -capacitance 2.04e-04

# Extraction
# The rules are the kit's max rules with the capacitance of met1, met2 and
# met4 scaled (make rc-rules). The technology LEF gives no cut resistance,
# and the extraction would guess it from the cut's size, so the values above
# go on the via layers, in ohms.
set tech [ord::get_db_tech]
if {$tech ne "NULL"} {
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Trunk wires on met5 at the layer's minimum width
# Sign-off's extraction reads the trunk rule's wide met5 wires at the
# layer's minimum width, which gives them twice the resistance and about a
# quarter less capacitance than their drawn width. The flow's extraction and
# estimates would price the drawn width, so once this file is sourced both
# commands run with the rule's met5 width set to the minimum, and put it
# back after. met4 keeps its drawn width: its short jogs connect only at that
# width, and the extraction refuses a net whose metal then reaches no pin
# (clk_line_rib_2_north_3 of 1.0).
proc with_minimum_met5_width {command arguments} {
  set widths {}
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
      if {[[$layer_rule getLayer] getName] eq "met5"} {
        lappend widths $layer_rule [$layer_rule getWidth]
        $layer_rule setWidth [[$layer_rule getLayer] getWidth]
      }
    }
  }
  try {
    uplevel 2 [list $command {*}$arguments]
  } finally {
    foreach {layer_rule width} $widths {
      $layer_rule setWidth $width
    }
  }
}

foreach command {extract_parasitics estimate_parasitics} {
  if {[info commands ::${command}_drawn] eq ""} {
    rename ::$command ::${command}_drawn
    proc ::$command {args} "with_minimum_met5_width ::${command}_drawn \$args"
  }
}
