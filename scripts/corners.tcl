set hmf_srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set hmf_rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# LIBERTY BY CORNER
proc corner_libraries {corner} {
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch $corner {
    slow {
      set cells sg13g2_stdcell_slow_1p08V_125C
      set macros slow_1p08V_125C
    }
    typ {
      set cells sg13g2_stdcell_typ_1p20V_25C
      set macros typ_1p20V_25C
    }
    fast {
      set cells sg13g2_stdcell_fast_1p32V_m40C
      set macros fast_1p32V_m55C
    }
    default {
      error "unknown corner '$corner', expected slow, typ or fast"
    }
  }
  set files [list $cell_dir/$cells.lib]
  foreach sram $::hmf_srams {
    lappend files $sram_dir/${sram}_$macros.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "Liberty file $file is missing"
    }
  }
  return $files
}

proc read_corner_libraries {corner} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# RC SCALING BY CORNER
# The flow's extraction rules hold one nominal model, so extract_parasitics has no second corner to select
# (-corner and -corner_cnt index models within the rules file). The slow corner is scaled to maximum RC and
# the fast corner to minimum RC with adjust_rc. The factors are the median ratios of the kit's max and min
# OpenRCX sets to its nominal set (libs.tech/librelane/openrcx/ihp-sg13g2.{max,min,nom}.magic.rules),
# for resistance, coupling and ground capacitance.
#
# Sign-off scales its own extraction differently: its SPEF of the slow corner carries *C_UNIT 1.12 PF and of the
# fast corner 0.88 PF, both with *R_UNIT 1 OHM, so every capacitance moves by 12% and no resistance does. The
# ECO rounds time and repair on that scaling (scaling "signoff"), because with the kit's factors their fast
# corner read hold 0.026 ns better than sign-off behind long clock wires. The clock reports, the clock step's
# lift and the hand-off views keep the kit's factors (scaling "kit").
proc corner_rc_factors {corner {scaling kit}} {
  if {$scaling eq "signoff"} {
    switch $corner {
      slow {
        return {1.0 1.12 1.12}
      }
      fast {
        return {1.0 0.88 0.88}
      }
      typ {
        return {1.0 1.0 1.0}
      }
    }
    error "unknown corner '$corner', expected slow, typ or fast"
  }
  if {$scaling ne "kit"} {
    error "unknown RC scaling '$scaling', expected kit or signoff"
  }
  switch $corner {
    slow {
      return {1.17 1.10 1.155}
    }
    fast {
      return {0.83 0.90 0.85}
    }
    typ {
      return {1.0 1.0 1.0}
    }
  }
  error "unknown corner '$corner', expected slow, typ or fast"
}

# ROUTED DATABASE
proc database_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc extract_corner {corner spef {scaling kit}} {
  if {![database_is_routed]} {
    error "the database has no routed signal net, so there is nothing to extract"
  }
  lassign [corner_rc_factors $corner $scaling] resistance coupling ground
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::hmf_rcx_rules
  # A model index missing from the rules only warns and skips the extraction.
  set extracted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getRSegCount] > 0} {
      incr extracted
    }
  }
  if {$extracted == 0} {
    error "extract_parasitics left every net without parasitics"
  }
  adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
  write_spef $spef
}
