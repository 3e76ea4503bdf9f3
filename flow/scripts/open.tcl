# KIT
proc read_kit {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# DESIGN
proc open_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
  read_constraints
}

proc open_stage {stage} {
  read_kit
  read_db $::env(RUN_DIR)/$stage.odb
  read_constraints
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The level's own layer RC, fitted to its routed extraction, replaces the
  # platform's where the level has one.
  if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    source $::env(LAYER_RC)
  }
}

proc save_stage {stage} {
  write_db $::env(RUN_DIR)/$stage.odb
}

# UNITS
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# QUERIES
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# EXTRACTION
# The kit's rules give nominal RC. The slow corner takes 12% more
# capacitance and the fast corner 12% less, each written to its own SPEF and
# read for its own corner. The technology LEF gives the cuts no resistance,
# so the kit's via resistances are set first.
proc extract_routed {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set base $::env(RUN_DIR)/parasitics
  file mkdir $base
  write_spef $base/typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $base/slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $base/fast.spef
  read_parasitics
}

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RUN_DIR)/parasitics/$corner.spef
  }
}
