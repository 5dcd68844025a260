# ---------------------------------------------------------------------------
# Makefile : synthesis and layout of dtmb_fec
# ---------------------------------------------------------------------------

include tools/tools.mk

TOP          := dtmb_fec
ECO          ?= build/eco
ECO_FINAL    := $(ECO)/final
KIT          := build/kit_update
KIT_VIEWS    := $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/dont_use.txt
RESET_PATCHES := eco/reset_ready_rtl.patch eco/reset_ready_tb.patch
PATCHED      := build/patched
FLOW_THREADS ?= 4
export FLOW_THREADS

# ---------------------------------------------------------------------------
# Level
# ---------------------------------------------------------------------------
# The frozen design by default. LEVEL=1g25 builds the 1.25 GHz grade from
# the RTL with the ready-in-reset patch (build/patched) on the updated kit,
# in its own folder, with its own constraints and flow/settings_1g25.tcl,
# and repairs once more on the extracted wires before finishing.
# LEVEL=compact builds the compact derivative the same way at 909 ps, in
# its own outline (flow/settings_compact.tcl).
LEVEL ?= frozen
ifeq ($(LEVEL),1g25)
FLOW        ?= build/1g25
LEVEL_SDC   := constraints/dtmb_fec_1g25
LEVEL_FILES := flow/settings_1g25.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/dont_use.txt
DESIGN_JSON := designs/dtmb_fec_1g25.json
LEVEL_SOURCES := build/patched/copies.done
ROUTED_DB    = $(FLOW)/10_routed_repair.odb
CHECK_LEVEL := CHECK_KIT=$(KIT) CHECK_SDC=$(LEVEL_SDC)_func.sdc
export FLOW_LEVEL_SETTINGS := flow/settings_1g25.tcl
export FLOW_KIT            := $(KIT)
export FLOW_FLAVOURS       := L R SL
else ifeq ($(LEVEL),compact)
FLOW        ?= build/compact
LEVEL_SDC   := constraints/dtmb_fec_compact
LEVEL_FILES := flow/settings_compact.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/dont_use.txt
DESIGN_JSON := designs/dtmb_fec_compact.json
LEVEL_SOURCES := build/patched/copies.done
ROUTED_DB    = $(FLOW)/10_routed_repair.odb
CHECK_LEVEL := CHECK_KIT=$(KIT) CHECK_SDC=$(LEVEL_SDC)_func.sdc
export FLOW_LEVEL_SETTINGS := flow/settings_compact.tcl
export FLOW_KIT            := $(KIT)
export FLOW_FLAVOURS       := L R SL
else ifeq ($(LEVEL),eco2)
FLOW        ?= build/eco2
LEVEL_SDC   := constraints/dtmb_fec
LEVEL_FILES := eco/eco2_settings.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/dont_use.txt
DESIGN_JSON := designs/dtmb_fec_eco2.json
LEVEL_SOURCES := build/eco2/copies.done
CHECK_LEVEL := CHECK_KIT=$(KIT) CHECK_SDC=$(LEVEL_SDC)_func.sdc
export FLOW_LEVEL_SETTINGS := eco/eco2_settings.tcl
export FLOW_KIT            := $(KIT)
export FLOW_FLAVOURS       := L R
else ifeq ($(LEVEL),spares)
FLOW        ?= build/spares
LEVEL_SDC   := constraints/dtmb_fec
LEVEL_FILES := eco/eco2_settings.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/dont_use.txt
DESIGN_JSON := designs/dtmb_fec_eco2.json
LEVEL_SOURCES := build/eco2/copies.done
CHECK_LEVEL := CHECK_KIT=$(KIT) CHECK_SDC=$(LEVEL_SDC)_func.sdc
CHECK_SYNTH := build/eco2/synth/$(TOP).v
export FLOW_LEVEL_SETTINGS := eco/eco2_settings.tcl
export FLOW_KIT            := $(KIT)
export FLOW_FLAVOURS       := L R
else ifeq ($(LEVEL),frozen)
FLOW        ?= build/flow
LEVEL_SDC   := constraints/dtmb_fec
LEVEL_FILES :=
ROUTED_DB    = $(FLOW)/9_detail_route.odb
CHECK_LEVEL :=
else
$(error LEVEL is frozen, 1g25, compact, eco2 or spares, not $(LEVEL))
endif

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := $(sort constraints/dtmb_fec_clocks.sdc constraints/dtmb_fec_interfaces.sdc \
               $(foreach mode,flow func shift,$(LEVEL_SDC)_$(mode).sdc))
FLOW_BASE := flow/settings.tcl flow/libraries.tcl tools/tools.mk tools/stage_hook.tcl $(LEVEL_FILES)

.PHONY: all synth floorplan power_grid scan_swap global_place scan_stitch place \
        clock_tree global_route detail_route finish routed_picture handoff signoff \
        picture check_floorplan equivalence ci-place clean FORCE

all: place check_floorplan

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage is redone for new content, never for a new file date.
# The temporary file carries the shell's process number, since make's
# parallel jobs can stamp the same file at once (the kit views).
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }
# Runs one layout stage: script, input checkpoint, output checkpoint
define layout_stage
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_REPORTS=$(FLOW)/reports \
	  FLOW_VIEWS=$(FLOW)/views $(LAYOUT) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 || { tail -40 $(FLOW)/logs/$(1).log; exit 1; }
	@grep -h '^[a-z_ ]*:' $(FLOW)/logs/$(1).log | grep -v '^\[' | tail -20 || true
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(FLOW)/synth/$(TOP).v

$(FLOW)/synth.inputs: $(LEVEL_FILES) $(LEVEL_SOURCES) FORCE
	@$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(DESIGN_JSON) flow/settings.tcl $(LEVEL_FILES))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.inputs
	@mkdir -p $(FLOW)/synth
	$(SYNTHESIS) $(FLOW)/synth $(FLOW_THREADS) $(TOP) $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 \
	  || { tail -40 $(FLOW)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW)/synth/synth.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
floorplan:    $(FLOW)/1_floorplan.odb
power_grid:   $(FLOW)/2_power_grid.odb
scan_swap:    $(FLOW)/3_scan_swap.odb
global_place: $(FLOW)/4_global_place.odb
scan_stitch:  $(FLOW)/5_scan_stitch.odb
place:        $(FLOW)/6_detail_place.odb

