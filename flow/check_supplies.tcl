# Copies apart once the design is legal, then the supply check
if {$::env(FLOW_STAGE) eq "3_5_place_dp"} {
  source $::env(FLOW_DIR)/copies.tcl
}

# Stop on a supply pin that no net or no grid reaches
# Cells added since the grid was built take their supplies from the stored
# rules first. Before placement only the macros and taps are judged.
global_connect
set block [ord::get_db_block]
set grid_options {}
if {[string match 2_* $::env(FLOW_STAGE)]} {
  set grid_options -floorplanning
}

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 910 "[llength $open_pins] supply pins on no net, the first: [lindex $open_pins 0]"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    utl::error FLW 911 "$net grid is broken: $message"
  }
}

source $::env(FLOW_DIR)/save_stage.tcl
