# lsu_top clock margins, port budgets and crossings, read by every mode after its clocks and case analysis

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4 [get_ports {in_ready* out_valid* out_data* ring_out* scan_out*}]
set_load 8 [get_ports {bank_req_valid* bank_req_addr* bank_req_tag* bank_rsp_ready*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Flat timing reads the tiles' registers as cells of the top, which would move
# the mean by 11.5 ps at SS and shift every port budget with it. A flat
# session names the tile instances in ::budget_excluded_cells, and the
# reference is then the top register nearest the mean of the top's own,
# by the same rule as in the top's sign-off.
proc budget_reference {clock} {
  if {![info exists ::budget_excluded_cells]} {
    return [at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "budget_reference: $clock needs a propagated clock at exactly one corner"
  }
  set own {}
  dict for {pin corners} $pins {
    if {[regexp $::budget_excluded_cells [get_full_name $pin]]} continue
    dict set own $pin [lindex [dict values $corners] 0]
  }
  if {![dict size $own]} {
    error "budget_reference: $clock reaches no register outside $::budget_excluded_cells"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set ranked {}
  dict for {pin time} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set rise_time [lindex [dict values [dict get $rising $name]] 0]
    lappend ranked [list [expr {abs($rise_time - $mean)}] [get_full_name $pin] $pin]
  }
  set ::budget_reference_mean($name) [sta::time_sta_ui $mean]
  return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
set core_side [budget_reference core_clk]
set ring_side [budget_reference ring_clk]

# core_clk: token channels to the adjacent arrays
set token_inputs [get_ports {in_valid* in_data* out_ready*}]
set_input_delay {*}$core_side -max 500 $token_inputs
set_input_delay {*}$core_side -min 0 $token_inputs

set token_outputs [get_ports {in_ready* out_valid* out_data*}]
set_output_delay {*}$core_side -max 560 $token_outputs
set_output_delay {*}$core_side -min 0 $token_outputs

# core_clk: cache bank ports
set bank_inputs [get_ports {bank_req_ready* bank_rsp_valid* bank_rsp_data* bank_rsp_tag*}]
set_input_delay {*}$core_side -max 680 $bank_inputs
set_input_delay {*}$core_side -min 0 $bank_inputs

set bank_outputs [get_ports {bank_req_valid* bank_req_addr* bank_req_tag* bank_rsp_ready*}]
set_output_delay {*}$core_side -max 680 $bank_outputs
set_output_delay {*}$core_side -min 0 $bank_outputs

# core_clk: resets
# Both come from registers of the subsystem's reset logic, so they get the
# token inputs' budget and leave 720 ps for the tree to every core_clk register.
set core_resets [get_ports {core_rst_n tile_rst_n}]
set_input_delay {*}$core_side -max 500 $core_resets
set_input_delay {*}$core_side -min 0 $core_resets

# core_clk: scan chains of the tiles and the top
# The ports carry data only while shifting, yet a tile's chain runs from its
# place in the column to the north edge in every mode. A tenth of the period
# (125 ps at 1.25 ns, 1 ns in shift) leaves the far tiles room to close.
set scan_budget [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set core_scan_inputs [get_ports -filter {name != scan_in[36]} scan_in*]
set core_scan_outputs [get_ports -filter {name != scan_out[36]} scan_out*]
set_input_delay {*}$core_side -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

# ring_clk: register ring, its reset and its scan chain
set ring_inputs [get_ports {ring_in* ring_rst_n scan_in[36]}]
set_input_delay {*}$ring_side -max 4000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out* scan_out[36]}]
set_output_delay {*}$ring_side -max 4000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# tile_iso
# It is asynchronous and enters only the first stages of its two lsu_sync
# copies. One core_clk period bounds the wire to them, which is the margin
# cycle in the four cycles allowed for the clamps to close. Hold has no
# meaning for a signal that can change at any time.
set iso_first_stages [get_cells -hierarchical {u_tile_iso_sync_*stage1_q*}]
# The zero input delay only gives the port an arrival for the bound to count
# from, and no clock's latency is added to it.
set_input_delay 0 -clock core_clk [get_ports tile_iso]
set_max_delay 1250 -ignore_clock_latency -from [get_ports tile_iso] -to $iso_first_stages
set_false_path -hold -from [get_ports tile_iso]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Every crossing is a toggle into an lsu_sync or
# data held until such a toggle has passed both stages, at least two cycles of
# the receiving clock. One core_clk period bounds the data well inside that.
# No clock groups, because they would remove the bound too. Hold across is
# meaningless, since the edges have no fixed phase.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
