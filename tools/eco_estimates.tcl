# ---------------------------------------------------------------------------
# eco_estimates.tcl : laypnr's estimates from the updated extraction rules
# ---------------------------------------------------------------------------

# laypnr's estimates on global routes can foretell extraction from the
# rules, which the ECO's repair at global route relies on. A later
# set_layer_rc would end that, so this file is sourced after the ECO's
# layer RC is set.
set_extraction_rules_file $::env(KIT_UPDATE)/rcx_patterns.rules
