# Load-store tile in scan shift with core_clk at 5 ns instead of 10 ns, for the scan enable timing fault case
set shift_sdc [file join [file dirname [info script]] .. .. constraints lsu_tile_shift.sdc]
set channel [open $shift_sdc]
set shift [read $channel]
close $channel
if {![regsub -line {^create_clock -name core_clk -period 10000 } $shift {create_clock -name core_clk -period 5000 } shift]} {
  error "$shift_sdc: no 10 ns core_clk to shorten"
}
eval $shift
