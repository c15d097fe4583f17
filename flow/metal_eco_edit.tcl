# Metal-only ECO, second session: the pin edits on the mended database
# The edits file calls the procedures below. Every net whose pins change
# loses its wiring here and is routed again in the scratch session; nothing
# else in the database changes.

set out $::env(METAL_ECO_WORK)
file mkdir $out

read_db $::env(METAL_ECO_DB_IN)
set block [ord::get_db_block]
set ::touched {}
set ::lifted {}

proc eco_pin {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "the database has no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "$instance ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    utl::error FLW 982 "$instance/$pin is a supply pin"
  }
  return $iterm
}

# Revision ties and spares are dont_touch in the database, which refuses any
# change to their connections: the mark is lifted for the edit and set again
# after all edits.
proc lift {object} {
  if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $::lifted} {
    $object setDoNotTouch 0
    lappend ::lifted $object
  }
}

proc touch {net} {
  if {$net ne "NULL" && [$net getName] ni $::touched} {
    lappend ::touched [$net getName]
  }
}

# The net on one pin of a cell moves to another pin of the same cell, which
# must be open: a tie's load from LO to HI, or the reverse.
proc move_pin {instance from to} {
  set old [eco_pin $instance $from]
  set new [eco_pin $instance $to]
  set net [$old getNet]
  if {$net eq "NULL"} {
    utl::error FLW 983 "$instance/$from is open"
  }
  # Synthesis may leave a tie's unused output on a net of its own, which
  # reaches no other pin and has no wire; that counts as open, and the net
  # is left empty.
  set idle [$new getNet]
  if {$idle ne "NULL"} {
    if {[llength [$idle getITerms]] != 1 || [llength [$idle getBTerms]] || [$idle getWire] ne "NULL"} {
      utl::error FLW 984 "$instance/$to is on [$idle getName], not open"
    }
    lift [$new getInst]
    lift $idle
    $new disconnect
    touch $idle
  }
  lift [$old getInst]
  lift $net
  $old disconnect
  $new connect $net
  touch $net
  puts "metal_eco: [$net getName] from $instance/$from to $instance/$to"
}

# A pin joins an existing net, leaving the one it was on (a spare's input
# leaves its tie net, say).
proc connect_pin {instance pin name} {
  set iterm [eco_pin $instance $pin]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 985 "the database has no net $name"
  }
  set old [$iterm getNet]
  lift [$iterm getInst]
  lift $old
  lift $net
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  puts "metal_eco: $instance/$pin to $name"
}

# A new net, for a spare's output say
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 979 "net $name exists already"
  }
  touch [odb::dbNet_create $::block $name]
  puts "metal_eco: new net $name"
}

# A net routed again with its pins as they are: a signal wire that stands too
# near the clock trunk loses its wire and takes the rewired nets' layers.
proc reroute_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 978 "the database has no net $name"
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    utl::error FLW 977 "net $name is special or has no wire"
  }
  lift $net
  touch $net
  puts "metal_eco: $name to be routed again"
}

proc disconnect_pin {instance pin} {
  set iterm [eco_pin $instance $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 986 "$instance/$pin is open already"
  }
  lift [$iterm getInst]
  lift $net
  $iterm disconnect
  touch $net
  puts "metal_eco: $instance/$pin off [$net getName]"
}

# Edits
set cells [llength [$block getInsts]]
source $::env(METAL_ECO_EDITS)
if {[llength $::touched] == 0} {
  utl::error FLW 987 "the edits change no net"
}
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 988 "the edits added or removed cells"
}
foreach object $::lifted {
  $object setDoNotTouch 1
  puts "metal_eco: dont_touch lifted for the edit and set again on [$object getName]"
}

# Each touched net keeps exactly one driver
foreach name $::touched {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 989 "net $name has $drivers drivers after the edits"
  }
}

# Wires of the touched nets go
foreach name $::touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set stream [open $out/touched.txt w]
puts $stream [join $::touched \n]
close $stream
write_db $out/edit.odb
write_def $out/edit.def
puts "metal_eco: [llength $::touched] nets to route again: $::touched"
