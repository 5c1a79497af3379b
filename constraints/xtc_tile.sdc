# xtc_tile constraints

# Sign-off mode, empty in the flow
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
  error "xtc_tile.sdc: unknown SIGNOFF_MODE '$mode'"
}

# core_clk
set period 943
if {$mode eq "shift"} {
  set period 5000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
# Hold scan_en at 0 in func so that only functional paths and capture are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Leave scan_en free in shift, so that its own paths are timed against the 5 ns
# shift period from the port's 40% budget, between the last shift edge and the
# capture edge, together with the shift and capture paths.
# The flow leaves scan_en free too: with the test enable held at 1, OpenSTA passes
# no clock edge through a clock gate, and hold repair would skip the shift paths of
# gated registers.
# Give scan_en five cycles in the flow, within the 5 ns shift period, from the
# shift mode's 40% budget below, because it changes only between shift cycles.
if {$mode eq ""} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set issue_late 300
set control_late 470
set result_late 380
set scan_late [expr {0.4 * $period}]
# Give every port 40% of the shift period, as the top's scan ports have.
if {$mode eq "shift"} {
  set issue_late $scan_late
  set control_late $scan_late
  set result_late $scan_late
}

# Issue bus, west edge
set issue_ports [get_ports {issue_valid issue_record[*] issue_window[*] issue_pulse issue_k[*]}]
set_input_delay {*}$outside -max $issue_late $issue_ports
set_input_delay {*}$outside -min 0 $issue_ports

# Reset, wake and hold, south edge
set control_ports [get_ports {core_rst_n wake hold}]
set_input_delay {*}$outside -max $control_late $control_ports
set_input_delay {*}$outside -min 0 $control_ports

# Results, east edge
set result_ports [get_ports {result_valid result_record[*] result_residual[*]}]
set_output_delay {*}$outside -max $result_late $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# Scan, south edge
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $scan_late $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
# The scan enable takes the shift mode's 40% budget in every mode.
set scan_enable_late [expr {0.4 * 5000}]
set_input_delay {*}$outside -max $scan_enable_late [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $scan_late $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
