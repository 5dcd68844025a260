# ---------------------------------------------------------------------------
# dtmb_fec_eco.toml : sign-off configuration of the kit-update ECO
# ---------------------------------------------------------------------------

include = ["signoff/dtmb_fec.limits.toml", "signoff/dtmb_fec_common.toml", "signoff/dtmb_fec_supply.toml", "signoff/dtmb_fec_modes.toml"]

# The frozen design's build folder, the ECO's, and the updated kit views
[vars]
flow = "build/flow"
eco  = "build/eco"
kit  = "build/kit_update"

# The ECO changes no function, so its netlist is held to the same
# synthesized netlist and RTL as the frozen design.
[files]
synth = "$flow/synth/dtmb_fec.v"
def   = "$eco/final/dtmb_fec.def"
gds   = "$eco/final/dtmb_fec.gds"

# ---------------------------------------------------------------------------
# Updated extraction rules
# ---------------------------------------------------------------------------
# Wire capacitance 10% higher on M1 to M5 and 5% higher on M6 and M7
[[corner]]
name = "SS"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$kit/rcx_patterns.rules"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
# The ECO keeps the frozen database's ports, pin shapes and order, outline
# and clock tree. No clock-tree cell is banned, so the tree has no exception.
[frozen]
start  = "$flow/final/dtmb_fec.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is taken by ECO on the frozen database: cells are mapped, resized and repaired, and the changed nets are routed again"
