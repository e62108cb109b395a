set level $::env(LEVEL)
set out $::env(OUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 4

source flow/$level.tcl
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
if {[info exists ::env(BLOCK_DIR)]} { set block_dir $::env(BLOCK_DIR) }

# extraction rules of the session's corner
# sign-off extracts every corner with the kit's nominal rules and scales the
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one; these
# rules carry the same factor, so that the estimates, the repairs and the
# extractions of each session read wires as sign-off does at its corner
array set capacitance_factor {slow 1.12 typ 1.0 fast 0.88}
file mkdir $out
set rules $out/rcx_$corner.rules
exec python3 flow/corner_rules.py $platform/rcx_patterns.rules $rules $capacitance_factor($corner)

# libraries
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_physical {} {
  global platform sram_dir sram_macros blocks block_dir
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef $block_dir/$block/abstract.lef
  }
}

proc read_timing {} {
  global platform sram_dir sram_macros blocks block_dir corner cell_corner sram_corner
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
  foreach block $blocks {
    read_liberty $block_dir/$block/abstract_$corner.lib
  }
}

# the platform's estimates set every cut to a tenth of the resistance that
# the technology LEF gives, and extraction takes the cut values from the
# database; the routed layouts are extracted with the LEF's values, which put
# three times the resistance on a long band net
proc cut_resistance_from_lef {} {
  global platform
  set lef [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  set type ""
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set cut [[ord::get_db_tech] findLayer $layer]
      if {$cut ne "NULL"} {
        $cut setResistance $ohms
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $lef
}

proc read_constraints {} {
  global sdc platform rules
  read_sdc $sdc
  source $platform/setRC.tcl
  set_extraction_rules_file $rules
  cut_resistance_from_lef
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_*}

  # before the tree a partition's clock pin hangs on the unbuffered clock net,
  # and its timing view turns that net's slew into tens of nanoseconds of
  # clock-to-output; the pins get a leaf's slew until the tree stands
  global blocks
  if {[llength $blocks] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    foreach inst [instances_of $blocks] {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin]} {
          set_assigned_transition 0.2 $pin
        }
      }
    }
  }
}

# resume from a stage
proc load_stage {stage} {
  global out
  read_timing
  read_db $out/$stage.odb
  read_constraints
  if {[info exists ::env(REPAIR_SETTINGS)]} {
    uplevel #0 [list source $::env(REPAIR_SETTINGS)]
  }
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  write_def $out/$stage.def
}

# scan twins of the flops that synthesis may use
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $masters {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
