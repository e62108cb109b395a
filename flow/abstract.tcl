source flow/setup.tcl
set view $::env(VIEW)

# views are written from the routed partition, so that the top's tree allows
# for the partition's own insertion
if {$view eq "lef"} {
  load_stage final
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

set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules
write_spef $out/final_$corner.spef
read_spef $out/final_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $out/abstract_$corner.lib
