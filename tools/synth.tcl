# gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# libraries
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# the platform's list; llr_clock_gate places sg13g2_slgcp_1 itself, which stays
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# registers keep their names and values for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
if {$level eq "marinduque_llr"} {
    read_rtl -top $level -blackbox llr_port {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
link_design

# instantiated clock gates stay even where their enable is constant
set gates [get_cells -quiet {u_gate *.u_gate}]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