$(FLOW)/floorplan.inputs: $(FLOW)/synth/$(TOP).v FORCE
	@$(call stamp,$(FLOW)/synth/$(TOP).v flow/floorplan.tcl flow/pin_order.cfg $(FLOW_BASE) $(SDC_FILES))
$(FLOW)/1_floorplan.odb: $(FLOW)/floorplan.inputs
	$(call layout_stage,floorplan,,$@)

$(FLOW)/power_grid.inputs: $(FLOW)/1_floorplan.odb FORCE
	@$(call stamp,$(FLOW)/1_floorplan.odb flow/power_grid.tcl $(FLOW_BASE))
$(FLOW)/2_power_grid.odb: $(FLOW)/power_grid.inputs
	$(call layout_stage,power_grid,$(FLOW)/1_floorplan.odb,$@)

$(FLOW)/scan_swap.inputs: $(FLOW)/2_power_grid.odb FORCE
	@$(call stamp,$(FLOW)/2_power_grid.odb flow/scan_swap.tcl $(FLOW_BASE))
$(FLOW)/3_scan_swap.odb: $(FLOW)/scan_swap.inputs
	$(call layout_stage,scan_swap,$(FLOW)/2_power_grid.odb,$@)

$(FLOW)/global_place.inputs: $(FLOW)/3_scan_swap.odb FORCE
	@$(call stamp,$(FLOW)/3_scan_swap.odb flow/global_place.tcl $(FLOW_BASE) $(SDC_FILES))
$(FLOW)/4_global_place.odb: $(FLOW)/global_place.inputs
	$(call layout_stage,global_place,$(FLOW)/3_scan_swap.odb,$@)

$(FLOW)/scan_stitch.inputs: $(FLOW)/4_global_place.odb FORCE
	@$(call stamp,$(FLOW)/4_global_place.odb flow/scan_stitch.tcl flow/stage_checks.tcl $(FLOW_BASE) $(SDC_FILES))
$(FLOW)/5_scan_stitch.odb: $(FLOW)/scan_stitch.inputs
	$(call layout_stage,scan_stitch,$(FLOW)/4_global_place.odb,$@)

$(FLOW)/detail_place.inputs: $(FLOW)/5_scan_stitch.odb FORCE
	@$(call stamp,$(FLOW)/5_scan_stitch.odb flow/detail_place.tcl flow/stage_checks.tcl $(FLOW_BASE) $(SDC_FILES))
$(FLOW)/6_detail_place.odb: $(FLOW)/detail_place.inputs
	$(call layout_stage,detail_place,$(FLOW)/5_scan_stitch.odb,$@)

# The stitched database as DEF, for the sign-off command's early run
.PHONY: stitched_def
stitched_def: $(FLOW)/$(TOP)_stitched.def

$(FLOW)/$(TOP)_stitched.def: $(FLOW)/5_scan_stitch.odb flow/stitched_def.tcl
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(LAYOUT) flow/stitched_def.tcl > $(FLOW)/logs/stitched_def.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/stitched_def.log; exit 1; }

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------------------
FINAL        := $(FLOW)/final
ROUTE_BASE   := flow/stage_reports.tcl $(FLOW_BASE) $(SDC_FILES)

clock_tree:   $(FLOW)/7_clock_tree.odb
global_route: $(FLOW)/8_global_route.odb
detail_route: $(FLOW)/9_detail_route.odb
finish:       $(FINAL)/$(TOP).gds routed_picture

$(FLOW)/clock_tree.inputs: $(FLOW)/6_detail_place.odb FORCE
	@$(call stamp,$(FLOW)/6_detail_place.odb flow/clock_tree.tcl $(ROUTE_BASE))
$(FLOW)/7_clock_tree.odb: $(FLOW)/clock_tree.inputs
	$(call layout_stage,clock_tree,$(FLOW)/6_detail_place.odb,$@)

$(FLOW)/global_route.inputs: $(FLOW)/7_clock_tree.odb FORCE
	@$(call stamp,$(FLOW)/7_clock_tree.odb flow/global_route.tcl $(ROUTE_BASE))
$(FLOW)/8_global_route.odb: $(FLOW)/global_route.inputs
	$(call layout_stage,global_route,$(FLOW)/7_clock_tree.odb,$@)

$(FLOW)/detail_route.inputs: $(FLOW)/8_global_route.odb FORCE
	@$(call stamp,$(FLOW)/8_global_route.odb flow/detail_route.tcl $(ROUTE_BASE))
$(FLOW)/9_detail_route.odb: $(FLOW)/detail_route.inputs
	$(call layout_stage,detail_route,$(FLOW)/8_global_route.odb,$@)

# Repair on extracted wires (the 1.25 GHz grade)
$(FLOW)/routed_repair.inputs: $(FLOW)/9_detail_route.odb FORCE
	@$(call stamp,$(FLOW)/9_detail_route.odb flow/routed_repair.tcl eco/eco_changes.tcl $(ROUTE_BASE))
$(FLOW)/10_routed_repair.odb: $(FLOW)/routed_repair.inputs
	$(call layout_stage,routed_repair,$(FLOW)/9_detail_route.odb,$@)

# Fill, final database, DEF and netlist. The final databases of the
# iteration-monitor ECO and of the spare stage come from their own stages,
# which only the top-level make runs.
ifeq ($(filter $(LEVEL),eco2 spares),)
$(FLOW)/finish.inputs: $(ROUTED_DB) FORCE
	@$(call stamp,$(ROUTED_DB) flow/finish.tcl $(ROUTE_BASE))
$(FINAL)/$(TOP).def: $(FLOW)/finish.inputs
	@mkdir -p $(FINAL)
	$(call layout_stage,finish,$(ROUTED_DB),$(FINAL)/$(TOP).odb)

# GDS merge of the final DEF with the cells' layouts, by KLayout
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/gds_merge.py
	FLOW_DEF=$< FLOW_GDS=$@ klayout -zz -r flow/gds_merge.py > $(FLOW)/logs/gds_merge.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/gds_merge.log; exit 1; }
	@tail -3 $(FLOW)/logs/gds_merge.log

