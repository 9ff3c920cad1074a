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

# Design-wide slew limit
# The kit's cells carry their 320 ps limit on their own pins, but the ports
# have none, so placement and routing repair never saw the slew at a port.
# In run lsu_top_restitch_f the last 210 um of the scan_out[32] net, from a
# long-wire buffer to its port at the north edge, reached 332 ps at SS after
# the detailed route, and no repair round mended it. With the limit set here
# every repair from global placement on sees the ports' slews, and the tile's
# pins, which have no limit in the tile's Liberty, against the same figure.
set_max_transition 320 [current_design]
