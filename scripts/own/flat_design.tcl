# Flat design of one level in sta, one corner and one mode, from sign-off's netlists and parasitics

proc own_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set lane_name [own_setting OWN_LANE_NAME uruk_lane]
set chip_name [own_setting OWN_CHIP_NAME uruk_chip]
set level [own_setting OWN_LEVEL $chip_name]
set corner [own_setting OWN_CORNER slow]
set mode [own_setting OWN_MODE func]
set lane_signoff [own_setting OWN_LANE_SIGNOFF build/signoff/uruk_lane_full]
set chip_signoff [own_setting OWN_CHIP_SIGNOFF build/signoff/uruk_chip_full]
if {$level ni [list $lane_name $chip_name]} {
  error "flat design: unknown level $level"
}
if {$mode ni {func scan}} {
  error "flat design: unknown mode $mode"
}
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set io_name [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# A sign-off run gives layout/final.v and parasitics/CORNER.spef, and counts
# only if it judged the final database as it is now.
proc signoff_run {directory database} {
  foreach path [list $directory/layout/final.v $directory/layout/final.odb $database] {
    if {![file exists $path]} {
      error "flat design: $path does not exist"
    }
  }
  if {[catch {exec cmp -s $directory/layout/final.odb $database}]} {
    error "flat design: $directory was run on another $database than the present one"
  }
  return $directory
}

# Liberty of the corner. The platform has no view of the 512x16 SRAM, so
# that one comes from the kit, as in sign-off.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform_lib/sg13g2_stdcell_$corner_name.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_name.lib
read_liberty $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_name.lib
read_liberty $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_name.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$sram_name.lib

# Netlists, linked flat
set lane_run [signoff_run $lane_signoff [own_setting OWN_LANE_DB build/lane/final.odb]]
read_verilog $lane_run/layout/final.v
if {$level eq $chip_name} {
  set chip_run [signoff_run $chip_signoff [own_setting OWN_CHIP_DB build/chip/final.odb]]
  read_verilog $chip_run/layout/final.v
}
link_design $level

# Parasitics: the level's own, then each lane's below its instance, from the
# sign-off runs. OWN_PARASITICS may name a folder of other extractions of the
# chip instead, with uruk_chip.spef and uruk_lane_NAME.spef for each lane,
# NAME being the instance name with other characters than letters and
# digits made underscores.
set parasitics [own_setting OWN_PARASITICS ""]
proc lane_parasitics {instance} {
  if {$::parasitics eq ""} {
    return $::lane_run/parasitics/$::corner_name.spef
  }
  return $::parasitics/uruk_lane_[regsub -all {[^A-Za-z0-9]+} $instance _].spef
}
proc read_parasitics {path {instance ""}} {
  if {![file exists $path]} {
    error "flat design: $path does not exist"
  }
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}
set lane_instances {}
if {$level eq $chip_name} {
  read_parasitics [expr {$parasitics eq "" ? "$chip_run/parasitics/$corner_name.spef" : "$parasitics/uruk_chip.spef"}]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] eq $lane_name} {
      lappend lane_instances [get_full_name $inst]
    }
  }
  if {![llength $lane_instances]} {
    error "flat design: no $lane_name instance in the chip netlist"
  }
  set lane_count [own_setting OWN_LANE_COUNT [llength $lane_instances]]
  if {[llength $lane_instances] != $lane_count} {
    error "flat design: [llength $lane_instances] $lane_name instances in the chip netlist, not $lane_count"
  }
  foreach instance $lane_instances {
    read_parasitics [lane_parasitics $instance] $instance
  }
} else {
  read_parasitics $lane_run/parasitics/$corner_name.spef
}

# Constraints of the level in the mode, with the clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner_name
set ::clock_tree_built 1
read_sdc [dict get [list $lane_name [own_setting OWN_LANE_SDC flow/lane/uruk_lane.sdc] \
  $chip_name [own_setting OWN_CHIP_SDC flow/chip/uruk_chip.sdc]] $level]
set_propagated_clock [all_clocks]
puts "flat design: $level, $mode mode, $corner_name, lanes [expr {[llength $lane_instances] ? $lane_instances : {none}}]"
