# ---------------------------------------------------------------------------
# spares.mk : tool commands behind the spare-cell targets
# ---------------------------------------------------------------------------

# The spare stage's steps run in laypnr with closing checks of their own; its finishing step is the kit-update
# ECO's, with the same checks.
SPARES_LAYOUT = FLOW_HOOK=tools/spares_hook.tcl ECO_ESTIMATES=tools/eco_estimates.tcl laypnr --no-guess -exit

# The spare level's hand-off views take the spare stage's closing checks.
ifeq ($(LEVEL),spares)
LAYOUT = $(SPARES_LAYOUT)
endif
