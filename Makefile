# Juneau-CFR engine build

DESIGN    := cfr_engine
BUILD     ?= build/$(DESIGN)
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export BUILD FLOW_HOME RTL_FILES

OPENROAD := openroad -exit -no_init -threads 8
YOSYS    := yosys
.DELETE_ON_ERROR:

COMMON := flow/settings.tcl flow/common.tcl
SDC    := constraints/func.sdc constraints/cfr_engine.sdc
LOGS   := $(BUILD)/logs

.PHONY: all synth floorplan pdn place detail-place image ci-flow check-floorplan early clean FORCE

all: detail-place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
detail-place: $(BUILD)/3_detail.odb $(BUILD)/3_detail.png
image: $(BUILD)/3_detail.png

# Input stamps
# A stamp holds the SHA-256 of a stage's inputs and is rewritten only when they differ, so that
# a stage reruns when the content of its inputs changes and not when only their dates do.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/synth.inputs: flow/settings.tcl flow/synth.tcl $(RTL_FILES) FORCE
	$(stamp)
$(BUILD)/floorplan.inputs: $(COMMON) flow/floorplan.tcl $(BUILD)/synth.v FORCE
	$(stamp)
$(BUILD)/pdn.inputs: $(COMMON) flow/pdn.tcl $(BUILD)/1_floorplan.odb FORCE
	$(stamp)
$(BUILD)/place.inputs: $(COMMON) flow/place.tcl $(SDC) $(BUILD)/2_pdn.odb FORCE
	$(stamp)
$(BUILD)/detail.inputs: $(COMMON) flow/detail_place.tcl $(SDC) $(BUILD)/3_place.odb FORCE
	$(stamp)
$(BUILD)/image.inputs: $(COMMON) flow/image.tcl $(BUILD)/3_detail.odb FORCE
	$(stamp)

# Stages
# Each runs one script, keeps its full log and prints its report.
define run_stage
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -n 30 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(BUILD)/synth_vt.txt

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/1_floorplan.rpt

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/3_place.rpt

$(BUILD)/3_detail.odb: $(BUILD)/detail.inputs
	$(call run_stage,detail-place,$(OPENROAD) flow/detail_place.tcl)
	@cat $(BUILD)/3_detail.rpt

# The GUI draws without a display on Qt's offscreen platform.
$(BUILD)/3_detail.png: $(BUILD)/image.inputs
	$(call run_stage,image,QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 8 flow/image.tcl)

# Checks
# The keep-outs are judged on the legalized placement, so CI goes on to detailed placement.
ci-flow: check-floorplan

check-floorplan: $(BUILD)/3_detail.odb
	scripts/check_floorplan $(BUILD)/1_floorplan.odb $(BUILD)/3_detail.odb

early: $(BUILD)/3_detail.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_detail.odb

clean:
	rm -rf $(BUILD)

FORCE:
