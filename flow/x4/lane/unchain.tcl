# Serial rebuffer chains left by repair_timing

# repair_timing can string dozens of rebuffer cells in series on one net,
# each with one load, and leave a path through them failing (37 buf_1 and
# 4 ns on the x4 lane's first routed run). Runs of three or more such cells
# keep their first cell and lose the rest, whose loads move onto the first
# cell's output. remove_buffers strips every buffer of the design when its
# list is empty, so it is called only with names.
proc rebuffer_cell {inst} {
  expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc chain_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return NULL
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [rebuffer_cell [$term getInst]]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc remove_rebuffer_chains {} {
  set previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![rebuffer_cell $inst]} {
      continue
    }
    set driver [chain_driver $inst]
    if {$driver ne "NULL"} {
      dict set previous [$inst getName] [$driver getName]
    }
  }

  # Members of each chain, by its first cell
  set chains [dict create]
  foreach name [dict keys $previous] {
    set head $name
    while {[dict exists $previous $head]} {
      set head [dict get $previous $head]
    }
    dict lappend chains $head $name
  }

  set removed {}
  set count 0
  dict for {head members} $chains {
    if {[llength $members] >= 2} {
      incr count
      lappend removed {*}$members
    }
  }
  puts [format "Rebuffer chains of three or more cells: %d, %d cells removed" $count [llength $removed]]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  return [llength $removed]
}
