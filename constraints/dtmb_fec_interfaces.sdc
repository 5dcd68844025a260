# ---------------------------------------------------------------------------
# dtmb_fec_interfaces.sdc : port budgets, resets and the register crossing
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# LLR ingest, west edge
set core_arrival [at_mean_arrival clk_core]
set llr_inputs [get_ports {llr_valid llr_data* llr_channel* llr_rate* llr_qam* llr_frame_start}]
set_input_delay  {*}$core_arrival -max $port_delay(llr) $llr_inputs
set_input_delay  {*}$core_arrival -min 0                $llr_inputs
set_output_delay {*}$core_arrival -max $port_delay(llr) [get_ports llr_ready]
set_output_delay {*}$core_arrival -min 0                [get_ports llr_ready]

# Transport stream, east edge
set stream_outputs [get_ports {ts_tvalid ts_tdata* ts_tkeep* ts_tlast ts_tid* ts_tuser}]
set_input_delay  {*}$core_arrival -max $port_delay(stream) [get_ports ts_tready]
set_input_delay  {*}$core_arrival -min 0                   [get_ports ts_tready]
set_output_delay {*}$core_arrival -max $port_delay(stream) $stream_outputs
set_output_delay {*}$core_arrival -min 0                   $stream_outputs

# Register port, east edge
set reg_arrival [at_mean_arrival clk_reg]
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_arrival -max $port_delay(register) $reg_inputs
set_input_delay  {*}$reg_arrival -min 0                     $reg_inputs
set_output_delay {*}$reg_arrival -max $port_delay(register) $reg_outputs
set_output_delay {*}$reg_arrival -min 0                     $reg_outputs

# Pass-through, south to north
set fab_arrival [at_mean_arrival clk_fab]
set_input_delay  {*}$fab_arrival -max $port_delay(pass) [get_ports pass_in*]
set_input_delay  {*}$fab_arrival -min 0                 [get_ports pass_in*]
set_output_delay {*}$fab_arrival -max $port_delay(pass) [get_ports pass_out*]
set_output_delay {*}$fab_arrival -min 0                 [get_ports pass_out*]

# Scan chains: 0 to 5 on clk_core, 6 on clk_fab, 7 on clk_reg
set scan_share 0.4
set chain_clocks {
  clk_core {0 1 2 3 4 5}
  clk_fab  {6}
  clk_reg  {7}
}
foreach {clock chains} $chain_clocks {
  set budget [expr {$scan_share * $clock_period($clock)}]
  set arrival [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay  {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$arrival -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0       [get_ports "scan_out\[$chain\]"]
  }
}

# Scan controls, timed against clk_core
set_input_delay  {*}$core_arrival -max [expr {$scan_share * $clock_period(clk_core)}] [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_arrival -min 0 [get_ports {scan_en scan_mode}]

# Asynchronous resets
# rst_core_n and rst_reg_n may change at any time and enter only through the reset synchronizers, so their paths
# are bounded to one functional core period (crossing_bound) from the pin and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register-port crossing
# clk_reg and clk_core are asynchronous. The request and acknowledge cross through two-flop synchronizers and the
# address, write data and read data stay in their registers for the whole handshake, so every register-to-register
# path between the two clocks is bounded to one functional core period and hold is not checked.
set reg_registers  [all_registers -clock clk_reg]
set core_registers [all_registers -clock clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from $reg_registers  -to $core_registers
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $reg_registers
set_false_path -hold -from $reg_registers  -to $core_registers
set_false_path -hold -from $core_registers -to $reg_registers
