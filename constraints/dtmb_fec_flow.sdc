# ---------------------------------------------------------------------------
# dtmb_fec_flow.sdc : constraints for placement, clock tree and routing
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

array set port_delay {
  llr      360
  stream   410
  pass     650
  register 4000
}
source constraints/dtmb_fec_interfaces.sdc

# Scan controls
# scan_en changes only between shift and capture, at the 10 ns test clock, where the shift mode's constraints time
# it against its budget. scan_mode is static during a test. Here only their hold is checked, so that the
# scan-enable tree is not built for the functional clock.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
