# Scan-enable distribution: sourced by lsu_top_place.tcl after the clamp-enable
# trees, whose grouping procedures (iso_groups, iso_centre, iso_microns,
# iso_buffers) it uses.
# scan_en reaches every scan register's SE pin, the clock gates' test enable
# and the tiles' scan_en pins. Left to repair_design, it became nets of up to
# 79 loads along the north rows of the configuration region, 210 ps at SS on
# placement's estimate, 389 to 416 ps after the detailed route (run
# lsu_top_closure_a: 50 SE pins of cfg_region[252..287] and station 7 over
# the 320 ps limit); each ECO round then put one more buffer beside the
# driver, whose new net has no parasitics until the next extraction, and the
# pins stayed over. The loads are cut here into groups of at most
# se_leaf_size by halving the longer side of their box, each group gets a
# leaf buffer at its centre, and the leaves are grouped again, at most
# se_branch_size to a branch buffer, until the port buffer drives no more
# than se_branch_size of them. The wire from the port buffer, at the north
# edge, to the top branches is left to repair_design, whose estimate holds
# for a long wire with few loads.

set se_leaf_size 16
set se_branch_size 12
set se_leaf_cell BUFx4f_ASAP7_75t_L
set se_branch_cell BUFx12f_ASAP7_75t_L

# {iterm x y} at the centre of the pin's shapes, or of its cell
proc se_load {iterm} {
  set box [$iterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    set box [[$iterm getInst] getBBox]
  }
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc se_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc build_scan_enable_tree {report_file} {
  global se_leaf_size se_branch_size se_leaf_cell se_branch_cell
  set block [ord::get_db_block]
  set report [open $report_file w]
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no scan_en port or net"
  }
  set port_loads [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    fail "scan_en drives [llength $port_loads] loads, not its one port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set net [[$port_buffer findITerm Y] getNet]

  # Global placement's repair has buffered the net already: its buffers go.
  set buffers [iso_buffers $net]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set net [[$port_buffer findITerm Y] getNet]
  puts $report "port buffer [$port_buffer getName], [llength $buffers] buffers of global placement removed"

  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    se_load $iterm
  }]
  puts $report "[llength $loads] loads"
  if {[llength $loads] <= $se_leaf_size} {
    fail "scan_en has [llength $loads] loads, too few for its tree"
  }

  # Leaves, then branches until the port buffer drives few enough
  set level 0
  set size $se_leaf_size
  set cell $se_leaf_cell
  while {[llength $loads] > $se_branch_size} {
    set nodes {}
    set index 0
    foreach group [iso_groups $loads $size] {
      set pins [lmap member $group {se_pin [lindex $member 0]}]
      set centre [iso_centre $group]
      set name scan_enable_${level}_$index
      # insert_buffer appends a number to the name that it is given
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [iso_microns $centre] -buffer_name $name -net_name ${name}_net]]
      puts $report [format "level %d %-22s %2d loads at %.1f %.1f um" $level [$inst getName] [llength $group] {*}[iso_microns $centre]]
      lappend nodes [list [$inst findITerm A] {*}$centre]
      incr index
    }
    puts $report "level $level: $index buffers of $cell"
    set loads $nodes
    incr level
    set size $se_branch_size
    set cell $se_branch_cell
  }
  puts $report "port buffer drives [llength $loads] branches"
  close $report
}
