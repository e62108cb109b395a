source flow/setup.tcl
set view $::env(VIEW)

if {$view eq "lef"} {
  load_stage placed
  write_abstract_lef -bloat_occupied_layers $out/abstract.lef
  exit
}

# timing view of one corner, with no port driving cell: it would enter every arc
set source [open $sdc]
set filtered [open $out/abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set sdc $out/abstract.sdc

load_stage placed
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $out/abstract_$corner.lib
