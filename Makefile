# ---------------------------------------------------------------------------
# Makefile : synthesis and layout of dtmb_fec
# ---------------------------------------------------------------------------

include tools/tools.mk

TOP          := dtmb_fec
FLOW         ?= build/flow
FLOW_THREADS ?= 4
export FLOW_THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_BASE := flow/settings.tcl flow/libraries.tcl tools/tools.mk tools/stage_hook.tcl

.PHONY: all synth floorplan power_grid scan_swap global_place scan_stitch place \
        picture check_floorplan equivalence ci-place clean FORCE

all: place check_floorplan

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage is redone for new content, never for a new file date.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
# Runs one layout stage: script, input checkpoint, output checkpoint
define layout_stage
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_REPORTS=$(FLOW)/reports \
	  $(LAYOUT) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 || { tail -40 $(FLOW)/logs/$(1).log; exit 1; }
	@grep -h '^[a-z_ ]*:' $(FLOW)/logs/$(1).log | grep -v '^\[' | tail -20 || true
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(FLOW)/synth/$(TOP).v

$(FLOW)/synth.inputs: FORCE
	@$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk design.json)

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
