# Gate-level netlist of a final database for the hand-off: reads INPUT_DB, writes OUTPUT_NETLIST
read_db $::env(INPUT_DB)

# Fill and taps are left out. They have no signal pin, no Liberty, and no
# simulation model in the kit other than the RVT ones, so a netlist with them
# would not link in sta or compile in Icarus. The GDS and DEF keep them.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr left_out
  }
}
write_verilog -remove_cells $physical_only $::env(OUTPUT_NETLIST)
puts "netlist: $::env(OUTPUT_NETLIST), $left_out fill and tap instances left out"
