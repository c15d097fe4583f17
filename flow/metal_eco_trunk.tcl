# Metal-only ECO, first session: the named trunk nets mended on the base
# The edits file moves trunk vias off the track beside a strap, an SRAM or
# another trunk wire's end, and gives narrowed pieces the trunk rule again. Only the named nets change,
# each keeps its pins and stays connected, and every other wire, cell and
# special net is the base's. The sessions after this one start from its
# database, so the rewired nets route around the mended trunk.

set out $::env(METAL_ECO_WORK)
file mkdir $out
source $::env(FLOW_DIR)/wire_record.tcl

read_db $::env(METAL_ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(METAL_ECO_TRUNK_NETS)]
set named {}
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend named $line
  }
}
close $stream
if {[llength $named] == 0} {
  utl::error FLW 960 "no trunk nets are named in $::env(METAL_ECO_TRUNK_NETS)"
}

# Records of the named nets, as wire_record.tcl writes them
set ::records [dict create]
set ::before [dict create]
foreach name $named {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 961 "named trunk net $name is not in the database or has no wire"
  }
  if {[$net getNonDefaultRule] eq "NULL"} {
    utl::error FLW 962 "named trunk net $name has no non-default rule"
  }
  dict set ::records $name [wire_lines $net]
  dict set ::before $name [dict get $::records $name]
}

proc record_of {name} {
  if {![dict exists $::records $name]} {
    utl::error FLW 963 "the edits name $name, which is not a named trunk net"
  }
  return [dict get $::records $name]
}

proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc to_dbu {values} {
  return [lmap value $values {expr {round($value * $::dbu)}}]
}

# The via at the point moves by dx or dy, off the wire's track. A wire along
# the move that ends on the via follows it; a wire across the move keeps its
# track and gets a stub on its layer, inside the via's pad, to the new place.
proc shift_via {name point dx dy} {
  lassign [to_dbu $point] x y
  lassign [to_dbu [list $dx $dy]] dx dy
  if {($dx == 0) == ($dy == 0)} {
    utl::error FLW 957 "$name: a via moves along one axis"
  }
  set tech [[ord::get_db_block] getTech]
  set lines [record_of $name]
  set vias {}
  set ends {}
  set path -1
  for {set i 1} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[lindex $line 0] eq "path"} {
      set path $i
      continue
    }
    if {[lindex $line 0] ne "point" || [lindex $line 2] != $x || [lindex $line 3] != $y} {
      continue
    }
    if {[lindex $lines [expr {$i + 1}] 0] eq "techvia" && [lindex $lines [expr {$i - 1}] 0] eq "path"} {
      lappend vias $i
    } else {
      lappend ends [list $path $i]
    }
  }
  if {[llength $vias] != 1} {
    utl::error FLW 956 "$name has [llength $vias] vias at $point, not one"
  }
  set via [$tech findVia [lindex $lines [expr {[lindex $vias 0] + 1}] 2]]
  set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  lset lines [lindex $vias 0] 2 [expr {$x + $dx}]
  lset lines [lindex $vias 0] 3 [expr {$y + $dy}]

  set stubs {}
  foreach end $ends {
    lassign $end start i
    set layer [lindex $lines $start 1]
    if {$layer ni $layers} {
      continue
    }
    set other [expr {[lindex $lines [expr {$i - 1}] 0] eq "point" ? $i - 1 : $i + 1}]
    set along [expr {$dx != 0 ? [lindex $lines $other 3] == $y : [lindex $lines $other 2] == $x}]
    if {$along} {
      lset lines $i 2 [expr {$x + $dx}]
      lset lines $i 3 [expr {$y + $dy}]
    } elseif {$layer ni [lmap stub $stubs {lindex $stub 0}]} {
      lappend stubs [lrange [lindex $lines $start] 1 end]
    }
  }
  foreach stub $stubs {
    lappend lines [concat path $stub] [list point stub[incr ::stubs] $x $y] \
      [list point stub[incr ::stubs] [expr {$x + $dx}] [expr {$y + $dy}]]
  }
  dict set ::records $name $lines
  puts "metal_eco: $name, via [lindex $lines [expr {[lindex $vias 0] + 1}] 2] at $point moved by\
    [expr {$dx / double($::dbu)}] [expr {$dy / double($::dbu)}] um, [llength $stubs] stubs"
}

