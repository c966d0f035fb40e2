# Extraction of a routed database with or without fill, as the chip flow extracts

source flow/common/views.tcl
source scripts/own/fill_count.tcl

set database $::env(OWN_EXTRACT_DB)
set spef $::env(OWN_EXTRACT_SPEF)
set expected $::env(OWN_FILL_EXPECTED)
if {![file exists $database]} {
  error "fill extract: $database does not exist"
}
read_db $database

# Fill squares as inserted, layer by layer
set counted [fill_count [ord::get_db_block]]
foreach name [lsort -unique [concat [dict keys $expected] [dict keys $counted]]] {
  set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
  set found [expr {[dict exists $counted $name] ? [dict get $counted $name] : 0}]
  puts "FILL_EXTRACTED $name $found squares, $want expected"
  if {$found != $want} {
    error "fill extract: $database holds $found $name fill squares against $want"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $spef
