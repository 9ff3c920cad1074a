# lsu_top functional mode with core_clk at 1.0 ns, 20% faster than the specification, for the flat timing fault case
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. .. constraints lsu_top_common.sdc]
