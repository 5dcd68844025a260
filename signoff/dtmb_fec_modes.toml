# ---------------------------------------------------------------------------
# dtmb_fec_modes.toml : release 1.0 design description and modes
# ---------------------------------------------------------------------------

design = "design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# Functional at every corner. Shift runs every clock at 10 ns, where setup
# is far from binding, so it is timed at the slow and the fast corner.
[[mode]]
name = "func"
sdc  = ["constraints/dtmb_fec_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/dtmb_fec_shift.sdc"]
corners = ["SS", "FF"]