# Every path of the net on the layer that lies inside the box takes the
# net's rule, which the router left off there.
proc widen_trunk {name layer box} {
  set box [to_dbu $box]
  set rule [[[ord::get_db_block] findNet $name] getNonDefaultRule]
  set lines [record_of $name]
  set widened 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[lindex $line 0] ne "path" || [lindex $line 1] ne $layer || [llength $line] != 3} {
      continue
    }
    set inside 1
    set points 0
    for {set j [expr {$i + 1}]} {$j < [llength $lines] && [lindex $lines $j 0] ni {path junction short}} {incr j} {
      set next [lindex $lines $j]
      if {[lindex $next 0] eq "point"} {
        incr points
        set inside [expr {$inside && [in_box [lindex $next 2] [lindex $next 3] $box]}]
      } elseif {[lindex $next 0] in {techvia via rect}} {
        set inside 0
      }
    }
    if {$inside && $points >= 2} {
      lset lines $i [concat $line [list [$rule getName]]]
      incr widened
    }
  }
  if {$widened == 0} {
    utl::error FLW 965 "$name has no narrowed $layer path in the box"
  }
  dict set ::records $name $lines
  puts "metal_eco: $name, $widened paths on $layer take the rule [$rule getName]"
}

proc piece_root {parent i} {
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}

# Pieces of a record that touch on one layer, or through a via, are joined;
# returns the number of separate pieces. A patch counts from the point that
# it hangs on, and pin shapes are not counted, so a net routed to its pins in
# one piece gives 1.
proc pieces {lines} {
  set tech [[ord::get_db_block] getTech]
  set boxes {}
  set links {}
  set layer ""
  set last {}
  foreach line [lrange $lines 1 end] {
    switch -- [lindex $line 0] {
      path {
        set layer [lindex $line 1]
        set last {}
      }
      junction - short {
        utl::error FLW 966 "junctions are not read here: $line"
      }
      point {
        lassign [lrange $line 2 3] x y
        if {[llength $last]} {
          lassign $last px py
          lappend boxes [list $layer [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
        } else {
          lappend boxes [list $layer $x $y $x $y]
        }
        set last [list $x $y]
      }
      techvia - via {
        lassign $last x y
        if {[lindex $line 0] eq "techvia"} {
          set via [$tech findVia [lindex $line 2]]
        } else {
          set via [[ord::get_db_block] findVia [lindex $line 2]]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend links [llength $boxes]
        lappend boxes [list $bottom $x $y $x $y] [list $top $x $y $x $y]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      rect {
        lassign $last x y
        lassign [lrange $line 1 4] x0 y0 x1 y1
        lappend boxes [list $layer [expr {min($x, $x + $x0)}] [expr {min($y, $y + $y0)}] \
          [expr {max($x, $x + $x1)}] [expr {max($y, $y + $y1)}]]
      }
    }
  }
  set count [llength $boxes]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  set pairs {}
  foreach link $links {
    lappend pairs [list $link [expr {$link + 1}]]
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] la ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] lb bx0 by0 bx1 by1
      if {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        lappend pairs [list $i $j]
      }
    }
  }
  foreach pair $pairs {
    lset parent [piece_root $parent [lindex $pair 0]] [piece_root $parent [lindex $pair 1]]
  }
  set roots 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $parent $i] == $i} {
      incr roots
    }
  }
  return $roots
}

# Edits
source $::env(METAL_ECO_TRUNK_EDITS)

# Each named net changed, stays Manhattan and in as many pieces as before
foreach name $named {
  set lines [dict get $::records $name]
  if {$lines eq [dict get $::before $name]} {
    utl::error FLW 968 "named trunk net $name is not changed by the edits"
  }
  set last {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      path - junction - short {
        set last {}
      }
      point {
        set here [lrange $line 2 3]
        if {[llength $last] && [lindex $last 0] != [lindex $here 0] && [lindex $last 1] != [lindex $here 1]} {
          utl::error FLW 969 "$name: the edits leave a diagonal wire from $last to $here"
        }
        set last $here
      }
    }
  }
  set old [pieces [dict get $::before $name]]
  set new [pieces $lines]
  if {$new != $old} {
    utl::error FLW 959 "$name: pieces of wire: $old before the edits, $new after"
  }
  puts "metal_eco: $name, pieces of wire: $new, as before"
}

# Named nets wired again from their edited records
# A rule takes a place in the encoding, so the junction numbers of a widened
# net shift; the replayed wire is compared without them.
proc without_ids {lines} {
  return [lmap line $lines {
    expr {[lindex $line 0] in {point techvia via} ? [lreplace $line 1 1] : $line}
  }]
}

foreach name $named {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  replay_wire $block [dict get $::records $name]
  if {[without_ids [wire_lines $net]] ne [without_ids [dict get $::records $name]]} {
    utl::error FLW 958 "net $name: the replayed wire differs from the edited one"
  }
}

write_db $out/trunk.odb
puts "metal_eco: [llength $named] trunk nets mended: $named"
