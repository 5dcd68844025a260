# ---------------------------------------------------------------------------
# tools.mk : tool commands behind the synthesis and layout targets
# ---------------------------------------------------------------------------

# Synthesis: gatesyn runs tools/synth.tcl; the run record ends non-zero on any failed check.
SYNTHESIS = gatesyn --run-record $(FLOW)/synth/run.json tools/synth.tcl

# Layout: laypnr runs the flow's OpenROAD Tcl. --no-guess stops the run at a constraint that matches nothing and
# at any value the tool would otherwise guess.
LAYOUT = FLOW_HOOK=tools/stage_hook.tcl laypnr --no-guess -exit

# Equivalence: eqcheck against a reference written by gatesyn
EQUIVALENCE = tools/equivalence.sh

# Simulation: Poppy runs a check bench in four states, on RTL or, with --cells, on a netlist with the kit's models
SIMULATION = tools/simulate.sh
