# Kit views and settings shared by the stages of both levels

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty file endings by corner; the SRAMs' fast view is characterized at -55 C
set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc sram_lef {macro} {
  return $::sram_dir/lef/$macro.lef
}

proc sram_lib {macro corner} {
  return $::sram_dir/lib/${macro}_[dict get $::sram_corner $corner].lib
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc read_kit_lefs {macros} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef [sram_lef $macro]
  }
}

# Liberty for each corner, the standard cells and the named kit SRAMs
proc read_kit_libs {corners macros} {
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [dict get $::stdcell_corner $corner]
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach macro $macros {
      read_liberty -corner $corner [sram_lib $macro $corner]
    }
  }
}

# Cells that the resizer and the placer leave alone
proc set_kit_dont_use {} {
  # The clock gates are instantiated through their wrapper only, and the
  # probe and hold cells serve no logic.
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Wire parasitics of the platform, for placement-based estimates
# The platform's script gives each via a tenth of the technology LEF's
# resistance per cut (2 ohms on Via1 to Via4, against 20), and the database
# keeps it, so every estimate and extraction after it read 0.38 ns more
# setup slack on the chip than sign-off's extraction did. The cuts get the
# technology LEF's values back.
proc set_kit_wire_rc {} {
  source $::platform_dir/setRC.tcl
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# Extracted parasitics by corner
# The kit's extraction rules hold one nominal set. Sign-off times the slow
# corner with 12% more capacitance and the fast one with 12% less, which a
# copy of the SPEF with its capacitance unit scaled gives here too, so that
# the views and repairs after extraction see sign-off's corners.
set spef_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_spef {path corners} {
  if {[catch {exec grep -c {^\*C_UNIT 1 PF$} $path}]} {
    error "read_corner_spef: $path has no capacitance unit of 1 PF"
  }
  foreach corner $corners {
    set scaled [file rootname $path]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $::spef_scale $corner] PF/" $path > $scaled
    read_spef -corner $corner $scaled
  }
}

# Routing tracks on the cells' grid: 0.48 um across and 0.42 um along the
# rows on Metal1 to Metal5. The platform's tracks miss that grid, which
# slows the router by a factor of three on this kit.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Signal layers and global-route capacity
proc set_kit_routing {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
