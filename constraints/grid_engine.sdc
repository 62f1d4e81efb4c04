# grid_engine constraints, in ps and fF
#
# SIGNOFF_MODE selects the mode: func (scan_en low), shift (scan_en high, 10 ns)
# or, when unset, the flow's own mode, which leaves scan_en free at the core period
# so that placement and repair see both the functional and the shift paths.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock

set period 943
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have only a typical view, so their cells get 10% on each side.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Test mode

if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift holds the enable high; the clock gates are then open.
  set_case_analysis 1 [get_ports scan_en]
}

# Port environment

set_load 10 [all_outputs]
# The timing model is written without input drivers, because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Boundary to the top
#
# Every port but clk_en and scan_en is registered on both sides of the edge. The
# top owns 65% of the period for its wire across the spine, and this block keeps
# 35% for one buffer and its port register.

set boundary [expr {0.65 * $period}]
set boundary_inputs [get_ports {rst_n ctl_* pkt_* gin_*}]
set boundary_outputs [get_ports {sum_* gout_*}]
set_input_delay {*}$outside -max $boundary $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max $boundary $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Clock gate enable
#
# clk_en goes straight to the gate at the clock entry, which is clocked one
# insertion delay ahead of the registers. The top launches it from a register
# beside these pins, so 30% of the period covers its clock-to-output and wire.

set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports clk_en]
set_input_delay {*}$outside -min 0 [get_ports clk_en]

# Scan

set scan_budget [expr {0.20 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
