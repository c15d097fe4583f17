# Spare flip-flops into the scan chains, after the last global placement
# The spares stand at fixed sites. Stitched with the registers before global
# placement, their chain links pulled whole units towards them (the register
# blocks left their channel for the south margin), so they join the chains
# only now: each cluster's flip-flops as one run, after the register of their
# clock nearest the cluster, where the chain's wires are short and the placer
# no longer moves anything.
set block [ord::get_db_block]

proc clock_of {inst} {
  set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
  return [join [lsort [lmap clock $clocks {get_name $clock}]] +]
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers inside a chain, by clock: their scan output feeds exactly one
# scan input.
set links {}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(spare_.+_\d+)_sdf[a-z]+_\d+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [scan_loads $net]] == 1} {
    dict lappend links [clock_of $inst] [list $inst {*}[centre $inst]]
  }
}

set inserted 0
dict for {cluster spares} $clusters {
  set clock [clock_of [lindex $spares 0]]
  if {![dict exists $links $clock]} {
    utl::error FLW 945 "no chain of $clock for the spares of $cluster"
  }
  lassign [centre [lindex $spares 0]] x y
  set best ""
  foreach link [dict get $links $clock] {
    lassign $link register rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }

  # register -> spares in turn -> the register's old successor
  set net [[$best findITerm Q] getNet]
  set successor [lindex [scan_loads $net] 0]
  $successor disconnect
  foreach spare $spares {
    [$spare findITerm SCD] connect $net
    set net [odb::dbNet_create $block [$spare getName]_scan_q]
    [$spare findITerm Q] connect $net
    incr inserted
  }
  $successor connect $net
}
puts "spare_chains: $inserted spare flip-flops in the chains of their clocks"