routed_picture: $(FINAL)/$(TOP)_routed.png

$(FINAL)/$(TOP)_routed.png: $(FINAL)/$(TOP).def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW)/logs/routed_picture.log 2>&1
endif

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# GDS, netlist, abstract LEF, the SDC of each mode as timed on the layout, a
# SPEF and a Liberty view for each corner, and the pin order, all from the
# routed database in HANDOFF_FROM. Each Liberty view is written in a session
# of its own. Logs, stamps and the abstract as first written go to
# $(HANDOFF)/run.
ifneq ($(LEVEL),frozen)
HANDOFF_FROM    ?= $(FINAL)
HANDOFF         ?= $(FLOW)/handoff
endif
HANDOFF_FROM    ?= $(ECO_FINAL)
HANDOFF_RULES   ?= $(KIT)/rcx_patterns.rules
HANDOFF         ?= $(ECO)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN      = $(HANDOFF)/run
HANDOFF_SPEF     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_SDC      = $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF)/$(TOP)_model.sdc

.PHONY: handoff_frozen handoff_arcs

handoff: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF_SDC) $(HANDOFF_SPEF) \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) $(HANDOFF)/pin_order.cfg

# The hand-off is the ECO database's. The frozen database's own views, with
# the installed rules, are built for comparison.
handoff_frozen:
	$(MAKE) handoff HANDOFF_FROM=$(FINAL) HANDOFF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HANDOFF=$(FLOW)/handoff

$(HANDOFF)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).gds: $(HANDOFF_FROM)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_FROM)/$(TOP).def
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/$(TOP).v $@

# Parasitics extracted as sign-off extracts them, in OpenROAD from the final DEF
$(HANDOFF_RUN)/spef.inputs: $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_RULES) FORCE
	@mkdir -p $(HANDOFF_RUN)
	@$(call stamp,$(HANDOFF_FROM)/$(TOP).def $(HANDOFF_RULES) flow/handoff_spef.tcl)

$(HANDOFF_SPEF) &: $(HANDOFF_RUN)/spef.inputs
	FLOW_DEF=$(HANDOFF_FROM)/$(TOP).def FLOW_RULES=$(HANDOFF_RULES) FLOW_CORNERS="$(HANDOFF_CORNERS)" \
	  FLOW_OUTPUT=$(HANDOFF) openroad -exit -no_init flow/handoff_spef.tcl > $(HANDOFF_RUN)/handoff_spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_RUN)/handoff_spef.log; exit 1; }
	@grep '^handoff_spef:' $(HANDOFF_RUN)/handoff_spef.log

$(HANDOFF_RUN)/views.inputs: $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_SPEF) FORCE
	@$(call stamp,$(HANDOFF_FROM)/$(TOP).odb $(HANDOFF_SPEF) flow/handoff_views.tcl $(FLOW_BASE) $(SDC_FILES))

$(HANDOFF)/$(TOP).lef $(HANDOFF_SDC) &: $(HANDOFF_RUN)/views.inputs
	FLOW_STAGE=handoff_views FLOW_INPUT=$(HANDOFF_FROM)/$(TOP).odb FLOW_OUTPUT=$(HANDOFF) FLOW_RULES=$(HANDOFF_RULES) \
	  FLOW_CORNERS="$(HANDOFF_CORNERS)" FLOW_REPORTS=$(HANDOFF_RUN) FLOW_VIEWS=$(HANDOFF_RUN)/views \
	  $(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_RUN)/handoff_views.log 2>&1 \
	  || { tail -20 $(HANDOFF_RUN)/handoff_views.log; exit 1; }
	@grep '^handoff_views:' $(HANDOFF_RUN)/handoff_views.log

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP)_model.sdc flow/timing_model.tcl
	FLOW_STAGE=timing_model FLOW_CORNER=$* FLOW_INPUT=$(HANDOFF_FROM)/$(TOP).odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(HANDOFF_RUN) \
	  FLOW_VIEWS=$(HANDOFF_RUN)/views $(LAYOUT) flow/timing_model.tcl > $(HANDOFF_RUN)/timing_model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_RUN)/timing_model_$*.log; exit 1; }

# Arcs of one corner's Liberty view beside the same arcs timed on the routed
# database with the full functional constraints (HANDOFF_CORNER=SS, TT or FF)
HANDOFF_CORNER ?= SS

handoff_arcs: $(HANDOFF)/$(TOP)_$(HANDOFF_CORNER).lib
	$(CHECK_LEVEL) CHECK_DESIGN=$(HANDOFF_FROM)/$(TOP).def CHECK_CORNER=$(HANDOFF_CORNER) CHECK_LIBERTY=$< \
	  CHECK_SPEF=$(HANDOFF)/$(TOP)_$(HANDOFF_CORNER).spef $(CHECK_TOOL) scripts/handoff_arcs.tcl \
	  > $(HANDOFF_RUN)/handoff_arcs_$(HANDOFF_CORNER).log 2>&1 \
	  || { grep -v WARNING $(HANDOFF_RUN)/handoff_arcs_$(HANDOFF_CORNER).log | tail -30; exit 1; }
	@sed -n '/^design /,$$p' $(HANDOFF_RUN)/handoff_arcs_$(HANDOFF_CORNER).log

.PHONY: handoff_arcs_all
handoff_arcs_all:
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) handoff_arcs HANDOFF_CORNER=$$corner || status=1; done; exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Rebuilds the frozen design from synthesis to GDS and the kit-update ECO on
# it, then runs the sign-off command and the project's own checks on each
# level in turn. check_banned holds the ECO to the kit update; the frozen
# design holds the banned cells by intent, so it is not checked there.
# SIGNOFF_FLAGS passes options such as --record or --release to both runs.
SIGNOFF_OUT     ?= build/signoff/$(TOP)
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco
SIGNOFF_FLAGS   ?=
OWN_CHECKS      ?= check_layout check_scan check_reset check_slvt check_passthrough eco_margin
ECO_OWN_CHECKS  ?= check_layout check_scan check_reset check_slvt check_passthrough check_banned

GRADE            := build/1g25
GRADE_THREADS    ?= 6
GRADE_SIGNOFF_OUT ?= build/signoff/$(TOP)_1g25
GRADE_OWN_CHECKS  ?= check_layout check_scan check_reset check_slvt check_passthrough check_banned

