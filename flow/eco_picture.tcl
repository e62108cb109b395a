set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level.tcl
if {[info exists ::env(BLOCK_DIR)]} { set block_dir $::env(BLOCK_DIR) }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
foreach block $blocks {
  read_lef $block_dir/$block/abstract.lef
}
read_def $out/final.def

# the cells that the ECO added, highlighted over the placement
set listing [open $out/eco_cells.txt]
set count 0
foreach line [split [read $listing] "\n"] {
  set name [lindex $line 0]
  if {$name ne ""} {
    select -type Inst -name $name -highlight 0
    incr count
  }
}
close $listing
puts "eco picture: $count cells highlighted"

set options {}
foreach {control value} [list \
  Nets/* false Instances/StdCells/* true Instances/Physical/* false Blockages/* true \
  Misc/Instances/Names false Misc/Instances/Pins false \
] {
  lappend options -display_option [list $control $value]
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image {*}$options -area $area -width $::env(WIDTH) $::env(IMAGE)
