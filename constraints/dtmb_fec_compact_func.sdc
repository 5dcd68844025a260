# ---------------------------------------------------------------------------
# dtmb_fec_compact_func.sdc : compact derivative, functional mode constraints
# ---------------------------------------------------------------------------

array set clock_period {
  clk_core 909
  clk_fab  1250
  clk_reg  10000
}
source constraints/dtmb_fec_clocks.sdc

# Crossings and asynchronous inputs: one functional core period
set crossing_bound 909

# Scan off
# In functional operation the tester drives scan_en and scan_mode low, which selects the functional data input of
# every scan flip-flop and the synchronized resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

array set port_delay {
  llr      360
  stream   410
  pass     650
  register 4000
}
source constraints/dtmb_fec_interfaces.sdc
