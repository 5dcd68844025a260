# ---------------------------------------------------------------------------
# dtmb_fec_clocks.sdc : clocks, uncertainty and derates for every mode
# ---------------------------------------------------------------------------

# Clocks
create_clock -name clk_core -period $clock_period(clk_core) [get_ports clk_core]
create_clock -name clk_fab  -period $clock_period(clk_fab)  [get_ports clk_fab]
create_clock -name clk_reg  -period $clock_period(clk_reg)  [get_ports clk_reg]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros come with a typical view only, so their arcs carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
