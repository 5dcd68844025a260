# ---------------------------------------------------------------------------
# dtmb_fec.toml : sign-off configuration of the frozen design
# ---------------------------------------------------------------------------

include = "signoff/dtmb_fec.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/dtmb_fec.v"
def   = "build/flow/final/dtmb_fec.def"
gds   = "build/flow/final/dtmb_fec.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit ships an empty stub for the posterior macro, and a model of the
# message macro that merges writes, so both take the project's own model.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
