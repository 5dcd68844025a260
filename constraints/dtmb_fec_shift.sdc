# ---------------------------------------------------------------------------
# dtmb_fec_shift.sdc : scan shift mode constraints
# ---------------------------------------------------------------------------

array set clock_period {
  clk_core 10000
  clk_fab  10000
  clk_reg  10000
}
source constraints/dtmb_fec_clocks.sdc

# Crossings and asynchronous inputs: one functional core period
set crossing_bound 909

# Scan test
# The tester holds scan_mode high for the whole test, so each domain's reset comes straight from its reset pin.
# scan_en is left free: it switches between shift and capture at the test clock, and is timed here against its
# input budget on the scan-enable tree and the clock gates' test enables.
set_case_analysis 1 [get_ports scan_mode]

array set port_delay {
  llr      4000
  stream   4000
  pass     4000
  register 4000
}
source constraints/dtmb_fec_interfaces.sdc
