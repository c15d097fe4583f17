# A net's wiring as lines of plain data, written from one database and
# replayed into another. The lines follow the wire's own encoding, junctions
# included, so that a replayed wire decodes to the same lines. A path that
# carries a non-default rule names the rule as its last word.

proc wire_lines {net} {
  set lines [list [list net [$net getName]]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lines
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend lines [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend lines [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend lines [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        lappend lines [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend lines [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend lines [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        # The router starts a new path for each piece of trunk wire, so a
        # rule on a junction or short is refused rather than copied wrongly.
        set last [lindex $lines end]
        if {[lindex $last 0] ne "path" || [llength $last] != 3} {
          utl::error FLW 974 "net [$net getName]: a rule follows '$last'"
        }
        lset lines end [concat $last [list [[[$decoder getRule] getNonDefaultRule] getName]]]
      } default {
        # Virtual wires never come from the rewire of a tie or spare or from
        # the trunk; refuse them rather than copy them wrongly.
        utl::error FLW 970 "net [$net getName]: wire opcode $op is not supported"
      }
  }
  return $lines
}

proc layer_rule {block name layer} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    utl::error FLW 975 "no non-default rule $name in the design"
  }
  set found [$rule getLayerRule [[[$block getDataBase] getTech] findLayer $layer]]
  if {$found eq "NULL"} {
    utl::error FLW 976 "non-default rule $name has no width on $layer"
  }
  return $found
}

# Replays the lines of one net into its (empty) wire; junction numbers of the
# record map onto those that the encoder gives.
proc replay_wire {block lines} {
  set tech [[$block getDataBase] getTech]
  set net [$block findNet [lindex $lines 0 1]]
  if {$net eq "NULL"} {
    utl::error FLW 971 "no net [lindex $lines 0 1] in the database"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 972 "net [$net getName] is already wired"
  }
  if {[llength $lines] == 1} {
    return $net
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach line [lrange $lines 1 end] {
    set rest [lrange $line 1 end]
    switch -- [lindex $line 0] {
      path {
        lassign $rest layer type rule
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] $type
        } else {
          $encoder newPath [$tech findLayer $layer] $type [layer_rule $block $rule $layer]
        }
      }
      junction {
        lassign $rest id type
        $encoder newPath [dict get $ids $id] $type
      }
      short {
        lassign $rest id layer type
        $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
      }
      point {
        dict set ids [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 end]]
      }
      techvia {
        dict set ids [lindex $rest 0] [$encoder addTechVia [$tech findVia [lindex $rest 1]]]
      }
      via {
        dict set ids [lindex $rest 0] [$encoder addVia [$block findVia [lindex $rest 1]]]
      }
      rect {
        $encoder addRect {*}$rest
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $rest 0]] findITerm [lindex $rest 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $rest 0]]
      }
      default {
        utl::error FLW 973 "unknown wire record line: $line"
      }
    }
  }
  $encoder end
  return $net
}
