# core_clk at the period of the grade whose model is read
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# the clock reaches the model's pin through its port driver, and the model's arcs add the block's tree
set_propagated_clock [all_clocks]

# on-chip variation; the model's arcs already carry the block's own
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */mcs_top]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */mcs_top]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_case_analysis 0 [get_ports scan_en]

# The block's budgets count from the clock at one of its registers near the mean arrival, which the model
# cannot name. Each delay here adds that register's clock arrival as the block's own timing takes it, late
# for a setup launch or a hold capture and early for the other two. core_early, core_late, cfg_early and
# cfg_late are those arrivals in ps, and must be set before this file is read, as must core_period.

# resets
set_input_delay -clock core_clk -max [expr {400 + $core_late}] [get_ports core_rst_n]
set_input_delay -clock core_clk -min $core_early [get_ports core_rst_n]
set_input_delay -clock cfg_clk -max [expr {1000 + $cfg_late}] [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min $cfg_early [get_ports cfg_rst_n]

# descriptor arrival
set arrival_inputs [get_ports {arr_valid[*] arr_pointer[*] arr_group[*]}]
set_input_delay -clock core_clk -max [expr {625 + $core_late}] $arrival_inputs
set_input_delay -clock core_clk -min $core_early $arrival_inputs
set_output_delay -clock core_clk -max [expr {625 - $core_early}] [get_ports {arr_ready[*]}]
set_output_delay -clock core_clk -min [expr {-$core_late}] [get_ports {arr_ready[*]}]

# dequeue notices
set dequeue_outputs [get_ports {deq_valid[*] deq_last[*] deq_error[*] deq_pointer[*]}]
set_output_delay -clock core_clk -max [expr {440 - $core_early}] $dequeue_outputs
set_output_delay -clock core_clk -min [expr {-$core_late}] $dequeue_outputs

# crossbar configuration
set crossbar_outputs [get_ports {xbar_valid[*] xbar_input[*]}]
set_output_delay -clock core_clk -max [expr {500 - $core_early}] $crossbar_outputs
set_output_delay -clock core_clk -min [expr {-$core_late}] $crossbar_outputs

# control port
set control_inputs [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_input_delay -clock cfg_clk -max [expr {2250 + $cfg_late}] $control_inputs
set_input_delay -clock cfg_clk -min $cfg_early $control_inputs
set_output_delay -clock cfg_clk -max [expr {2250 - $cfg_early}] $control_outputs
set_output_delay -clock cfg_clk -min [expr {-$cfg_late}] $control_outputs

# scan chains 0 to 15 on core_clk, chain 16 on cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay -clock core_clk -max [expr {500 + $core_late}] [get_ports $core_scan_in]
set_input_delay -clock core_clk -min $core_early [get_ports $core_scan_in]
set_output_delay -clock core_clk -max [expr {500 - $core_early}] [get_ports $core_scan_out]
set_output_delay -clock core_clk -min [expr {-$core_late}] [get_ports $core_scan_out]
set_input_delay -clock cfg_clk -max [expr {2000 + $cfg_late}] [get_ports {scan_in[16]}]
set_input_delay -clock cfg_clk -min $cfg_early [get_ports {scan_in[16]}]
set_output_delay -clock cfg_clk -max [expr {2000 - $cfg_early}] [get_ports {scan_out[16]}]
set_output_delay -clock cfg_clk -min [expr {-$cfg_late}] [get_ports {scan_out[16]}]
