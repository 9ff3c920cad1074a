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

# tile views
# On the tile's views, setup into every tile input read 7.8 to 8.6 ps better
# than flat timing at SS (the 60 worst inputs of run lsu_top_restitch_i,
# on the views of commit 32dde17), and hold 6.5 ps worse. Repair therefore
# meets the tiles' input checks with 10 ps more setup uncertainty. An
# uncertainty on a pin replaces the clock's own, so hold is given again.
set_clock_uncertainty -setup 40 [get_pins u_tile_*/core_clk]
set_clock_uncertainty -hold 8 [get_pins u_tile_*/core_clk]
