# Metal-only ECO, last session: the new wiring into the edited database
# The result is the fill stage's database of a flow variant of its own, from
# which the flow's final stage writes the DEF, netlist and parasitics.

set out $::env(METAL_ECO_WORK)
source $::env(FLOW_DIR)/wire_record.tcl

read_db $out/edit.odb
set block [ord::get_db_block]

set stream [open $out/route.txt]
set records {}
foreach line [split [string trim [read $stream]] \n] {
  if {[lindex $line 0] eq "net"} {
    lappend records [list $line]
  } else {
    lset records end [concat [lindex $records end] [list $line]]
  }
}
close $stream

# Each replayed wire must decode to its record again
foreach record $records {
  set net [replay_wire $block $record]
  if {[wire_lines $net] ne $record} {
    utl::error FLW 993 "net [$net getName]: the replayed wire differs from the routed one"
  }
}
puts "metal_eco: [llength $records] nets wired"

write_db $::env(METAL_ECO_DB_OUT)
