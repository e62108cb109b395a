source flow/setup.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set views $::env(VIEWS)
set check $::env(CHECK)
file mkdir $views $check

# abstract: supply pins and obstructions are rewritten after it
if {$view eq "lef"} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $check/$level.raw.lef
  exit
}

# netlist as the database holds it, to be compared with the routed netlist
if {$view eq "netlist"} {
  read_db $out/final.odb
  write_verilog $check/$level.database.v
  exit
}

# parasitics of one corner, extracted as for the partition's timing views,
# with that corner's libraries and rules loaded
if {$view eq "spef"} {
  set ::clock_tree_built 1
  load_stage final
  extract_parasitics -ext_model_file $rules
  write_spef $views/${level}_$corner.spef
  exit
}

error "VIEW is lef, netlist or spef, not $view"