ECO2_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco2
ECO2_OWN_CHECKS  ?= check_layout check_scan check_reset check_slvt check_passthrough check_banned

SPARES_SIGNOFF_OUT ?= build/signoff/$(TOP)_spares
SPARES_OWN_CHECKS  ?= check_layout check_scan check_reset check_slvt check_passthrough check_banned check_spares

COMPACT             := build/compact
COMPACT_THREADS     ?= 8
COMPACT_SIGNOFF_OUT ?= build/signoff/$(TOP)_compact
COMPACT_OWN_CHECKS  ?= check_layout check_scan check_reset check_slvt check_passthrough check_banned

.PHONY: signoff_frozen signoff_eco signoff_1g25 signoff_compact signoff_eco2 signoff_spares grade compact release

# The levels' runs are independent once the ECO database is built, so
# make -j 4 signoff runs them side by side.
signoff: signoff_frozen signoff_eco signoff_1g25 signoff_compact signoff_eco2 signoff_spares

signoff_frozen: finish
	status=0; \
	signoff run signoff/$(TOP).toml -D flow=$(FLOW) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_ON=routed || status=1; \
	exit $$status

signoff_eco: eco eco_equivalence
	status=0; \
	signoff run signoff/$(TOP)_eco.toml -D flow=$(FLOW) -D eco=$(ECO) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) CHECK_ON=eco || status=1; \
	exit $$status

# The 1.25 GHz grade, from synthesis, held by its [frozen] table to the ECO
# database's ports, pins and outline
grade: $(KIT_VIEWS) $(PATCHED)/copies.done
	$(MAKE) LEVEL=1g25 FLOW=$(GRADE) FLOW_THREADS=$(GRADE_THREADS) finish

signoff_1g25: grade eco
	status=0; \
	signoff run signoff/$(TOP)_1g25.toml -D flow=$(GRADE) -D eco=$(ECO) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) LEVEL=1g25 FLOW=$(GRADE) -k $(GRADE_OWN_CHECKS) CHECK_ON=routed || status=1; \
	exit $$status

# The compact derivative, from synthesis in its own outline, held by its
# [frozen] table to the ECO database's ports and pin order
compact: $(KIT_VIEWS) $(PATCHED)/copies.done
	$(MAKE) LEVEL=compact FLOW=$(COMPACT) FLOW_THREADS=$(COMPACT_THREADS) finish

signoff_compact: compact eco
	status=0; \
	signoff run signoff/$(TOP)_compact.toml -D flow=$(COMPACT) -D eco=$(ECO) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) LEVEL=compact FLOW=$(COMPACT) -k $(COMPACT_OWN_CHECKS) CHECK_ON=routed || status=1; \
	exit $$status

# The iteration-monitor ECO on the kit-update ECO's routed database. The
# committed frozen table must list the cells that this build removed.
signoff_eco2: eco2 eco2_equivalence
	status=0; \
	python3 -B eco/eco2_frozen.py $(ECO2)/reports/eco2_removed.rpt --out $(ECO2)/frozen.toml \
	  && diff -u signoff/$(TOP)_eco2_frozen.toml $(ECO2)/frozen.toml || status=1; \
	signoff run signoff/$(TOP)_eco2.toml --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) LEVEL=eco2 -k $(ECO2_OWN_CHECKS) CHECK_ON=routed || status=1; \
	exit $$status

# The spare cells in release 1.3's database. The spare plan is checked with
# the level's own checks, on the spare database only.
signoff_spares: spares spares_equivalence
	status=0; \
	signoff run signoff/$(TOP)_spares.toml --out $(SPARES_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) LEVEL=spares -k $(SPARES_OWN_CHECKS) CHECK_ON=routed || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------
# Every level from synthesis, signed off with the release bars, with its own
# checks and the hand-off views of the delivered levels: the spare database,
# the grade, the derivative and the iteration-monitor ECO. Release 1.0's
# ECO database is no longer delivered. The four flows run side by side, the
# iteration-monitor ECO follows on the kit-update ECO's database and the
# spare stage on the iteration-monitor ECO's, and each level's views are
# compared with its layout at every corner. A sign-off run holds about
# 12 GB of its own beside 1 to 2 GB for each check in progress, so two run
# at a time at RELEASE_CHECKS checks each, and the next level starts as soon
# as one ends. The hand-off views are built beside them. The lock check
# finds the locked set only where the checkout stands beside it.
RELEASE_CHECKS ?= 5

release:
	$(MAKE) kit_update patched_copies
	$(MAKE) -j 4 finish eco eco_equivalence grade compact
	$(MAKE) eco2 eco2_equivalence
	$(MAKE) spares spares_equivalence
	status=0; \
	{ $(MAKE) LEVEL=spares handoff handoff_arcs_all && $(MAKE) LEVEL=1g25 FLOW=$(GRADE) handoff handoff_arcs_all && \
	  $(MAKE) LEVEL=compact FLOW=$(COMPACT) handoff handoff_arcs_all && \
	  $(MAKE) LEVEL=eco2 handoff handoff_arcs_all; } > build/release_handoff.log 2>&1 & views=$$!; \
	$(MAKE) -j 2 signoff_frozen signoff_eco signoff_1g25 signoff_compact signoff_eco2 signoff_spares \
	  SIGNOFF_FLAGS="--release -j $(RELEASE_CHECKS)" || status=1; \
	wait $$views || { tail -20 build/release_handoff.log; status=1; }; \
	exit $$status

# ---------------------------------------------------------------------------
# Kit-update ECO
# ---------------------------------------------------------------------------
# The update's views are derived from the installed kit into $(KIT). The ECO
# starts from the frozen routed database and never from a rerun of the flow.
include tools/eco.mk
include tools/eco2.mk
include tools/spares.mk

ECO_BASE  := eco/eco_settings.tcl eco/eco_libraries.tcl eco/eco_changes.tcl $(KIT_VIEWS) \
             flow/stage_reports.tcl $(FLOW_BASE) tools/eco.mk tools/eco_hook.tcl tools/eco_estimates.tcl $(SDC_FILES)

