source flow/setup.tcl
source flow/port_slacks.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set views $::env(VIEWS)
set check $::env(CHECK)
file mkdir $views $check

# a mode's own views of the partitions, where given, in place of those that
# the top was built with
if {[info exists ::env(BLOCK_LIBS)] && $::env(BLOCK_LIBS) ne ""} {
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
  foreach library $::env(BLOCK_LIBS) {
    read_liberty $library
  }
} else {
  read_timing
}
read_db $out/final.odb
set spef $views/${level}_$corner.spef

# timing model of one corner, from the stand-alone constraints with no port
# driving cell, which would otherwise enter every arc
if {$view eq "model"} {
  set mode $::env(MODE)
  set source [open $views/$level.$mode.$corner.sdc]
  set filtered [open $check/$level.$mode.$corner.model.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $filtered $line
    }
  }
  close $source
  close $filtered
  read_sdc $check/$level.$mode.$corner.model.sdc
  read_spef $spef
  set library [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
  write_timing_model -library_name $library -cell_name $level $views/$library.lib
  exit
}

# worst slack at each port under given constraints
if {$view eq "ports"} {
  # the project's constraints choose their reference registers on the
  # extracted wires, and the port loads that they set count only once the
  # parasitics are read again
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $::env(CONSTRAINTS)
  read_spef $spef

  # a timing model keeps no clock path common to two of its arcs, so it is
  # compared with timing that gives no credit for such paths either
  if {[info exists ::env(COMMON_PATH_CREDIT)] && !$::env(COMMON_PATH_CREDIT)} {
    set ::sta_crpr_enabled 0
  }
  write_port_slacks $::env(SLACKS)
  exit
}

error "VIEW is model or ports, not $view"
