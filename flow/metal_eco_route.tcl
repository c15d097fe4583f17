# Metal-only ECO, third session: route the touched nets around all others
# The router would move neighbours and clock trunks to make room, and neither
# a FIXED wire type nor dont_touch stops it. So this scratch session turns
# every other net into a special net whose shapes are special wires, which
# the router never moves, and routes only the touched nets. Their wiring is
# written as data for the last session, and nothing of this session reaches
# the database that is kept. It reads the edited design from its DEF, which
# any OpenROAD build can read, unlike the other sessions' .odb.

set out $::env(METAL_ECO_WORK)
source $::env(FLOW_DIR)/wire_record.tcl

foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $out/edit.def
set block [ord::get_db_block]

set stream [open $out/touched.txt]
set touched [split [string trim [read $stream]] \n]
close $stream

# Every other net held as special wiring
set started [clock milliseconds]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_eco: $held nets held as $boxes special shapes in [expr {[clock milliseconds] - $started}] ms"

# Routing of the touched nets
set layers $::env(METAL_ECO_LAYERS)
set_routing_layers -signal $layers
global_route -verbose
set ::metal_eco_bottom [lindex [split $layers -] 0]
set ::metal_eco_top [lindex [split $layers -] end]
set ::metal_eco_drc $out/route_drc.rpt
file delete $::metal_eco_drc
source $::env(METAL_ECO_ROUTE_HOOK)
if {![file exists $::metal_eco_drc] || [file size $::metal_eco_drc] > 0} {
  utl::error FLW 990 "the router left violations or no report: $::metal_eco_drc"
}

# Antenna violations are cured by no one here, since a diode would be a new
# cell: the route must not make any.
set antennas 0
set faulted {}
foreach name $touched {
  set count [check_antennas -net $name]
  if {$count > 0} {
    incr antennas $count
    lappend faulted $name
  }
}
if {$antennas > 0} {
  utl::error FLW 991 "$antennas antenna violations on the touched nets: $faulted"
}

set stream [open $out/route.txt w]
foreach name $touched {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 992 "net $name was not routed"
  }
  foreach line [wire_lines $net] {
    puts $stream $line
  }
}
close $stream
puts "metal_eco: routed $touched in layers $layers"