.PHONY: kit_update eco_map eco_route eco_repair eco eco_picture eco_equivalence

kit_update: $(KIT)/rcx_patterns.rules

$(KIT)/kit.inputs: FORCE
	@$(call stamp,eco/kit_update.py)
$(KIT_VIEWS) &: $(KIT)/kit.inputs
	python3 -B eco/kit_update.py --out $(KIT)

# Runs one ECO stage: script, input database, output database
define eco_stage
	@mkdir -p $(ECO)/logs $(ECO)/reports
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) KIT_UPDATE=$(KIT) FLOW_REPORTS=$(ECO)/reports \
	  FLOW_VIEWS=$(ECO)/views $(ECO_LAYOUT) eco/$(1).tcl > $(ECO)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO)/logs/$(1).log; exit 1; }
	@grep -h '^[a-z_ ]*:' $(ECO)/logs/$(1).log | grep -v '^\[' | tail -40 || true
endef

eco_map:   $(ECO)/1_eco_map.odb
eco_route: $(ECO)/2_eco_route.odb
eco_repair: $(ECO)/3_eco_repair.odb
eco:       $(ECO_FINAL)/$(TOP).gds eco_picture

$(ECO)/eco_map.inputs: $(FINAL)/$(TOP).def $(KIT)/rcx_patterns.rules FORCE
	@$(call stamp,$(FINAL)/$(TOP).odb eco/eco_map.tcl eco/cell_map.tsv $(ECO_BASE))
$(ECO)/1_eco_map.odb: $(ECO)/eco_map.inputs
	$(call eco_stage,eco_map,$(FINAL)/$(TOP).odb,$@)

$(ECO)/eco_route.inputs: $(ECO)/1_eco_map.odb FORCE
	@$(call stamp,$(ECO)/1_eco_map.odb eco/eco_route.tcl $(ECO_BASE))
$(ECO)/2_eco_route.odb: $(ECO)/eco_route.inputs
	$(call eco_stage,eco_route,$(ECO)/1_eco_map.odb,$@)

$(ECO)/eco_repair.inputs: $(ECO)/2_eco_route.odb FORCE
	@$(call stamp,$(ECO)/2_eco_route.odb eco/eco_repair.tcl $(ECO_BASE))
$(ECO)/3_eco_repair.odb: $(ECO)/eco_repair.inputs
	$(call eco_stage,eco_repair,$(ECO)/2_eco_route.odb,$@)

$(ECO)/eco_finish.inputs: $(ECO)/3_eco_repair.odb FORCE
	@$(call stamp,$(ECO)/3_eco_repair.odb eco/eco_finish.tcl $(ECO_BASE))
$(ECO_FINAL)/$(TOP).def: $(ECO)/eco_finish.inputs
	@mkdir -p $(ECO_FINAL)
	$(call eco_stage,eco_finish,$(ECO)/3_eco_repair.odb,$(ECO_FINAL)/$(TOP).odb)

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/gds_merge.py
	FLOW_DEF=$< FLOW_GDS=$@ klayout -zz -r flow/gds_merge.py > $(ECO)/logs/gds_merge.log 2>&1 \
	  || { tail -20 $(ECO)/logs/gds_merge.log; exit 1; }
	@tail -3 $(ECO)/logs/gds_merge.log

eco_picture: $(ECO_FINAL)/$(TOP)_routed.png

# The ECO netlist proved equal to the frozen netlist
eco_equivalence: $(ECO)/equivalence.pass

$(ECO)/equivalence.inputs: $(ECO_FINAL)/$(TOP).def FORCE
	@$(call stamp,$(FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).v tools/equivalence_netlists.sh)
$(ECO)/equivalence.pass: $(ECO)/equivalence.inputs
	$(EQUIVALENCE_NETLISTS) $(ECO)/equivalence $(FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).v $(TOP)
	@touch $@

$(ECO_FINAL)/$(TOP)_routed.png: $(ECO_FINAL)/$(TOP).def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(ECO)/logs/routed_picture.log 2>&1

# ---------------------------------------------------------------------------
# Picture, checks and equivalence
# ---------------------------------------------------------------------------
picture: $(FLOW)/$(TOP)_placed.png

$(FLOW)/$(TOP)_placed.png: $(FLOW)/6_detail_place.odb flow/picture.tcl
	FLOW_DEF=$(FLOW)/$(TOP)_placed.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

check_floorplan: $(FLOW)/6_detail_place.odb
	CHECK_DESIGN=$(FLOW)/$(TOP)_placed.def CHECK_NETLIST=$(FLOW)/synth/$(TOP).v \
	  openroad -exit -no_init scripts/check_floorplan.tcl

equivalence: $(FLOW)/equivalence.pass

$(FLOW)/equivalence.inputs: $(FLOW)/5_scan_stitch.odb FORCE
	@$(call stamp,$(FLOW)/5_scan_stitch.odb $(RTL_FILES) tools/equivalence.sh)
$(FLOW)/equivalence.pass: $(FLOW)/equivalence.inputs
	$(EQUIVALENCE) $(FLOW)/equivalence $(FLOW)/5_scan_stitch.v $(FLOW)/synth/stages $(TOP) $(RTL_FILES)
	@touch $@

# Synthesis through global placement and scan stitching, with the stage
# checks and the equivalence proof
ci-place: scan_stitch equivalence

clean:
	rm -rf $(FLOW)

FORCE:

# ---------------------------------------------------------------------------
# Iteration-monitor ECO
# ---------------------------------------------------------------------------
# A functional change on release 1.0's routed ECO database. The patched RTL
# is synthesized with release 1.0's settings on the updated kit, the fan-in
# cones of the changed registers are copied into the database, and the
# changed nets are routed, repaired and routed again. Routing, finishing
# and the GDS merge are the kit-update ECO's own stages.
ECO2         := build/eco2
ECO2_PATCHES := eco/iter_monitor_rtl.patch eco/iter_monitor_tb.patch $(RESET_PATCHES)
ECO2_FINAL   := $(ECO2)/final
ECO2_CONES   := $(ECO2)/cones/cones.txt
ECO2_BASE    := eco/eco2_settings.tcl eco/eco2_netlist.tcl tools/eco2.mk tools/eco2_hook.tcl $(ECO_BASE)

