# ============================================================================
# bev_fusion_shift.sdc         Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The 25 MHz tester clock drives both clock ports in phase. The two names stay
# so that each domain's registers keep their clock, and the clocks are timed
# together because the chains cross between the domains.
create_clock -name core_clk   -period 40.0 -waveform {0 20.0} [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 -waveform {0 20.0} [get_ports fabric_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode settings
# ----------------------------------------------------------------------------

# Shift selects the scan path of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive through the shift.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference   [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# Scan chains, a quarter of the tester period each way
set_input_delay  {*}$core_reference -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0  [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets against the tester clock, so
# that every port path is timed in this mode as well.
set camera_inputs  [get_ports {cam*_tdata[*] cam*_tuser cam*_tlast cam*_tvalid}]
set camera_outputs [get_ports cam*_tready]
set_input_delay  {*}$core_reference -max 3.5 $camera_inputs
set_input_delay  {*}$core_reference -min 0.0 $camera_inputs
set_output_delay {*}$core_reference -max 3.5 $camera_outputs
set_output_delay {*}$core_reference -min 0.0 $camera_outputs

set_input_delay  {*}$core_reference -max 3.9 [get_ports {pt_in[*]}]
set_input_delay  {*}$core_reference -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$core_reference -max 4.3 [get_ports {pt_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {pt_out[*]}]

set object_outputs [get_ports {obj_tdata[*] obj_tlast obj_tvalid}]
set_input_delay  {*}$core_reference -max 3.9 [get_ports obj_tready]
set_input_delay  {*}$core_reference -min 0.0 [get_ports obj_tready]
set_output_delay {*}$core_reference -max 3.9 $object_outputs
set_output_delay {*}$core_reference -min 0.0 $object_outputs

set csr_inputs  [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay  {*}$fabric_reference -max 7.0 $csr_inputs
set_input_delay  {*}$fabric_reference -min 0.0 $csr_inputs
set_output_delay {*}$fabric_reference -max 7.0 $csr_outputs
set_output_delay {*}$fabric_reference -min 0.0 $csr_outputs
