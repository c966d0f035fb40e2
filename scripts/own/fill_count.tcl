# Fill squares of the net FILL by layer

proc fill_count {block} {
  set counted {}
  set net [$block findNet FILL]
  if {$net eq "NULL"} {
    return $counted
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      dict incr counted [[$box getTechLayer] getName]
    }
  }
  return $counted
}