ifneq ($(LEVEL),eco2)
.PHONY: eco2 eco2_synth eco2_insert eco2_route eco2_repair eco2_picture

# Runs one stage on the iteration-monitor ECO: script, input database, output database
define eco2_stage
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) KIT_UPDATE=$(KIT) FLOW_REPORTS=$(ECO2)/reports \
	  FLOW_VIEWS=$(ECO2)/views ECO2_CONES=$(ECO2_CONES) FLOW_LEVEL_SETTINGS=eco/eco2_settings.tcl FLOW_KIT=$(KIT) \
	  FLOW_FLAVOURS="L R" $(ECO2_LAYOUT) eco/$(1).tcl > $(ECO2)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO2)/logs/$(1).log; exit 1; }
	@grep -h '^[a-z_0-9 ]*:' $(ECO2)/logs/$(1).log | grep -v '^\[' | tail -60 || true
endef

eco2_synth: $(KIT_VIEWS)
	$(MAKE) LEVEL=eco2 synth

eco2_insert: $(ECO2)/1_eco2_insert.odb
eco2_route:  $(ECO2)/2_eco_route.odb
eco2_repair: $(ECO2)/3_eco2_repair.odb
eco2:        $(ECO2_FINAL)/$(TOP).gds eco2_picture

$(ECO2)/cones.inputs: eco2_synth FORCE
	@$(call stamp,$(ECO2)/synth/$(TOP).v eco/eco2_cones.py eco/eco2_settings.tcl)
$(ECO2_CONES): $(ECO2)/cones.inputs
	python3 -B eco/eco2_cones.py $(ECO2)/synth/$(TOP).v --settings eco/eco2_settings.tcl --out $@

$(ECO2)/eco2_insert.inputs: $(ECO_FINAL)/$(TOP).def $(ECO2_CONES) FORCE
	@$(call stamp,$(ECO_FINAL)/$(TOP).odb $(ECO2_CONES) eco/eco2_insert.tcl $(ECO2_BASE))
$(ECO2)/1_eco2_insert.odb: $(ECO2)/eco2_insert.inputs
	$(call eco2_stage,eco2_insert,$(ECO_FINAL)/$(TOP).odb,$@)

$(ECO2)/eco_route.inputs: $(ECO2)/1_eco2_insert.odb FORCE
	@$(call stamp,$(ECO2)/1_eco2_insert.odb eco/eco_route.tcl $(ECO2_BASE))
$(ECO2)/2_eco_route.odb: $(ECO2)/eco_route.inputs
	$(call eco2_stage,eco_route,$(ECO2)/1_eco2_insert.odb,$@)

$(ECO2)/eco2_repair.inputs: $(ECO2)/2_eco_route.odb FORCE
	@$(call stamp,$(ECO2)/2_eco_route.odb eco/eco2_repair.tcl $(ECO2_BASE))
$(ECO2)/3_eco2_repair.odb: $(ECO2)/eco2_repair.inputs
	$(call eco2_stage,eco2_repair,$(ECO2)/2_eco_route.odb,$@)

$(ECO2)/eco_finish.inputs: $(ECO2)/3_eco2_repair.odb FORCE
	@$(call stamp,$(ECO2)/3_eco2_repair.odb eco/eco_finish.tcl $(ECO2_BASE))
$(ECO2_FINAL)/$(TOP).def: $(ECO2)/eco_finish.inputs
	@mkdir -p $(ECO2_FINAL)
	$(call eco2_stage,eco_finish,$(ECO2)/3_eco2_repair.odb,$(ECO2_FINAL)/$(TOP).odb)

$(ECO2_FINAL)/$(TOP).gds: $(ECO2_FINAL)/$(TOP).def flow/gds_merge.py
	FLOW_DEF=$< FLOW_GDS=$@ klayout -zz -r flow/gds_merge.py > $(ECO2)/logs/gds_merge.log 2>&1 \
	  || { tail -20 $(ECO2)/logs/gds_merge.log; exit 1; }
	@tail -3 $(ECO2)/logs/gds_merge.log

eco2_picture: $(ECO2_FINAL)/$(TOP)_routed.png

# Hand-off views of the ECO database, as for the other levels
.PHONY: handoff_eco2
handoff_eco2: eco2
	$(MAKE) LEVEL=eco2 handoff

# The ECO netlist proved equal to the patched RTL
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dtmb_fec_eco2.json"))["files"]))')

.PHONY: eco2_equivalence
eco2_equivalence: $(ECO2)/equivalence.pass

$(ECO2)/equivalence.inputs: $(ECO2_FINAL)/$(TOP).def FORCE
	@$(call stamp,$(ECO2_FINAL)/$(TOP).v $(ECO2_RTL_FILES) tools/equivalence.sh)
$(ECO2)/equivalence.pass: $(ECO2)/equivalence.inputs
	$(EQUIVALENCE) $(ECO2)/equivalence $(ECO2_FINAL)/$(TOP).v $(ECO2)/synth/stages $(TOP) $(ECO2_RTL_FILES)
	@touch $@

$(ECO2_FINAL)/$(TOP)_routed.png: $(ECO2_FINAL)/$(TOP).def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(ECO2)/logs/routed_picture.log 2>&1
endif

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Groups of spare cells placed into the iteration-monitor ECO's routed
# database, with no start cell moved and no existing wire changed. The grid
# comes from the floorplan and the frozen layout's first global route, the
# tie nets are routed in a scratch session and spliced in, and the
# kit-update ECO's finishing step fills the rows again.
SPARES         := build/spares
SPARES_FINAL   := $(SPARES)/final
SPARES_GRID    := $(SPARES)/grid.txt
SPARES_WIRES   := $(SPARES)/tie_wires.txt
SPARES_BASE    := eco/spares_settings.tcl tools/spares.mk tools/spares_hook.tcl $(ECO2_BASE)
SPARES_CONGESTION := build/flow/reports/congestion.rpt

ifneq ($(LEVEL),spares)
.PHONY: spares spares_grid spares_place spares_route spares_splice spares_picture spares_equivalence

