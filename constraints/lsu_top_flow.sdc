# lsu_top constraints for timing repair in the flow (ps, fF)

# The functional constraints with scan_en left free, so that repair times the
# D and SI inputs of every scan flop at once and the shift paths get their
# hold buffers. Sign-off holds scan_en by case analysis in each mode.
set functional_sdc [file join [file dirname [info script]] lsu_top_func.sdc]
set channel [open $functional_sdc]
set functional [read $channel]
close $channel
if {![regsub -line {^set_case_analysis 0 \[get_ports scan_en\]$} $functional {} functional]} {
  error "$functional_sdc: no case analysis on scan_en to leave out"
}
eval $functional

# scan enable
# Sign-off never times scan_en itself, so it gets a setup budget like the
# other inputs and no hold check, to keep hold buffers off its tree. The
# budget counts from the clock's edge, not from the mean arrival, because the
# same input also reaches the ring_clk registers, where the bound between the
# clocks ignores latency.
set_input_delay -clock core_clk -max 600 [get_ports scan_en]
set_input_delay -clock core_clk -min 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
