set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow}} {
    error "wqs_top.sdc: unknown mode $sdc_mode"
}

# CLOCK
set clock_period [dict get {func 1111 shift 10000 flow 1111} $sdc_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST MODE
# Scan enable is held low in functional mode only. Shift leaves it free, so that it times the chains, the
# functional paths at the shift period and scan_en itself, which switches between shift and capture. The
# layout flow leaves it free too, so that repair sees the chains and the functional paths at once.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The in-flight memories have a typical view only, so their arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Client ports, to the mesh stops just south
set client_budget [dict get {func 500 shift 500 flow 500} $sdc_mode]
set_input_delay {*}$outside -max $client_budget [get_ports {client_req_valid* client_req_data* client_rsp_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {client_req_valid* client_req_data* client_rsp_credit*}]
set_output_delay {*}$outside -max $client_budget [get_ports {client_req_credit* client_rsp_valid* client_rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {client_req_credit* client_rsp_valid* client_rsp_data*}]

# Reset
set reset_budget [dict get {func 500 shift 500 flow 500} $sdc_mode]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Fabric feedthrough, through the slices
set fabric_budget [dict get {func 555 shift 500 flow 555} $sdc_mode]
set_input_delay {*}$outside -max $fabric_budget [get_ports {fabric_n_data* fabric_n_valid* fabric_s_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {fabric_n_data* fabric_n_valid* fabric_s_credit*}]
set_output_delay {*}$outside -max $fabric_budget [get_ports {fabric_s_data* fabric_s_valid* fabric_n_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {fabric_s_data* fabric_s_valid* fabric_n_credit*}]

# Scan chains
set scan_budget [dict get {func 500 shift 500 flow 500} $sdc_mode]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