# Runs one step of the spare stage: script, input database, output database
define spares_stage
	@mkdir -p $(SPARES)/logs $(SPARES)/reports
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) KIT_UPDATE=$(KIT) FLOW_REPORTS=$(SPARES)/reports \
	  FLOW_VIEWS=$(SPARES)/views SPARES_GRID=$(SPARES_GRID) SPARES_WIRES=$(SPARES_WIRES) \
	  SPARES_CONGESTION=$(SPARES_CONGESTION) FLOW_LEVEL_SETTINGS=eco/eco2_settings.tcl FLOW_KIT=$(KIT) \
	  FLOW_FLAVOURS="L R" $(SPARES_LAYOUT) eco/$(1).tcl > $(SPARES)/logs/$(1).log 2>&1 \
	  || { tail -40 $(SPARES)/logs/$(1).log; exit 1; }
	@grep -h '^[a-z_0-9 ]*:' $(SPARES)/logs/$(1).log | grep -v '^\[' | tail -60 || true
endef

spares_grid:   $(SPARES_GRID)
spares_place:  $(SPARES)/1_spares_place.odb
spares_route:  $(SPARES_WIRES)
spares_splice: $(SPARES)/3_spares_splice.odb
spares:        $(SPARES_FINAL)/$(TOP).gds spares_picture

$(SPARES)/grid.inputs: $(ECO2_FINAL)/$(TOP).def FORCE
	@$(call stamp,$(ECO2_FINAL)/$(TOP).odb $(SPARES_CONGESTION) eco/spares_grid.tcl $(SPARES_BASE))
$(SPARES_GRID): $(SPARES)/grid.inputs
	$(call spares_stage,spares_grid,$(ECO2_FINAL)/$(TOP).odb,$@)

$(SPARES)/place.inputs: $(SPARES_GRID) FORCE
	@$(call stamp,$(ECO2_FINAL)/$(TOP).odb $(SPARES_GRID) eco/spares_place.tcl $(SPARES_BASE))
$(SPARES)/1_spares_place.odb: $(SPARES)/place.inputs
	$(call spares_stage,spares_place,$(ECO2_FINAL)/$(TOP).odb,$@)

$(SPARES)/route.inputs: $(SPARES)/1_spares_place.odb FORCE
	@$(call stamp,$(SPARES)/1_spares_place.odb eco/spares_route.tcl $(SPARES_BASE))
$(SPARES_WIRES): $(SPARES)/route.inputs
	$(call spares_stage,spares_route,$(SPARES)/1_spares_place.odb,$(SPARES)/2_spares_scratch.odb)

$(SPARES)/splice.inputs: $(SPARES_WIRES) FORCE
	@$(call stamp,$(SPARES)/1_spares_place.odb $(SPARES_WIRES) eco/spares_splice.tcl $(SPARES_BASE))
$(SPARES)/3_spares_splice.odb: $(SPARES)/splice.inputs
	$(call spares_stage,spares_splice,$(SPARES)/1_spares_place.odb,$@)

$(SPARES)/eco_finish.inputs: $(SPARES)/3_spares_splice.odb FORCE
	@$(call stamp,$(SPARES)/3_spares_splice.odb eco/eco_finish.tcl $(SPARES_BASE))
$(SPARES_FINAL)/$(TOP).def: $(SPARES)/eco_finish.inputs
	@mkdir -p $(SPARES_FINAL)
	$(call spares_stage,eco_finish,$(SPARES)/3_spares_splice.odb,$(SPARES_FINAL)/$(TOP).odb)

$(SPARES_FINAL)/$(TOP).gds: $(SPARES_FINAL)/$(TOP).def flow/gds_merge.py
	FLOW_DEF=$< FLOW_GDS=$@ klayout -zz -r flow/gds_merge.py > $(SPARES)/logs/gds_merge.log 2>&1 \
	  || { tail -20 $(SPARES)/logs/gds_merge.log; exit 1; }
	@tail -3 $(SPARES)/logs/gds_merge.log

spares_picture: $(SPARES_FINAL)/$(TOP)_routed.png

$(SPARES_FINAL)/$(TOP)_routed.png: $(SPARES_FINAL)/$(TOP).def flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(SPARES)/logs/routed_picture.log 2>&1

# The netlist with spares proved equal to the patched RTL
spares_equivalence: $(SPARES)/equivalence.pass

$(SPARES)/equivalence.inputs: $(SPARES_FINAL)/$(TOP).def FORCE
	@$(call stamp,$(SPARES_FINAL)/$(TOP).v $(ECO2_RTL_FILES) tools/equivalence.sh)
$(SPARES)/equivalence.pass: $(SPARES)/equivalence.inputs
	$(EQUIVALENCE) $(SPARES)/equivalence $(SPARES_FINAL)/$(TOP).v $(ECO2)/synth/stages $(TOP) $(ECO2_RTL_FILES)
	@touch $@
endif

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------
# rtl/ and tb/ stay as frozen. A level with a changed RTL builds and tests
# copies of them with patches of eco/ applied: the grade and the derivative
# the ready-in-reset patches in build/patched, the iteration-monitor ECO
# and the spare cells the ITER_MONITOR patches and then the same ones in
# build/eco2. Each patch must apply exactly to the frozen files on its own
# (no offset or fuzz), and the series in its order without fuzz, so a patch
# that no longer matches stops the build.
# Copies with a patch series applied: folder, patches
define patched_copies
	rm -rf $(1)/rtl $(1)/tb $(1)/frozen
	mkdir -p $(1)/frozen
	cp -r rtl tb $(1)/
	cp -r rtl tb $(1)/frozen/
	for patch in $(2); do \
	  name=$$(basename $$patch .patch); \
	  patch -p1 -F0 -N --batch --dry-run -d $(1)/frozen < $$patch > $(1)/$$name.frozen.log 2>&1 \
	    || { cat $(1)/$$name.frozen.log; exit 1; }; \
	  if grep -q 'offset\|fuzz' $(1)/$$name.frozen.log; then \
	    cat $(1)/$$name.frozen.log; echo "$$patch applies to the frozen files only with an offset"; exit 1; \
	  fi; \
	  patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(1) < $$patch > $(1)/$$name.log 2>&1 \
	    || { cat $(1)/$$name.log; exit 1; }; \
	done
	rm -rf $(1)/frozen
	touch $@
endef

