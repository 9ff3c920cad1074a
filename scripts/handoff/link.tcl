# Top's hand-off netlist linked against the tile's hand-off LEF and Liberty
source [file dirname [info script]]/kit.tcl
suppress_message STA 1212
suppress_message STA 1111

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
read_kit_liberty ss
read_liberty $::env(BLOCK_LIBERTY)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# every instance with a LEF master and a Liberty cell
set cells [get_cells *]
set instances [[ord::get_db_block] getInsts]
if {[llength $instances] != [llength $cells]} {
  fail "[llength $cells] instances in the netlist, [llength $instances] with a LEF master"
}
set unresolved [lmap cell $cells {
  if {[get_property $cell liberty_cell] ne ""} continue
  get_full_name $cell
}]
if {[llength $unresolved]} {
  fail "[llength $unresolved] instances without a Liberty cell, for example [lrange $unresolved 0 4]"
}

set block_name $::env(BLOCK)
set blocks [lmap instance $instances {
  set master [$instance getMaster]
  if {[$master getName] ne $block_name} continue
  if {![$master isBlock]} {
    fail "$block_name is not a block in $::env(BLOCK_LEF)"
  }
  $instance getName
}]
if {[llength $blocks] != $::env(BLOCK_COUNT)} {
  fail "[llength $blocks] instances of $block_name, not $::env(BLOCK_COUNT)"
}
puts "read-back: $::env(DESIGN) linked, [llength $cells] instances, [llength $blocks] of $block_name"
