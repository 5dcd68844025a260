# ---------------------------------------------------------------------------
# eco2_settings.tcl : settings of the iteration-monitor ECO, by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Read after flow/settings.tcl. The patched RTL is synthesized with release
# 1.0's thresholds and constraints, and the banned cells of the updated kit
# are kept out, as in the kit-update ECO. Only the LVT and RVT libraries are
# read, so the SLVT patterns are left out of the list.
set handle [open $::env(FLOW_KIT)/dont_use.txt]
set level_dont_use [lsearch -all -inline -not -glob [string trim [read $handle]] *_SL]
close $handle

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
# Registers whose next state the patches change, as instance-name patterns:
# the ITER_MONITOR registers and read data, and the ingest's ready register,
# which the ready-in-reset patch also clears from the core reset
# synchronizer's first plain stage
set eco2_registers {u_reg_file.iteration_* u_decoder.u_scheduler.done_iterations* u_reg_file.read_data* u_ingest.ready_q}

# ---------------------------------------------------------------------------
# Placement, clock leaves and scan
# ---------------------------------------------------------------------------
# New registers start at, and take the clock leaves of, the registers that
# the same clock edge already serves in their unit: the register file's
# counters and the scheduler's iteration count. Both are ungated.
set eco2_anchors {
  u_reg_file.iteration_*                  {u_reg_file.corrected_count* u_reg_file.failed_count*}
  u_decoder.u_scheduler.done_iterations*  {u_decoder.u_scheduler.iteration?*}
}

# Up to this many new sinks on one leaf buffer
set eco2_leaf_sinks 3

# Each input port that a copied cone reads gets a buffer of its own.
set eco2_port_buffer BUFx2_ASAP7_75t_R

# New cells are legalized within this distance (um, x and y) of their start.
set eco2_max_displacement {40 20}

# New flip-flops join a chain of this clock.
set eco2_scan_clock clk_core

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup repair sizes and buffers only the ECO's own cells, since every cell
# of the start database is held dont-touch and locked. Synthesis sized the cones on
# fan-out estimates, so the new read multiplexer is repaired on placed
# wires. On extracted wires the ECO's paths get 20 ps of setup margin and
# release 1.0's 16 ps of hold margin. Cell moves and the last-gasp steps,
# which may change the clock tree, stay off.
set eco2_placed_setup_margin 0
set eco2_setup_margin        20
set eco2_hold_margin         16
set eco2_repair_scope        {-skip_cell_moves -skip_last_gasp}
