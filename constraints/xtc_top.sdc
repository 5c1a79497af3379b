# xtc_top constraints

# Pick the mode
# The flow runs without SIGNOFF_MODE and leaves scan_en free, so that the
# tree reaches every gated register and shift paths get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "xtc_top.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
  set core_period 5000.0
} else {
  set core_period 943.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk
# Declare axi_clk at its port as core_clk divided outside the block, so that
# the register file and the core are timed as one clock and its divided
# clock. In shift both ports carry the same 5 ns shift clock.
if {$mode eq "shift"} {
  set axi_divisor 1
} else {
  set axi_divisor 2
}
create_generated_clock -name axi_clk -source [get_ports core_clk] \
  -divide_by $axi_divisor [get_ports axi_clk]
set axi_period [expr {$core_period * $axi_divisor}]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Pin-to-pin skew of axi_clk
# Let the axi_clk pin's edge come up to 30 ps before or after the core_clk
# pin's, the skew that integration may leave between the two pins: every
# crossing between the register file and the core gets 30 ps more
# uncertainty for setup and for hold, in both directions.
set axi_pin_skew 30
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {28 + $axi_pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $axi_pin_skew}]
}

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en low in the functional sign-off mode, as the system ties it.
  set_case_analysis 0 [get_ports scan_en]
}
# Leave scan_en free in shift, so that its own paths are timed within the 5 ns
# shift period from the port's 40% budget, between the last shift edge and the
# capture edge, together with the shift and capture paths.

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the row-buffer SRAMs by 10%, because the kit gives them a typical
# view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets
# Every port counts from the mean arrival of its clock at the top's own
# registers. In shift every port gets 40% of the shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

if {$mode eq "shift"} {
  set samples_budget [expr {0.4 * $core_period}]
  set stream_budget [expr {0.4 * $core_period}]
  set register_budget [expr {0.4 * $axi_period}]
  set core_budget [expr {0.4 * $core_period}]
  set axi_budget [expr {0.4 * $axi_period}]
} else {
  set samples_budget 470
  set stream_budget 380
  set register_budget 850
  set core_budget [expr {0.5 * $core_period}]
  set axi_budget [expr {0.5 * $axi_period}]
}

# core_clk: samples in
set samples_in [get_ports -filter "direction == input" s_smp_*]
set samples_out [get_ports -filter "direction == output" s_smp_*]
set_input_delay {*}$core_outside -max $samples_budget $samples_in
set_input_delay {*}$core_outside -min 0 $samples_in
set_output_delay {*}$core_outside -max $samples_budget $samples_out
set_output_delay {*}$core_outside -min 0 $samples_out

# core_clk: state in, state out and compensated output
set streams_in [get_ports -filter "direction == input" {s_st_* m_st_* m_cmp_*}]
set streams_out [get_ports -filter "direction == output" {s_st_* m_st_* m_cmp_*}]
set_input_delay {*}$core_outside -max $stream_budget $streams_in
set_input_delay {*}$core_outside -min 0 $streams_in
set_output_delay {*}$core_outside -max $stream_budget $streams_out
set_output_delay {*}$core_outside -min 0 $streams_out

# core_clk: reset, scan enable and scan chains
set core_control_in [get_ports {core_rst_n scan_in*}]
set core_control_out [get_ports scan_out*]
set_input_delay {*}$core_outside -max $core_budget $core_control_in
set_input_delay {*}$core_outside -min 0 $core_control_in
set_output_delay {*}$core_outside -max $core_budget $core_control_out
set_output_delay {*}$core_outside -min 0 $core_control_out

# core_clk: scan enable
# The scan enable takes the shift mode's 40% budget in every mode.
set scan_enable [get_ports scan_en]
set scan_enable_budget [expr {0.4 * 5000.0}]
set_input_delay {*}$core_outside -max $scan_enable_budget $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable

# axi_clk: AXI4-Lite registers
set registers_in [get_ports -filter "direction == input" s_axil_*]
set registers_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi_outside -max $register_budget $registers_in
set_input_delay {*}$axi_outside -min 0 $registers_in
set_output_delay {*}$axi_outside -max $register_budget $registers_out
set_output_delay {*}$axi_outside -min 0 $registers_out

# axi_clk: reset
set_input_delay {*}$axi_outside -max $axi_budget [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# Scan enable in the flow
if {$mode eq "flow"} {
  # Give scan_en 4,715 ps, five core_clk cycles, the most that fit in the 5 ns
  # shift period: into axi_clk that is its third edge after the launching
  # core_clk edge. Keep its hold checks at the launching edge. It changes only
  # between shift cycles, and the shift mode times it against the period
  # itself.
  set_multicycle_path -setup -end 5 -from $scan_enable -to [get_clocks core_clk]
  set_multicycle_path -hold -end 4 -from $scan_enable -to [get_clocks core_clk]
  set_multicycle_path -setup -end 3 -from $scan_enable -to [get_clocks axi_clk]
  set_multicycle_path -hold -end 2 -from $scan_enable -to [get_clocks axi_clk]
}
