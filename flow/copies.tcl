# Copies of each triplicated bit apart
# The placer pulls the three copies of a voted bit together, since they
# share their fan-in and fan-out, and one particle could then upset two of
# them. After global placement the copies of each bit go to the corners of a
# triangle round their middle, copy_radius out, which leaves them about 35 um
# apart centre to centre; legalization then moves them a few microns at most.
# The copy check on the placed and the final layout holds them to 20 um,
# outline to outline.
set copy_radius 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set radius [expr {$copy_radius * $dbu}]

# Flip-flops by register name
set flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0 && [regexp {__s?e?df} [[$inst getMaster] getName]]} {
    dict set flops [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

set copies_file [open $::env(COPIES_FILE)]
set groups [read $copies_file]
close $copies_file
set spread 0
foreach {all name copies bits} [regexp -all -inline {"name": "([^"]+)", "copies": \[([^\]]+)\], "bits": (\d+)} $groups] {
  set copies [regexp -all -inline {[a-z_0-9]+} $copies]
  for {set bit 0} {$bit < max(1, $bits)} {incr bit} {
    set members {}
    foreach copy $copies {
      set register "$name.$copy[expr {$bits ? "\[$bit\]" : ""}]"
      if {![dict exists $flops $register]} {
        utl::error FLW 950 "no flip-flop $register for its copy set"
      }
      lappend members [dict get $flops $register]
    }
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set middle_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set middle_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set middle_x [expr {min(max($middle_x, [$core xMin] + 2 * $radius), [$core xMax] - 2 * $radius)}]
    set middle_y [expr {min(max($middle_y, [$core yMin] + 2 * $radius), [$core yMax] - 2 * $radius)}]
    set index 0
    foreach inst $members {
      set angle [expr {2.0 * 3.14159265 * $index / [llength $members] + 0.5}]
      $inst setLocation [expr {round($middle_x + $radius * cos($angle))}] [expr {round($middle_y + $radius * sin($angle))}]
      incr index
    }
    incr spread
  }
}
puts "copies: $spread copy sets spread to [format %.0f $copy_radius] um round their middle"
