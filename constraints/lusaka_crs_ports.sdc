# ===================================================================
# lusaka_crs_ports.sdc - ports, derates, crossing and reset bounds
# ===================================================================

# Sourced by the mode files after their clocks and case analysis,
# which set clk_period, reg_clk_period and the three data budgets.

# -------------------------------------------------------------------
# Loads and drivers
# -------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# -------------------------------------------------------------------
# Derates
# -------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so their delays carry 10%
# at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -------------------------------------------------------------------
# Core clock ports
# -------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set hit_inputs  [get_ports {hit_valid hit_data[*]}]
set roi_inputs  [get_ports {roi_valid roi_data[*]}]
set rec_inputs  [get_ports rec_ready]
set test_inputs [get_ports {rst_n scan_en test_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6]}]

set_input_delay {*}$core_edge -max $hit_budget $hit_inputs
set_input_delay {*}$core_edge -min 0           $hit_inputs
set_input_delay {*}$core_edge -max $roi_budget $roi_inputs
set_input_delay {*}$core_edge -min 0           $roi_inputs
set_input_delay {*}$core_edge -max $rec_budget $rec_inputs
set_input_delay {*}$core_edge -min 0           $rec_inputs
set_input_delay {*}$core_edge -max [expr {$clk_period / 2}] $test_inputs
set_input_delay {*}$core_edge -min 0                        $test_inputs

set hit_outputs  [get_ports hit_ready]
set roi_outputs  [get_ports roi_ready]
set rec_outputs  [get_ports {rec_valid rec_data[*]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6]}]

set_output_delay {*}$core_edge -max $hit_budget $hit_outputs
set_output_delay {*}$core_edge -min 0           $hit_outputs
set_output_delay {*}$core_edge -max $roi_budget $roi_outputs
set_output_delay {*}$core_edge -min 0           $roi_outputs
set_output_delay {*}$core_edge -max $rec_budget $rec_outputs
set_output_delay {*}$core_edge -min 0           $rec_outputs
set_output_delay {*}$core_edge -max [expr {$clk_period / 2}] $test_outputs
set_output_delay {*}$core_edge -min 0                        $test_outputs

# -------------------------------------------------------------------
# Register port
# -------------------------------------------------------------------

set port_edge [at_mean_arrival reg_clk]
set port_budget 5000

set port_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$port_edge -max $port_budget $port_inputs
set_input_delay  {*}$port_edge -min 0            $port_inputs
set_output_delay {*}$port_edge -max $port_budget $port_outputs
set_output_delay {*}$port_edge -min 0            $port_outputs

# Scan chain 7 holds the reg_clk flip-flops alone, so its ports are timed
# on reg_clk, at half its period like the other test ports. On clk they
# would make scan paths between the clocks.
set port_scan_input  [get_ports {scan_in[7]}]
set port_scan_output [get_ports {scan_out[7]}]

set_input_delay  {*}$port_edge -max [expr {$reg_clk_period / 2}] $port_scan_input
set_input_delay  {*}$port_edge -min 0                            $port_scan_input
set_output_delay {*}$port_edge -max [expr {$reg_clk_period / 2}] $port_scan_output
set_output_delay {*}$port_edge -min 0                            $port_scan_output

# -------------------------------------------------------------------
# Register-port crossing
# -------------------------------------------------------------------

# The clocks are asynchronous, so each crossing path is bounded rather
# than timed. The bound is one functional period of clk in both modes.
# The request and the acknowledge each pass a two-stage synchronizer,
# and the words that go with them are read one cycle after that, so a
# bound below a period of either clock keeps every word settled before
# it is read.
set crossing_bound 1000

# Request into the core synchronizer: bounded, as the clocks are
# asynchronous
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_pins {u_regs.request$*/CLK}] -to [get_clocks clk]
# Request: no hold check between asynchronous clocks
set_false_path -hold \
    -from [get_pins {u_regs.request$*/CLK}] -to [get_clocks clk]

# Write flag, address and write data: held from the request until the
# acknowledge, and read only after the request is synchronized
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_pins {u_regs.access_*/CLK}] -to [get_clocks clk]
# Access fields: no hold check, since they are held during the access
set_false_path -hold \
    -from [get_pins {u_regs.access_*/CLK}] -to [get_clocks clk]

# Core acknowledge into the register-port synchronizer: bounded, as
# the clocks are asynchronous
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_pins {u_regs.core_ack$*/CLK}] -to [get_clocks reg_clk]
# Acknowledge: no hold check between asynchronous clocks
set_false_path -hold \
    -from [get_pins {u_regs.core_ack$*/CLK}] -to [get_clocks reg_clk]

# Read data: held from the acknowledge until the request falls, and
# captured only after the acknowledge is synchronized
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_pins {u_regs.core_rdata*/CLK}] -to [get_clocks reg_clk]
# Read data: no hold check, since it is held during the capture
set_false_path -hold \
    -from [get_pins {u_regs.core_rdata*/CLK}] -to [get_clocks reg_clk]

# -------------------------------------------------------------------
# Resets
# -------------------------------------------------------------------

# The reset pins are asynchronous in both modes. Each reaches only the
# first stage of its own synchronizer, so the path is not timed to a
# clock edge. Each is bounded to two periods of its clock, which keeps
# the wire from the pin short.

# rst_n: asynchronous, bounded to two clk periods
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
# rst_n: no hold check, since the synchronizer resolves it
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n: asynchronous, bounded to two reg_clk periods
set_max_delay -ignore_clock_latency [expr {2 * $reg_clk_period}] -from [get_ports reg_rst_n]
# reg_rst_n: no hold check, since the synchronizer resolves it
set_false_path -hold -from [get_ports reg_rst_n]