.PHONY: eco2_copies patched_copies
eco2_copies: $(ECO2)/copies.done
patched_copies: $(PATCHED)/copies.done

$(ECO2)/copies.inputs: FORCE
	@$(call stamp,$(sort $(wildcard rtl/*.sv rtl/generated/*.sv tb/*.sv)) $(ECO2_PATCHES))
$(ECO2)/copies.done: $(ECO2)/copies.inputs
	$(call patched_copies,$(ECO2),$(ECO2_PATCHES))

$(PATCHED)/copies.inputs: FORCE
	@$(call stamp,$(sort $(wildcard rtl/*.sv rtl/generated/*.sv tb/*.sv)) $(RESET_PATCHES))
$(PATCHED)/copies.done: $(PATCHED)/copies.inputs
	$(call patched_copies,$(PATCHED),$(RESET_PATCHES))

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# Checks that the sign-off command does not make. They run on the placed
# database by default and on the routed one with CHECK_ON=routed. eco_margin
# always reads the placed database, because the reserve is set before freeze.
# check_banned holds an ECO database to the kit update; on the frozen design
# it gives the count of cells that the ECO must map, and fails.
CHECKS      := $(FLOW)/checks
CHECK_ON    ?= placed
CHECK_SYNTH ?= $(FLOW)/synth/$(TOP).v
SRAM_MODELS := models/fakeram7_64x256.sv models/fakeram_256x128.sv
CHECK_TOOL   = openroad -exit -no_init -threads $(FLOW_THREADS)

ifeq ($(CHECK_ON),routed)
CHECK_NETLIST := $(FLOW)/final/$(TOP).v
CHECK_DEF     := $(FLOW)/final/$(TOP).def
CHECK_GDS     := $(FLOW)/final/$(TOP).gds
CHECK_KIT     := $(CHECK_LEVEL)
else ifeq ($(CHECK_ON),eco)
CHECKS        := $(ECO)/checks
CHECK_NETLIST := $(ECO_FINAL)/$(TOP).v
CHECK_DEF     := $(ECO_FINAL)/$(TOP).def
CHECK_GDS     := $(ECO_FINAL)/$(TOP).gds
CHECK_KIT     := CHECK_KIT=$(KIT)
else
CHECK_NETLIST := $(FLOW)/6_detail_place.v
CHECK_DEF     := $(FLOW)/$(TOP)_placed.def
CHECK_GDS     :=
CHECK_KIT     := $(CHECK_LEVEL)
endif

# ECO reserve from the specification (section 13): setup margin in ps and free
# row area in um2. eco_margin fails while either is empty.
ECO_SETUP_MARGIN ?= 50
ECO_FREE_AREA    ?= 5000

# Runs an OpenROAD check script with its log in $(CHECKS): script, settings
define own_check
	@mkdir -p $(CHECKS)
	$(2) $(CHECK_TOOL) $(1) > $(CHECKS)/$(notdir $(basename $(1))).log 2>&1 \
	  || { grep -v WARNING $(CHECKS)/$(notdir $(basename $(1))).log | tail -30; exit 1; }
	@sed -n '/^design\|^outline/,$$p' $(CHECKS)/$(notdir $(basename $(1))).log
endef

.PHONY: own_checks check_layout check_scan check_reset check_slvt check_passthrough check_banned check_spares eco_margin

own_checks: check_layout check_scan check_reset check_slvt check_passthrough check_banned eco_margin

check_layout:
	$(call own_check,scripts/check_floorplan.tcl,CHECK_DESIGN=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_SYNTH))

check_scan:
	@mkdir -p $(CHECKS)/scan
	python3 -B scripts/scan_chains.py $(CHECK_NETLIST) $(CHECKS)/scan/chains.args
	$(SIMULATION) $(CHECKS)/scan scan_shift_tb --cells $(CHECK_NETLIST) $(SRAM_MODELS) tests/gate/scan_shift_tb.sv \
	  $$(cat $(CHECKS)/scan/chains.args)

check_reset:
	$(SIMULATION) $(CHECKS)/reset_rtl reset_tb $(RTL_FILES) models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) tests/gate/reset_tb.sv
	$(SIMULATION) $(CHECKS)/reset_netlist reset_tb --cells $(CHECK_NETLIST) $(SRAM_MODELS) tests/gate/reset_tb.sv

check_slvt:
	python3 -B scripts/check_slvt.py $(CHECK_NETLIST)

# Hop figures that the integration notes give the chip for each level, in
# ps: time left to the top at SS and lateness of clk_fab allowed at FF
HOP_LEVEL              := $(if $(filter eco,$(CHECK_ON)),eco,$(LEVEL))
PASS_HOP_frozen        := 787.7
PASS_LATENESS_frozen   := 66.8
PASS_HOP_eco           := 757.2
PASS_LATENESS_eco      := 75.8
PASS_HOP_eco2          := 757.2
PASS_LATENESS_eco2     := 75.8
PASS_HOP_spares        := 757.2
PASS_LATENESS_spares   := 75.7
PASS_HOP_1g25          := 781.2
PASS_LATENESS_1g25     := 93.5
PASS_HOP_compact       := 784.4
PASS_LATENESS_compact  := 89.7

check_passthrough:
	$(call own_check,scripts/check_passthrough.tcl,CHECK_DESIGN=$(CHECK_DEF) CHECK_SPEF=$(CHECKS)/passthrough.spef $(CHECK_KIT) \
	  CHECK_HOP=$(PASS_HOP_$(HOP_LEVEL)) CHECK_LATENESS=$(PASS_LATENESS_$(HOP_LEVEL)))

check_banned:
	python3 -B scripts/check_banned.py $(CHECK_NETLIST)
	$(if $(CHECK_GDS),python3 -B scripts/check_banned.py $(CHECK_GDS))

# The spare plan, on the spare database only: grid points served, the
# group mix, ties and open outputs
check_spares:
	$(call own_check,scripts/check_spares.tcl,CHECK_DESIGN=$(CHECK_DEF) CHECK_GRID=$(SPARES_GRID))

eco_margin:
	$(call own_check,scripts/eco_margin.tcl,CHECK_DESIGN=$(FLOW)/$(TOP)_placed.def \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FREE_AREA=$(ECO_FREE_AREA))
