# Hand-off views of the routed block
# With VIEW_CORNER set, this writes the parasitics and the timing view of one
# corner; without it, the netlist, the abstract and the constraints of each mode. Each
# corner gets a session of its own, since with several corners loaded the
# fast view would take the slow corner's clock-to-output.
set out $::env(VIEW_DIR)
set name fec_decoder
set modes $::env(VIEW_MODES)
file mkdir $out

read_liberty $::env(VIEW_LIBERTY)
read_liberty $::env(VIEW_SRAM_LIBERTY)
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

proc mode_constraints {mode} {
  return [file join $::env(VIEW_CONSTRAINTS) $mode.sdc]
}

if {![info exists ::env(VIEW_CORNER)]} {

  # Constraints of each mode, with the port drivers
  # The grade's derates change with the corner, and a written file would fix
  # those of the slow corner, so they are left out here. The chip takes them
  # from the grade step for each corner.
  foreach mode $modes {
    read_sdc -mode $mode [mode_constraints $mode]
  }
  foreach mode $modes {
    set_mode $mode
    unset_timing_derate
    write_sdc -mode $mode -no_timestamp $out/${name}_$mode.sdc
  }

  # Netlist with the antenna diodes
  # The parasitics name the diodes' pins, so the netlist keeps them and leaves
  # out only fill and tap cells, which connect to no signal.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|tapvpwrvgnd|decap)_\d+$} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$name.v

  # Abstract
  # Every layer in use is blocked over the whole block, pins included. The
  # pins sit on the edge, and OpenROAD's router reaches them from outside
  # through the obstruction. A notch around them would have to be wider than
  # the spacing rule, and it would then uncover the block's own wires beside
  # the pins.
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  exit
}

# Parasitics and timing view of one corner, in the main mode
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_CORNER) $corner

# A timing view would count the clock port's driving cell into every arc, so
# set_driving_cell does nothing while the constraints are read for it.
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_kept
  proc $command {args} {}
}
read_sdc [mode_constraints [lindex $modes 0]]
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ""
  rename ${command}_kept $command
}

# Parasitics from the open extractor that sign-off runs (VIEW_SPEF)
file copy -force $::env(VIEW_SPEF) $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
