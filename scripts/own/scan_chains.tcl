# Scan chains of the chip traced through its lanes, held to the chain rules

set chip_path [expr {[info exists ::env(OWN_CHIP_DB)] ? $::env(OWN_CHIP_DB) : "build/chip/placed.odb"}]
set lane_path [expr {[info exists ::env(OWN_LANE_DB)] ? $::env(OWN_LANE_DB) : "build/lane/final.odb"}]
set out [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build/own/scan"}]
set lane_name [expr {[info exists ::env(OWN_LANE_NAME)] ? $::env(OWN_LANE_NAME) : "uruk_lane"}]
file mkdir $out

foreach path [list $chip_path $lane_path] {
  if {![file exists $path]} {
    error "scan chains: $path does not exist"
  }
}
read_db $chip_path
set chip [ord::get_db_block]
set lane_database [odb::dbDatabase_create]
odb::read_db $lane_database $lane_path
set lane_block [[$lane_database getChip] getBlock]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_out_pad {pad} {
  foreach bterm [[[$pad findITerm pad] getNet] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Scan loads of a net, seen through buffers, delay cells and inverters: the
# next flop's SCD, a lane's scan_in, a scan_out pad or the lane's scan_out
# port. Each comes with the number of inverters passed, modulo 2.
proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {$master eq $::lane_name && $pin eq "scan_in"} {
      lappend found [list lane $inst $inverted]
    } elseif {[string match sg13g2_IOPadOut* $master] && [scan_out_pad $inst]} {
      lappend found [list pad $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d|inv)_\d+$} $master -> kind]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out"} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

proc next_load {net where} {
  set loads [scan_loads $net 0]
  if {[llength $loads] != 1} {
    set names [lmap load $loads { [lindex $load 1] getName }]
    error "scan chains: [llength $loads] scan loads after $where ($names)"
  }
  return [lindex $loads 0]
}

# Lane segment, from its scan_in port to its scan_out port
proc lane_segment {block} {
  set net [[$block findBTerm scan_in] getNet]
  set flops {}
  set inverted 0
  set where "lane scan_in"
  while 1 {
    lassign [next_load $net $where] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out"} {
        error "scan chains: lane segment ends on port [$object getName]"
      }
      return [list $flops $inverted]
    }
    if {$kind ne "flop"} {
      error "scan chains: lane segment reaches a $kind after $where"
    }
    if {[$object getName] in $flops} {
      error "scan chains: lane segment returns to [$object getName]"
    }
    lappend flops [$object getName]
    set where [$object getName]
    set net [[$object findITerm Q] getNet]
  }
}

lassign [lane_segment $lane_block] lane_flops lane_inverted
set lane_scan_flops 0
foreach inst [$lane_block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr lane_scan_flops
  }
}

# Chip chains, from the scan_in pads through the chip flops and the lanes
proc pad_core_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPadIn [[$pad getMaster] getName]]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  error "scan chains: no input pad on $port"
}

set faults {}
set chained {}
set summary [open $out/chains.tsv w]
puts $summary "chain\tlength\tchip_flops\tlanes\tinverted\tlast"
set arguments {}
set lanes_seen {}
foreach chain {0 1} {
  set net [pad_core_net scan_in\[$chain\]]
  set order {}
  set lanes {}
  set chip_flops 0
  set inverted 0
  set where "scan_in\[$chain\]"
  set first_stage NULL
  while 1 {
    lassign [next_load $net $where] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "pad"} {
      if {$first_stage ne "NULL"} {
        lappend faults "chain $chain ends on the synchronizer first stage [$first_stage getName]"
      }
      set pad_net [[$object findITerm pad] getNet]
      set ports [lmap bterm [$pad_net getBTerms] { $bterm getName }]
      if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on the pad of $ports"
      }
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $chained $name]} {
        error "scan chains: chain $chain returns to $name, which chain [dict get $chained $name] holds already"
      }
      if {$first_stage ne "NULL" && [[$object findITerm D] getNet] ne [[$first_stage findITerm Q] getNet]} {
        lappend faults "chain $chain shifts the synchronizer first stage [$first_stage getName] into $name"
      }
      set first_stage [expr {[regexp {\.stage1\$} $name] ? $object : "NULL"}]
      lappend order $name
      incr chip_flops
      dict set chained $name $chain
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "lane"} {
      if {$first_stage ne "NULL"} {
        lappend faults "chain $chain shifts the synchronizer first stage [$first_stage getName] into [$object getName]"
      }
      set first_stage NULL
      set lane [$object getName]
      if {$lane in $lanes_seen} {
        error "scan chains: chain $chain returns to $lane"
      }
      lappend lanes_seen $lane
      lappend lanes $lane
      foreach flop $lane_flops {
        lappend order $lane/$flop
      }
      set inverted [expr {$inverted ^ $lane_inverted}]
      set net [[$object findITerm scan_out] getNet]
      if {$net eq "NULL"} {
        error "scan chains: $lane/scan_out is open"
      }
    } else {
      error "scan chains: chain $chain reaches a $kind after $where"
    }
    set where [lindex $order end]
  }

  set order [lmap name $order { string map {\\ {}} $name }]
  set lanes [lmap name $lanes { string map {\\ {}} $name }]
  set stream [open $out/chain_$chain.txt w]
  puts $stream [join $order "\n"]
  close $stream
  set length [llength $order]
  puts $summary "$chain\t$length\t$chip_flops\t[join $lanes ,]\t$inverted\t[lindex $order end]"
  puts "Scan chain $chain: $length flops ($chip_flops in the chip, lanes $lanes), inverted $inverted, last [lindex $order end]"
  lappend arguments +chain${chain}_length=$length +chain${chain}_inverted=$inverted
  set lengths($chain) $length
  set lanes_on($chain) $lanes
}
close $summary

# Every flop on a chain, and every lane on the chain of its number modulo 2
set unchained {}
set lane_instances {}
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] eq $lane_name} {
    lappend lane_instances [string map {\\ {}} [$inst getName]]
  } elseif {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend faults "[llength $unchained] chip flops on no chain, first [lindex $unchained 0]"
}
if {[info exists ::env(OWN_LANE_COUNT)] && [llength $lane_instances] != $::env(OWN_LANE_COUNT)} {
  lappend faults "[llength $lane_instances] $lane_name instances, not $::env(OWN_LANE_COUNT)"
}
if {[llength $lane_flops] != $lane_scan_flops} {
  lappend faults "lane segment holds [llength $lane_flops] of the lane's $lane_scan_flops scan flops"
}
foreach lane $lane_instances {
  regexp {\[(\d+)\]} $lane -> index
  set chains [lmap chain {0 1} {
    if {$lane ni $lanes_on($chain)} continue
    set chain
  }]
  if {$chains ne [expr {$index % 2}]} {
    lappend faults "$lane is on chains {$chains}, not on chain [expr {$index % 2}] alone"
  }
}

set stream [open $out/chains.args w]
puts $stream [join $arguments " "]
close $stream

foreach fault $faults {
  puts "scan chains: $fault"
}
if {[llength $faults]} {
  error "scan chains: [llength $faults] faults"
}
puts "Scan chains: every flop on a chain, lengths $lengths(0) and $lengths(1), no chain ends on a synchronizer's first stage"
