# Lorne-ASU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
OPENROAD := openroad -no_init -threads 8 -exit
YOSYS := yosys

# Tool versions join every stage key
export FLOW_TOOLS := $(shell $(YOSYS) -V 2>&1; openroad -version 2>&1; echo $(FLOW_HOME))

# RTL of each level
asu_bank_rtl := rtl/asu_bank.sv rtl/asu_bank_queue.sv rtl/asu_clock_gate.sv rtl/asu_sram_256x128.sv
asu_top_rtl := $(sort $(wildcard rtl/*.sv))

# Files that every OpenROAD stage reads
common_inputs := flow/lib/common.tcl flow/lib/kit.tcl

# Views of lower levels that a floorplan reads
asu_bank_views :=
asu_top_views := $(BUILD)/asu_bank/views.key

.PHONY: all bank top views images ci-flow check-floorplan clean-bank clean-top FORCE
all: bank top images

bank: $(BUILD)/asu_bank/place.odb views
top: $(BUILD)/asu_top/place.odb
views: $(BUILD)/asu_bank/asu_bank.lef $(BUILD)/asu_bank/asu_bank_ss.lib $(BUILD)/asu_bank/asu_bank_ff.lib \
       $(BUILD)/asu_bank/asu_bank_tt.lib
images: $(BUILD)/asu_bank/place.png $(BUILD)/asu_top/place.png

$(BUILD)/asu_bank $(BUILD)/asu_top:
	mkdir -p $@

# Run one OpenROAD stage script, keep its log and show its progress lines
run_openroad = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) $(OPENROAD) $(3) 2>&1 | tee $(4) | \
  awk '/^(flow|scan|place|check|view|image|synth):|ERROR|Error/ { print; fflush() }'

# Synthesis
define synth_stage
$(BUILD)/$(1)/synth.key: FORCE | $(BUILD)/$(1)
	@flow/lib/key.sh $$@ $$($(1)_rtl) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@echo "flow: $(1) synth"
	BLOCK=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$$($(1)_rtl)" $(YOSYS) -c flow/lib/synth.tcl 2>&1 | \
	  tee $(BUILD)/$(1)/synth.log | awk '/^synth:|ERROR/ { print; fflush() }'
endef

# An OpenROAD stage: block, stage, stage it reads, other inputs
define openroad_stage
$(BUILD)/$(1)/$(2).key: $(BUILD)/$(1)/$(3).key $(4) FORCE | $(BUILD)/$(1)
	@flow/lib/key.sh $$@ $(BUILD)/$(1)/$(3).key flow/lib/$(2).tcl flow/$(1)/setup.tcl constraints/$(1).sdc \
	  $(common_inputs) $(4)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key $(BUILD)/$(1)/$(if $(filter synth,$(3)),synth.v,$(3).odb)
	@echo "flow: $(1) $(2)"
	$$(call run_openroad,$(1),,flow/lib/$(2).tcl,$(BUILD)/$(1)/$(2).log)
endef

$(foreach block,asu_bank asu_top,$(eval $(call synth_stage,$(block))))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),floorplan,synth,flow/$(block)/floorplan.tcl $($(block)_views))))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),pdn,floorplan,flow/$(block)/pdn.tcl)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),tap,pdn,)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),scan,tap,)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),global,scan,)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),place,global,flow/lib/scan_chains.tcl)))

# The top reads the placed bank's views
$(BUILD)/asu_top/floorplan.odb: $(BUILD)/asu_bank/asu_bank.lef $(BUILD)/asu_bank/asu_bank_ss.lib \
  $(BUILD)/asu_bank/asu_bank_ff.lib $(BUILD)/asu_bank/asu_bank_tt.lib

# Bank abstract and timing views, one corner a session
$(BUILD)/asu_bank/views.key: $(BUILD)/asu_bank/place.key FORCE
	@flow/lib/key.sh $@ $(BUILD)/asu_bank/place.key flow/lib/abstract.tcl flow/lib/timing_model.tcl \
	  flow/asu_bank/setup.tcl $(common_inputs) constraints/asu_bank.sdc

$(BUILD)/asu_bank/asu_bank.lef: $(BUILD)/asu_bank/views.key $(BUILD)/asu_bank/place.odb
	@echo "flow: asu_bank abstract"
	$(call run_openroad,asu_bank,,flow/lib/abstract.tcl,$(BUILD)/asu_bank/abstract.log)

$(BUILD)/asu_bank/asu_bank_%.lib: $(BUILD)/asu_bank/views.key $(BUILD)/asu_bank/place.odb
	@echo "flow: asu_bank timing view $*"
	$(call run_openroad,asu_bank,VIEW_CORNER=$*,flow/lib/timing_model.tcl,$(BUILD)/asu_bank/timing_model_$*.log)

# Layout pictures
$(BUILD)/%/image.key: $(BUILD)/%/place.key FORCE
	@flow/lib/key.sh $@ $(BUILD)/$*/place.key flow/lib/image.tcl flow/lib/image.py

.PRECIOUS: $(BUILD)/%/image.key
$(BUILD)/%/place.png: $(BUILD)/%/image.key $(BUILD)/%/place.odb
	@echo "flow: $* picture"
	$(call run_openroad,$*,,flow/lib/image.tcl,$(BUILD)/$*/image.log)

# CI: the bank through global placement, held to its constraints and macros
ci-flow: $(BUILD)/asu_bank/global.odb
	@echo "flow: asu_bank checks after global placement"
	$(call run_openroad,asu_bank,,flow/lib/check.tcl,$(BUILD)/asu_bank/check.log)

# Floorplan and scan targets of the placed levels
check-floorplan: check-floorplan-asu_bank check-floorplan-asu_top

check-floorplan-%: $(BUILD)/%/place.odb
	@echo "flow: $* floorplan check"
	$(call run_openroad,$*,,scripts/check_floorplan.tcl,$(BUILD)/$*/check_floorplan.log)

clean-bank:
	rm -rf $(BUILD)/asu_bank

clean-top:
	rm -rf $(BUILD)/asu_top

# Bench, model and sign-off targets
SIGNOFF_JOBS ?= 6
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-signoff ci-early four-state model

# Sign-off's lock, design, bench and mutant checks of both levels
ci-signoff:
	signoff lock
	signoff run signoff/asu_bank.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_bank
	signoff run signoff/asu_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_top

# Constraints of each level before routing: the bank placed, the top synthesized
ci-early: $(BUILD)/asu_bank/global.odb $(BUILD)/asu_top/synth.v views
	signoff run signoff/asu_bank.toml --early $(BUILD)/asu_bank/global.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_bank_early
	signoff run signoff/asu_top.toml --early $(BUILD)/asu_top/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_top_early

# Four-state reset check
four-state:
	tests/four_state.sh

# Protocol models, outside CI
model:
	model/run.sh

# The test command
ci: ci-signoff ci-flow ci-early check-floorplan four-state
	@echo "ci: every check passed"


FORCE:
