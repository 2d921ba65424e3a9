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

# Release 1.1, a functional ECO on release 1.0.1's final database
ECO_PATCHES := $(sort $(wildcard eco/release-1.1/*.patch))
ECO_BUILD   ?= build/$(DESIGN)_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_RUN      = env BUILD=$(ECO_BUILD) ECO_START_BUILD=$(BUILD)
ECO_LOGS    := $(ECO_BUILD)/logs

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
	@mkdir -p $(or $(3),$(LOGS))
	@echo "$(1): running, log in $(or $(3),$(LOGS))/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(or $(3),$(LOGS))/$(1).log 2>&1; then tail -n 30 $(or $(3),$(LOGS))/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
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

# Continuous integration
# The sign-off tool's function checks and the flow through placement are independent, so
# `make -j 2 ci` runs them side by side: the tool with 4 cores, OpenROAD with 8.
.PHONY: ci ci-function ci-model ci-cases ci-stage-balance ci-check-vt ci-eco-bench ci-make-plan

ci: ci-model ci-cases lint four-state ci-function ci-flow early ci-stage-balance ci-check-vt ci-eco-bench ci-make-plan
	@echo "ci: all checks passed"

# The plans of make signoff and make views on this checkout
# make -n fails where a stage reads a file that no rule makes, which a build otherwise shows only
# when it reaches that stage (make signoff once stopped the ECO so, with release 1.0.1 built).
ci-make-plan:
	$(MAKE) --no-print-directory -n signoff views > /dev/null
	$(MAKE) --no-print-directory -n views RELEASE=1.0.1 > /dev/null
	@echo "ci-make-plan: the plans of make signoff and make views have a rule for every file"

# The bench of release 1.1 on its patched RTL
# The ECO configuration includes the frozen check's exceptions, which the ECO stage writes; the
# function checks do not read them, so CI gives it a list with the fill pattern alone.
ci-eco-bench: $(ECO_SRC)/design.json
	@test -f $(ECO_BUILD)/frozen_removed.toml || \
		printf "# Written by make ci-eco-bench for the function checks alone\n[frozen]\nexcept = ['FILLER_N_*']\n" \
		> $(ECO_BUILD)/frozen_removed.toml
	signoff run signoff/$(DESIGN)_eco.toml --only design,bench --out build/signoff/ci-eco -j 4

# Project checks on the placed database; a miss passes only while signoff/pending lists it.
ci-stage-balance: $(BUILD)/3_detail.odb
	scripts/listed stage_balance scripts/stage_balance.tcl $(BUILD)/3_detail.odb

ci-check-vt: $(BUILD)/3_detail.odb
	scripts/listed check_vt scripts/check_vt $(BUILD)/3_detail.odb

ci-model:
	$(PYTHON) model/check_model.py

# Regenerate the cases and compare them with the committed ones.
ci-cases:
	@rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 4

# Back end
# Stages from scan stitching to the streamed layout, each reading the database of the one before.
.PHONY: scan cts groute droute eco final views signoff signoff-1.0.1

scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_groute.odb
droute: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

$(BUILD)/scan.inputs: $(COMMON) flow/scan.tcl $(SDC) $(BUILD)/3_detail.odb FORCE
	$(stamp)

$(BUILD)/3_scan.odb: $(BUILD)/scan.inputs
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)
	@cat $(BUILD)/3_scan.rpt

# Project checks
.PHONY: stage-balance four-state lint check-vt

stage-balance: $(BUILD)/3_detail.odb
	scripts/stage_balance.tcl $(BUILD)/3_detail.odb

four-state:
	scripts/four_state_sim

lint:
	verilator --lint-only -Wall --top-module $(DESIGN) tb/lint.vlt tb/models/ICGx1_ASAP7_75t_L.v \
		-f rtl/macro_models/files.f -f rtl/files.f

check-vt: $(BUILD)/3_detail.odb
	scripts/check_vt $(BUILD)/3_detail.odb

$(BUILD)/cts.inputs: $(COMMON) flow/cts.tcl $(SDC) $(BUILD)/3_scan.odb FORCE
	$(stamp)

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/4_cts.rpt

$(BUILD)/groute.inputs: $(COMMON) flow/groute.tcl $(SDC) $(BUILD)/4_cts.odb FORCE
	$(stamp)

$(BUILD)/5_1_groute.odb: $(BUILD)/groute.inputs
	$(call run_stage,groute,$(OPENROAD) flow/groute.tcl)
	@cat $(BUILD)/5_1_groute.rpt

$(BUILD)/droute.inputs: $(COMMON) flow/droute.tcl $(SDC) $(BUILD)/5_1_groute.odb FORCE
	$(stamp)

$(BUILD)/5_2_route.odb: $(BUILD)/droute.inputs
	$(call run_stage,droute,$(OPENROAD) flow/droute.tcl)
	@cat $(BUILD)/5_2_route.rpt

$(BUILD)/eco.inputs: $(COMMON) flow/eco.tcl $(SDC) $(BUILD)/5_2_route.odb FORCE
	$(stamp)

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.inputs
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)
	@cat $(BUILD)/5_3_eco.rpt

$(BUILD)/final.inputs: $(COMMON) flow/final.tcl flow/stream_gds.py $(SDC) $(BUILD)/5_3_eco.odb FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(BUILD)/final.inputs
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)
	@cat $(BUILD)/6_final.rpt

$(BUILD)/final_image.inputs: $(COMMON) flow/final_image.tcl $(BUILD)/6_final.gds FORCE
	$(stamp)

$(BUILD)/6_final.png: $(BUILD)/final_image.inputs
	$(call run_stage,final-image,QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 8 flow/final_image.tcl)

# Hand-off views
# Each corner's Liberty and parasitics and each mode's SDC are written in an OpenROAD session
# of its own, then a last session writes the LEF, netlist and tables, and the views are read
# back and checked. make views writes release 1.1's; make views RELEASE=1.0.1 writes 1.0.1's.
RELEASE ?= 1.1
views: $(if $(filter 1.0.1,$(RELEASE)),$(BUILD),$(ECO_BUILD))/views/$(DESIGN).lef

# The final stage writes its database, parasitics and netlist with the GDS, and the scan stage
# writes the chain list, which the ECO of release 1.1 reads.
$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.v: $(BUILD)/6_final.gds ;
$(BUILD)/scan_chains.tsv: $(BUILD)/3_scan.odb ;

# Rules of one release's views: its build folder, and the stage-balance script of its tree
# The stage table is timed when make signoff has not written it yet, and kept when the spread
# misses its limit, which make signoff judges.
define view_rules
$(1)/6_final_stages.csv: $(1)/6_final.odb $(1)/6_final.spef
	@mkdir -p $(1)/logs
	@rm -f $$@
	@echo "stage-table: running, log in $(1)/logs/stage-table.log"
	@env BUILD=$(abspath $(1)) $(2) $(1)/6_final.odb $(1)/6_final.spef > $(1)/logs/stage-table.log 2>&1; \
	if ! grep -q '^stage_balance: \(PASS\|FAIL\)' $(1)/logs/stage-table.log || [ ! -s $$@ ]; then \
		tail -n 30 $(1)/logs/stage-table.log; echo "stage-table: FAILED"; exit 1; fi; \
	tail -n 1 $(1)/logs/stage-table.log

$(1)/views.inputs: $(COMMON) flow/views.tcl flow/abstract.tcl flow/stages.tcl scripts/check_views scripts/ring_hold $(SDC) \
		constraints/shift.sdc $(1)/6_final.odb $(1)/6_final.spef $(1)/6_final_stages.csv FORCE
	$$(stamp)

$(1)/views/$(DESIGN).lef: $(1)/views.inputs
	$$(call run_stage,views-ss,env BUILD=$(1) VIEW_CORNER=SS $(OPENROAD) flow/views.tcl,$(1)/logs)
	$$(call run_stage,views-ff,env BUILD=$(1) VIEW_CORNER=FF $(OPENROAD) flow/views.tcl,$(1)/logs)
	$$(call run_stage,views-func-sdc,env BUILD=$(1) VIEW_MODE=func $(OPENROAD) flow/views.tcl,$(1)/logs)
	$$(call run_stage,views-shift-sdc,env BUILD=$(1) VIEW_MODE=shift $(OPENROAD) flow/views.tcl,$(1)/logs)
	$$(call run_stage,abstract,env BUILD=$(1) $(OPENROAD) flow/abstract.tcl,$(1)/logs)
	$$(call run_stage,views-check,scripts/check_views $(1)/views,$(1)/logs)
	@grep '^check_views' $(1)/logs/views-check.log
	$$(call run_stage,ring-hold,scripts/ring_hold $(1)/views,$(1)/logs)
	@grep '^ring_hold' $(1)/logs/ring-hold.log
endef
$(eval $(call view_rules,$(BUILD),scripts/stage_balance.tcl))
$(eval $(call view_rules,$(ECO_BUILD),$(ECO_SRC)/scripts/stage_balance.tcl))

# Sign-off
# Every check runs even when one before it fails, and the target fails if any did.
define signoff_check
	echo "$(1): running, log in $(LOGS)/signoff_$(1).log"; \
	if $(2) > $(LOGS)/signoff_$(1).log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	echo "$(1): $$result"; \
	printf '%-16s %-5s %s\n' $(1) $$result "$$(tail -n 1 $(LOGS)/signoff_$(1).log)" >> $(BUILD)/signoff_summary.txt;
endef

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run (commit it afterwards).
SIGNOFF_ARGS ?=

# RUN names the run record that the stage table belongs to (make signoff RUN=2026-12-25-release).
RUN ?=
export RUN_NAME = $(RUN)

# make signoff builds release 1.0.1 and then the ECO of release 1.1, and judges both; the sign-off
# of 1.0.1 runs beside the ECO stages, which need only its final database.
signoff:
	@$(MAKE) --no-print-directory -k -j 2 signoff-1.0.1 eco-signoff

signoff-1.0.1: $(BUILD)/6_final.gds $(BUILD)/6_final.png
	@failed=0; \
	mkdir -p $(LOGS); \
	rm -f $(BUILD)/signoff_summary.txt; \
	$(call signoff_check,signoff,signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(notdir $(BUILD))) \
	$(call signoff_check,check_floorplan,scripts/check_floorplan $(BUILD)/1_floorplan.odb $(BUILD)/3_detail.odb) \
	$(call signoff_check,scan_shift_sim,scripts/scan_shift_sim $(BUILD)/6_final.v $(BUILD)/scan_chains.tsv $(BUILD)/scan_sim) \
	$(call signoff_check,port_skew,scripts/port_skew $(BUILD)/6_final.odb $(BUILD)/6_final.spef) \
	$(call signoff_check,sram_margin,scripts/sram_margin $(BUILD)/6_final.odb $(BUILD)/6_final.spef) \
	$(call signoff_check,hold_margin,scripts/hold_margin $(BUILD)/6_final.odb $(BUILD)/6_final.spef) \
	$(call signoff_check,stage_balance,scripts/stage_balance.tcl $(BUILD)/6_final.odb $(BUILD)/6_final.spef) \
	$(call signoff_check,check_vt,scripts/check_vt $(BUILD)/6_final.odb) \
	$(call signoff_check,four_state_sim,scripts/four_state_sim) \
	cat $(BUILD)/signoff_summary.txt; \
	echo "signoff: $$failed failed"; \
	exit $$failed

# Release 1.1
# The drop counters come in as a functional ECO on release 1.0.1's final database. The patches
# in eco/release-1.1 are applied to a copy of the sources in the ECO's build folder, and the
# ECO stage copies the new and changed registers' cones from the patched synthesis into the
# start database. Release 1.0.1's own stages above are untouched.

.PHONY: eco-tree eco-synth eco-functional eco-final eco-signoff

eco-tree: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-functional: $(ECO_BUILD)/5_3_eco.odb
eco-final: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png

$(ECO_BUILD)/tree.inputs: scripts/eco_tree $(ECO_PATCHES) $(shell git ls-files 2>/dev/null | grep -v '^runs/\|^doc/\|^README\|^Makefile\|^\.ci/\|^signoff/') FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_BUILD)/tree.inputs
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,eco-tree,scripts/eco_tree eco/release-1.1 $(ECO_SRC),$(ECO_LOGS))

# The patched RTL is read from the tree, so its stamp is taken after the tree is laid.
eco-synth-inputs: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_LOGS)
	@sha256sum flow/settings.tcl flow/synth.tcl $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))') > $(ECO_BUILD)/synth.inputs.new
	@if cmp -s $(ECO_BUILD)/synth.inputs.new $(ECO_BUILD)/synth.inputs; then rm -f $(ECO_BUILD)/synth.inputs.new; \
	else mv -f $(ECO_BUILD)/synth.inputs.new $(ECO_BUILD)/synth.inputs; echo "synth.inputs: inputs changed"; fi
.PHONY: eco-synth-inputs
$(ECO_BUILD)/synth.inputs: eco-synth-inputs ;

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs
	$(call run_stage,eco-synth,env BUILD=$(ECO_BUILD) RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')" $(YOSYS) -c flow/synth.tcl,$(ECO_LOGS))
	@cat $(ECO_BUILD)/synth_vt.txt

$(ECO_BUILD)/cones.inputs: flow/eco_cones.py eco/release-1.1/changed_registers.txt $(ECO_BUILD)/synth.v $(BUILD)/6_final.v FORCE
	$(stamp)

$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/cones.inputs
	$(call run_stage,eco-cones,$(PYTHON) flow/eco_cones.py --netlist $(ECO_BUILD)/synth.v --start $(BUILD)/6_final.v \
		--liberty '$(ECO_BUILD)/lib/*.lib' '$(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib' \
		--changed eco/release-1.1/changed_registers.txt --out $@,$(ECO_LOGS))
	@grep '^eco_cones:' $(ECO_LOGS)/eco-cones.log

# The ECO runs in three sessions, each from the database that the one before writes: the edits,
# the repair with new cells alone, and the routing of the changed nets.
$(ECO_BUILD)/functional.inputs: $(COMMON) flow/eco_common.tcl flow/eco_functional.tcl $(SDC) $(ECO_BUILD)/eco_patch.tcl \
		$(BUILD)/6_final.odb $(BUILD)/scan_chains.tsv FORCE
	$(stamp)

$(ECO_BUILD)/eco_edited.odb: $(ECO_BUILD)/functional.inputs
	$(call run_stage,eco-edit,$(ECO_RUN) $(OPENROAD) flow/eco_functional.tcl,$(ECO_LOGS))

$(ECO_BUILD)/repair.inputs: $(COMMON) flow/eco_common.tcl flow/eco_repair.tcl $(SDC) $(ECO_BUILD)/eco_edited.odb \
		$(BUILD)/6_final.spef FORCE
	$(stamp)

$(ECO_BUILD)/eco_repaired.odb: $(ECO_BUILD)/repair.inputs
	$(call run_stage,eco-repair,$(ECO_RUN) $(OPENROAD) flow/eco_repair.tcl,$(ECO_LOGS))
	@grep '^eco:' $(ECO_LOGS)/eco-repair.log

# A route stage starts again from its input database, up to six times, while the detailed router
# stops with DRT-1231 and the stage writes the pin's net to route it too (flow/eco_common.tcl), or
# ends with a wire too close to a cell or macro and the stage writes a blockage over the spot
# (flow/eco_route.tcl).
# $(1) is the round, $(2) the stage's name, $(3) the prefix of its router files.
define eco_route
	@rm -f $(ECO_BUILD)/$(3)_extra.txt $(ECO_BUILD)/$(3)_blocks.txt
	@mkdir -p $(ECO_LOGS); \
	for attempt in 1 2 3 4 5 6; do \
		log=$(ECO_LOGS)/$(2)-$$attempt.log; \
		echo "$(2): attempt $$attempt, log in $$log"; start=$$(date +%s); \
		if $(ECO_RUN) ECO_ROUND=$(1) ECO_LOG=$$log $(OPENROAD) flow/eco_route.tcl > $$log 2>&1; then \
			cp $$log $(ECO_LOGS)/$(2).log; echo "$(2): done in $$(( $$(date +%s) - start )) s"; exit 0; \
		fi; \
		if ! grep -q '^eco: restart with' $$log; then tail -n 30 $$log; echo "$(2): FAILED"; exit 1; fi; \
		grep '^eco: restart with' $$log; \
	done; \
	echo "$(2): FAILED, DRT-1231 in six attempts"; exit 1
endef

$(ECO_BUILD)/route.inputs: $(COMMON) flow/eco_common.tcl flow/eco_route.tcl $(SDC) $(ECO_BUILD)/eco_repaired.odb FORCE
	$(stamp)

$(ECO_BUILD)/eco_routed.odb: $(ECO_BUILD)/route.inputs
	$(call eco_route,1,eco-route,eco_route)
	@cat $(ECO_BUILD)/eco_routed.rpt

$(ECO_BUILD)/fix.inputs: $(COMMON) flow/eco_common.tcl flow/eco_fix.tcl $(SDC) $(ECO_BUILD)/eco_routed.odb FORCE
	$(stamp)

$(ECO_BUILD)/eco_fixed.odb: $(ECO_BUILD)/fix.inputs
	$(call run_stage,eco-fix,$(ECO_RUN) $(OPENROAD) flow/eco_fix.tcl,$(ECO_LOGS))
	@grep '^eco:' $(ECO_LOGS)/eco-fix.log

$(ECO_BUILD)/route2.inputs: $(COMMON) flow/eco_common.tcl flow/eco_route.tcl $(SDC) $(ECO_BUILD)/eco_fixed.odb FORCE
	$(stamp)

$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/route2.inputs
	$(call eco_route,2,eco-route-again,eco_route2)
	@cat $(ECO_BUILD)/5_3_eco.rpt

$(ECO_BUILD)/final.inputs: $(COMMON) flow/final.tcl flow/stream_gds.py $(SDC) $(ECO_BUILD)/5_3_eco.odb FORCE
	$(stamp)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/final.inputs
	$(call run_stage,eco-final,$(ECO_RUN) $(OPENROAD) flow/final.tcl,$(ECO_LOGS))
	@cat $(ECO_BUILD)/6_final.rpt

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.gds ;

$(ECO_BUILD)/final_image.inputs: $(COMMON) flow/final_image.tcl $(ECO_BUILD)/6_final.gds FORCE
	$(stamp)

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/final_image.inputs
	$(call run_stage,eco-final-image,env BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 8 flow/final_image.tcl,$(ECO_LOGS))

# The project's commit and state for the tables that the patched tree's scripts write
# The tree is no git checkout, so make writes them where the tree's build_origin reads them
# (eco/release-1.1/40-origin.patch), after the tree is laid and before any of its scripts runs.
.PHONY: eco-origin
eco-origin: $(ECO_SRC)/design.json
	@commit=$$(git rev-parse --short=7 HEAD 2>/dev/null) || commit="unknown (not a git checkout)"; \
	if git rev-parse HEAD > /dev/null 2>&1; then \
		changes=$$(git status --porcelain --untracked-files=no -- . ':!runs' 2>/dev/null) || commit="$$commit (its state could not be read)"; \
		[ -z "$$changes" ] || commit="$$commit with uncommitted changes"; \
	fi; \
	echo "$$commit" > $(ECO_SRC)/flow/origin.txt; \
	echo "eco-origin: commit $$commit"
$(ECO_BUILD)/6_final_stages.csv: | eco-origin

# Sign-off of release 1.1, with every project script on the ECO's database
# Scripts that read the stage list or the RTL run from the patched tree.
eco-signoff: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png eco-origin
	@failed=0; \
	mkdir -p $(ECO_LOGS); \
	rm -f $(ECO_BUILD)/signoff_summary.txt; \
	$(call eco_check,signoff,signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_BUILD) -D start=$(BUILD) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(notdir $(ECO_BUILD))) \
	$(call eco_check,check_floorplan,scripts/check_floorplan $(BUILD)/1_floorplan.odb $(ECO_BUILD)/6_final.odb) \
	$(call eco_check,scan_shift_sim,scripts/scan_shift_sim $(ECO_BUILD)/6_final.v $(ECO_BUILD)/scan_chains.tsv $(ECO_BUILD)/scan_sim) \
	$(call eco_check,port_skew,env BUILD=$(ECO_BUILD) scripts/port_skew $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef) \
	$(call eco_check,sram_margin,scripts/sram_margin $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef) \
	$(call eco_check,hold_margin,scripts/hold_margin $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef) \
	$(call eco_check,stage_balance,env BUILD=$(abspath $(ECO_BUILD)) $(ECO_SRC)/scripts/stage_balance.tcl $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef) \
	$(call eco_check,check_vt,scripts/check_vt $(ECO_BUILD)/6_final.odb) \
	$(call eco_check,four_state_sim,env BUILD=four_state_build $(ECO_SRC)/scripts/four_state_sim) \
	cat $(ECO_BUILD)/signoff_summary.txt; \
	echo "eco-signoff: $$failed failed"; \
	exit $$failed

define eco_check
	echo "$(1): running, log in $(ECO_LOGS)/signoff_$(1).log"; \
	if $(2) > $(ECO_LOGS)/signoff_$(1).log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	echo "$(1): $$result"; \
	printf '%-16s %-5s %s\n' $(1) $$result "$$(tail -n 1 $(ECO_LOGS)/signoff_$(1).log)" >> $(ECO_BUILD)/signoff_summary.txt;
endef
