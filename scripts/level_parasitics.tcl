# parasitics and netlist of one level's database, for the flat checks

foreach name {DATABASE SPEF NETLIST PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  error "cannot read $::env(DATABASE)"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# cells for the estimate's pin loads
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(DATABASE)

# the netlist is written from the same database, so its names match the SPEF
write_verilog $::env(NETLIST)

switch $::env(PARASITICS) {
  extract {
    # the rules file holds one model, the nominal one; it serves both corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
  }
  estimate {
    # placement only: wires estimated from the platform's layer values
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
  }
  global {
    # global routes: wires estimated along them
    source $platform/setRC.tcl
    estimate_parasitics -global_routing -spef_file $::env(SPEF)
  }
  default {
    error "PARASITICS is extract, estimate or global, not $::env(PARASITICS)"
  }
}
