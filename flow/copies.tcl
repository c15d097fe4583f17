# Copies of each triplicated bit apart
# The placer pulls the three copies of a voted bit together, since they
# share their fan-in and fan-out, and one particle could then upset two of
# them; the detailed placer's own improvement packed them side by side again
# when they were spread after global placement. So after detailed placement
# the copies of each bit go to the corners of a triangle round their middle,
# copy_radius out (about 35 um apart centre to centre), are legalized, and a
# set still under copy_spacing, outline to outline, goes out further in up to
# eight rounds. A set that is far enough apart is FIXED at once, so that no
# later round, legalization or repair moves it. The copy check on the placed and the final layout holds them to
# 20 um.
set copy_radius 20.0
set copy_spacing 22.0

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
set copy_sets {}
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
    lappend copy_sets [list $members $middle_x $middle_y]
  }
}

proc outline_gap {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  set dx [expr {max(0, max([$p xMin], [$q xMin]) - min([$p xMax], [$q xMax]))}]
  set dy [expr {max(0, max([$p yMin], [$q yMin]) - min([$p yMax], [$q yMax]))}]
  return [expr {hypot($dx, $dy)}]
}

proc closest {members} {
  set best ""
  foreach a $members {
    foreach b $members {
      if {$a ne $b && ($best eq "" || [outline_gap $a $b] < $best)} {
        set best [outline_gap $a $b]
      }
    }
  }
  return $best
}

set pending $copy_sets
for {set round 1} {$round <= 8 && [llength $pending]} {incr round} {
  set reach [expr {$radius * (1.0 + 0.5 * ($round - 1))}]
  foreach set $pending {
    lassign $set members middle_x middle_y
    set index 0
    foreach inst $members {
      set angle [expr {2.0 * 3.14159265 * $index / [llength $members] + 0.5 * $round}]
      $inst setLocation [expr {round($middle_x + $reach * cos($angle))}] [expr {round($middle_y + $reach * sin($angle))}]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  detailed_placement
  set short {}
  foreach set $pending {
    if {[closest [lindex $set 0]] < $copy_spacing * $dbu} {
      lappend short $set
    } else {
      foreach inst [lindex $set 0] {
        $inst setPlacementStatus FIRM
      }
    }
  }
  puts "copies: round $round, [llength $pending] sets spread [format %.0f [expr {$reach / $dbu}]] um out, [llength $short] still closer than $copy_spacing um"
  set pending $short
}
if {[llength $pending]} {
  utl::error FLW 951 "[llength $pending] copy sets closer than $copy_spacing um after eight rounds"
}
check_placement
