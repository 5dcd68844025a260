# ---------------------------------------------------------------------------
# dtmb_fec_compact_flow.sdc : compact derivative, constraints for placement, clock tree and routing
# ---------------------------------------------------------------------------

array set clock_period {
  clk_core 909
  clk_fab  1250
  clk_reg  10000
}
source constraints/dtmb_fec_clocks.sdc

# Crossings and asynchronous inputs: one functional core period
set crossing_bound 909

# scan_en and scan_mode are left free here, so that layout also sees and repairs the shift paths and the reset
# bypass at the functional clock rates. The sign-off modes hold them by case analysis.

# Pass-through: each edge gets 225 ps inside the block (1,250 - 25 - 1,000), so that a hop between two
# instances leaves the top at least 775 ps. pass_out also keeps 60 ps of hold beyond the interface's, so
# that clk_fab may reach the next instance of a chain about 80 ps late, and drives its pins within 100 ps at
# SS, so that the hold delay is not left to a weak port buffer. Sign-off times the specification's 650 ps
# and a hold requirement of 0.
array set port_delay {
  llr      360
  stream   410
  pass     1000
  register 4000
}
source constraints/dtmb_fec_interfaces.sdc
set_output_delay {*}$fab_arrival -min -60 [get_ports pass_out*]
set_max_transition 100 [get_ports pass_out*]

# Scan controls
# scan_en changes only between shift and capture, at the 10 ns test clock, where the shift mode's constraints time
# it against its budget. scan_mode is static during a test. Here only their hold is checked, so that the
# scan-enable tree is not built for the functional clock.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
