# ---------------------------------------------------------------------------
# dtmb_fec.toml : sign-off configuration of the frozen design
# ---------------------------------------------------------------------------

include = ["signoff/dtmb_fec.limits.toml", "signoff/dtmb_fec_common.toml", "signoff/dtmb_fec_supply.toml", "signoff/dtmb_fec_modes.toml"]

# The flow's build folder; another one is named on the command line
# (signoff run ... -D flow=build/other).
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dtmb_fec.v"
def   = "$flow/final/dtmb_fec.def"
gds   = "$flow/final/dtmb_fec.gds"
