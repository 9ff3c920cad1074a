# Deliberate test fault: swaps tile cells to their SLVT twins until 30% of the
# cells are SLVT, so that the target check must fail on the SLVT share.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "$slvt of [llength $cells] cells are SLVT"
if {$slvt < $wanted} {
  puts "could not reach $wanted SLVT cells"
  exit 1
}

write_db $::env(OUTPUT_DB)
