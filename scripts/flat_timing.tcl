source scripts/flat_design.tcl

set out [need OUT]
file mkdir $out
set stem $out/flat_timing.$mode.$corner
set rows [open $stem.tsv w]
puts $rows "# clocks $clocks, top parasitics $top_spef, partition parasitics $port_spef"

proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "cannot read '$command': $text"
  }
  return $value
}

# whole block
foreach {check side} {setup max hold min} {
  set worst [figure "report_worst_slack -$side -digits 4" {worst slack \S+ (-?[\d.]+)}]
  set total [figure "report_tns -$side -digits 4" {tns \S+ (-?[\d.]+)}]
  set failing [sta::endpoint_violation_count $side]
  puts $rows [join [list block $mode $corner $check $worst $total $failing] \t]
}
report_checks -path_delay max -group_path_count 5 -format end > $stem.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $stem.rpt
report_checks -path_delay min_max -group_path_count 1 -fields {slew capacitance} >> $stem.rpt

# paths between the two synchronous clocks, each endpoint's worst
if {$mode eq "func"} {
  foreach {from to} {axil_clk core_clk core_clk axil_clk} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      puts $rows [join [list paths $mode $corner $check $from $to [llength $ends]] \t]
      foreach end $ends {
        set start [get_full_name [$end startpoint]]
        set slack [format %.4f [sta::time_sta_ui [$end slack]]]
        puts $rows [join [list path $mode $corner $check $from $to $start [get_full_name [$end pin]] $slack] \t]
      }
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 3 >> $stem.rpt
    }
  }
}
close $rows
