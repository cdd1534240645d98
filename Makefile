# Lorne-ASU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
THREADS ?= 8
export THREADS

# Threads of each block's stages. Placement, repair and the detailed router
# give the same result again only at the same count, so the count joins every
# stage key. The signed-off bank, bank-11, was built at 6 threads up to
# detailed routing and at 8 from the post-route ECO on. The top runs at 6,
# which leaves cores for the bank and for sign-off beside it.
asu_bank_threads ?= 6
asu_bank_eco_threads ?= 8
asu_bank_final_threads ?= 8
asu_bank_views_threads ?= 8
asu_top_threads ?= 6
threads = $(or $($(1)_$(2)_threads),$($(1)_threads))
YOSYS := yosys

# Tool versions join every stage key
export FLOW_TOOLS := $(shell $(YOSYS) -V 2>&1; openroad -version 2>&1; echo $(FLOW_HOME))

# RTL of each level
asu_bank_rtl := rtl/asu_bank.sv rtl/asu_bank_queue.sv rtl/asu_clock_gate.sv rtl/asu_sram_256x128.sv
asu_top_rtl := $(sort $(wildcard rtl/*.sv))

# Files that every OpenROAD stage reads
common_inputs := flow/lib/common.tcl flow/lib/kit.tcl flow/lib/clock.tcl

# Views of lower levels that a floorplan reads
asu_bank_views :=
asu_top_views := $(BUILD)/asu_bank/views.key

.PHONY: all bank top views images ci-flow check-floorplan clean-bank clean-top FORCE
all: bank top images

bank: $(BUILD)/asu_bank/final.gds views
top: $(BUILD)/asu_top/final.gds
views: $(BUILD)/asu_bank/asu_bank.lef $(BUILD)/asu_bank/asu_bank_flow.lef $(BUILD)/asu_bank/asu_bank_ss.lib $(BUILD)/asu_bank/asu_bank_ff.lib \
       $(BUILD)/asu_bank/asu_bank_tt.lib
images: $(BUILD)/asu_bank/place.png $(BUILD)/asu_top/place.png $(BUILD)/asu_bank/final.png $(BUILD)/asu_top/final.png

$(BUILD)/asu_bank $(BUILD)/asu_top:
	mkdir -p $@

# Run one OpenROAD stage script, keep its log and show its progress lines
run_openroad = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(call threads,$(1),$(5)) $(2) \
  openroad -no_init -threads $(call threads,$(1),$(5)) -exit $(3) 2>&1 | tee $(4) | \
  awk '/^(flow|scan|place|check|view|image|synth):|ERROR|Error/ { print; fflush() }'

# Synthesis
define synth_stage
$(BUILD)/$(1)/synth.key: FORCE | $(BUILD)/$(1)
	@THREADS=$(call threads,$(1),synth) flow/lib/key.sh $$@ $$($(1)_rtl) flow/lib/synth.tcl flow/lib/kit.tcl \
	  flow/$(1)/setup.tcl

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@echo "flow: $(1) synth"
	BLOCK=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$$($(1)_rtl)" $(YOSYS) -c flow/lib/synth.tcl 2>&1 | \
	  tee $(BUILD)/$(1)/synth.log | awk '/^synth:|ERROR/ { print; fflush() }'
endef

# An OpenROAD stage: block, stage, stage it reads, other inputs
define openroad_stage
$(BUILD)/$(1)/$(2).key: $(BUILD)/$(1)/$(3).key $(4) FORCE | $(BUILD)/$(1)
	@THREADS=$(call threads,$(1),$(2)) flow/lib/key.sh $$@ $(BUILD)/$(1)/$(3).key flow/lib/$(2).tcl \
	  flow/$(1)/setup.tcl constraints/$(1).sdc $(common_inputs) $(4)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key $(BUILD)/$(1)/$(if $(filter synth,$(3)),synth.v,$(3).odb)
	@echo "flow: $(1) $(2)"
	$$(call run_openroad,$(1),,flow/lib/$(2).tcl,$(BUILD)/$(1)/$(2).log,$(2))
endef

# The post-route ECO in two rounds, the second on the first one's routed and
# extracted result. The top's ECO ends with its clock tail round.
asu_top_eco_tail := flow/lib/clock_tail.tcl flow/asu_top/tail.tcl
define eco_stage
$(BUILD)/$(1)/eco.key: $(BUILD)/$(1)/route.key flow/$(1)/finish.tcl flow/lib/guides.tcl flow/lib/budgets.tcl \
  $($(1)_eco_tail) FORCE | $(BUILD)/$(1)
	@THREADS=$(call threads,$(1),eco) flow/lib/key.sh $$@ $(BUILD)/$(1)/route.key flow/lib/eco.tcl \
	  flow/$(1)/setup.tcl constraints/$(1).sdc $(common_inputs) flow/$(1)/finish.tcl flow/lib/guides.tcl \
	  flow/lib/budgets.tcl $($(1)_eco_tail)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.key $(BUILD)/$(1)/route.odb
	@echo "flow: $(1) eco"
	$$(call run_openroad,$(1),ECO_ROUND=1,flow/lib/eco.tcl,$(BUILD)/$(1)/eco.log,eco)
	@echo "flow: $(1) eco, second round"
	$$(call run_openroad,$(1),ECO_ROUND=2,flow/lib/eco.tcl,$(BUILD)/$(1)/eco_2.log,eco)
	$(if $($(1)_eco_tail),@echo "flow: $(1) eco clock tail round")
	$(if $($(1)_eco_tail),$$(call run_openroad,$(1),,flow/lib/clock_tail.tcl,$(BUILD)/$(1)/eco_tail.log,eco))
endef

$(foreach block,asu_bank asu_top,$(eval $(call synth_stage,$(block))))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),floorplan,synth,flow/$(block)/floorplan.tcl $($(block)_views))))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),pdn,floorplan,flow/$(block)/pdn.tcl)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),tap,pdn,)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),scan,tap,)))
$(eval $(call openroad_stage,asu_top,buses,scan,))
$(eval $(call openroad_stage,asu_bank,global,scan,))
$(eval $(call openroad_stage,asu_top,global,buses,))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),place,global,flow/lib/scan_chains.tcl)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),cts,place,flow/$(block)/finish.tcl flow/lib/budgets.tcl)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),grt,cts,flow/$(block)/finish.tcl)))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),route,grt,flow/$(block)/finish.tcl flow/lib/guides.tcl)))
$(foreach block,asu_bank asu_top,$(eval $(call eco_stage,$(block))))
$(foreach block,asu_bank asu_top,$(eval $(call openroad_stage,$(block),final,eco,flow/$(block)/finish.tcl)))

# GDS of each level, the top with the bank's
asu_bank_gds_inputs := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
asu_top_gds_inputs := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(BUILD)/asu_bank/asu_bank.lef \
  $(BUILD)/asu_bank/final.gds
define gds_stage
$(BUILD)/$(1)/gds.key: $(BUILD)/$(1)/final.key $$(filter $(BUILD)/%,$$($(1)_gds_inputs)) FORCE
	@THREADS=$(call threads,$(1),gds) flow/lib/key.sh $$@ $(BUILD)/$(1)/final.key flow/lib/gds.sh \
	  $$(filter $(BUILD)/%,$$($(1)_gds_inputs))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.key $(BUILD)/$(1)/final.odb $$($(1)_gds_inputs)
	@echo "flow: $(1) GDS"
	flow/lib/gds.sh $(1) $(BUILD)/$(1) $$($(1)_gds_inputs) > $(BUILD)/$(1)/gds.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
endef
$(foreach block,asu_bank asu_top,$(eval $(call gds_stage,$(block))))

# The top reads the placed bank's views
$(BUILD)/asu_top/floorplan.odb: $(BUILD)/asu_bank/asu_bank_flow.lef $(BUILD)/asu_bank/asu_bank_ss.lib \
  $(BUILD)/asu_bank/asu_bank_ff.lib $(BUILD)/asu_bank/asu_bank_tt.lib

# Bank abstract and timing views, one corner a session, from the final
# database with its extracted wires (VIEW_STAGE=place gives early views)
VIEW_STAGE ?= final
export VIEW_STAGE
$(BUILD)/asu_bank/views.key: $(BUILD)/asu_bank/$(VIEW_STAGE).key FORCE
	@THREADS=$(call threads,asu_bank,views) flow/lib/key.sh $@ $(BUILD)/asu_bank/$(VIEW_STAGE).key \
	  flow/lib/abstract.tcl flow/lib/timing_model.tcl \
	  flow/asu_bank/setup.tcl $(common_inputs) constraints/asu_bank.sdc flow/asu_bank/views.tcl

$(BUILD)/asu_bank/asu_bank_flow.lef: $(BUILD)/asu_bank/asu_bank.lef

$(BUILD)/asu_bank/asu_bank.lef: $(BUILD)/asu_bank/views.key $(BUILD)/asu_bank/$(VIEW_STAGE).odb
	@echo "flow: asu_bank abstract"
	$(call run_openroad,asu_bank,,flow/lib/abstract.tcl,$(BUILD)/asu_bank/abstract.log,views)

$(BUILD)/asu_bank/asu_bank_%.lib: $(BUILD)/asu_bank/views.key $(BUILD)/asu_bank/$(VIEW_STAGE).odb
	@echo "flow: asu_bank timing view $*"
	$(call run_openroad,asu_bank,VIEW_CORNER=$*,flow/lib/timing_model.tcl,$(BUILD)/asu_bank/timing_model_$*.log,views)

# Layout pictures
$(BUILD)/%/image.key: $(BUILD)/%/place.key FORCE
	@THREADS=$(call threads,$*,image) flow/lib/key.sh $@ $(BUILD)/$*/place.key flow/lib/image.tcl flow/lib/image.py

.PRECIOUS: $(BUILD)/%/image.key
$(BUILD)/%/place.png: $(BUILD)/%/image.key $(BUILD)/%/place.odb
	@echo "flow: $* picture"
	$(call run_openroad,$*,IMAGE_STAGE=place,flow/lib/image.tcl,$(BUILD)/$*/image.log)

# Routed picture from the final DEF
$(BUILD)/%/final_image.key: $(BUILD)/%/final.key FORCE
	@THREADS=$(call threads,$*,image) flow/lib/key.sh $@ $(BUILD)/$*/final.key flow/lib/image.tcl flow/lib/image.py

.PRECIOUS: $(BUILD)/%/final_image.key
$(BUILD)/%/final.png: $(BUILD)/%/final_image.key $(BUILD)/%/final.odb
	@echo "flow: $* routed picture"
	$(call run_openroad,$*,IMAGE_STAGE=final,flow/lib/image.tcl,$(BUILD)/$*/final_image.log)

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

.PHONY: ci ci-signoff ci-early four-state launch-wait model

# Sign-off's lock, design, bench, mutant and coverage checks of both levels
ci-signoff:
	signoff lock
	signoff run signoff/asu_bank.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_bank
	signoff run signoff/asu_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_top

# Constraints and taps of both levels on their stitched placement
ci-early: $(BUILD)/asu_bank/place.odb $(BUILD)/asu_top/place.odb views
	signoff run signoff/asu_bank.toml --early $(BUILD)/asu_bank/place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_bank_early
	signoff run signoff/asu_top.toml --early $(BUILD)/asu_top/place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/asu_top_early

# Four-state reset check
four-state:
	tests/four_state.sh

# Waiting launch timing check
launch-wait:
	tests/launch_wait.sh

# Protocol models, outside CI
model:
	model/run.sh

# The test command. It takes the bank's views from its placed database, so
# that CI builds no level past placement. Sign-off's checks of the sources run
# beside the flow, in two jobs of at most 6 threads each.
ci:
	$(MAKE) -j2 VIEW_STAGE=place ci-checks
	@echo "ci: every check passed"

.PHONY: ci-checks
ci-checks: ci-signoff ci-flow ci-early check-floorplan four-state launch-wait


FORCE:
, := ,

# Sign-off of both levels, from their final databases, then the project's own
# checks. Every step runs even when an earlier one fails, and the summary
# fails if any did. RECORD=--record renews runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff
CHECK_OUT := $(BUILD)/checks
RECORD ?=
own_checks := scan-shift-bank scan-shift-top four-state launch-wait bank-power-intent flat-timing slvt-bank slvt-top utilization \
  clock-tree-bank clock-tree-top latency ir-top
.PHONY: signoff signoff-bank signoff-top own-checks $(addprefix check-,$(own_checks))

# Run one step, keep its log and its exit status
run_step = mkdir -p $(CHECK_OUT) && { $(2); } > $(CHECK_OUT)/$(1).log 2>&1; \
  status=$$?; echo $$status > $(CHECK_OUT)/$(1).status; \
  echo "check: $(1) $$( [ $$status = 0 ] && echo passed || echo FAILED), log $(CHECK_OUT)/$(1).log"

signoff: signoff-bank signoff-top own-checks
	@failed=0; for step in signoff-asu_bank signoff-asu_top $(own_checks); do \
	  status=$$(cat $(CHECK_OUT)/$$step.status 2>/dev/null || echo missing); \
	  printf '%-18s %s\n' $$step "$$( [ "$$status" = 0 ] && echo passed || echo "FAILED ($$status)")"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

# The bank's run is kept while its GDS, views, sources and configuration stand,
# so that the top's runs reuse it. Remove $(CHECK_OUT) to run it again.
signoff_bank_inputs := $(BUILD)/asu_bank/final.gds $(BUILD)/asu_bank/asu_bank.lef $(BUILD)/asu_bank/asu_bank_ss.lib \
  $(BUILD)/asu_bank/asu_bank_ff.lib $(BUILD)/asu_bank/asu_bank_tt.lib $(asu_bank_rtl) $(wildcard tb/* sim/* model/*.sv) \
  constraints/asu_bank.sdc designs/asu_bank.json signoff/asu_bank.toml signoff/asu_bank.limits.toml
signoff-bank: $(CHECK_OUT)/signoff-asu_bank.status

$(CHECK_OUT)/signoff-asu_bank.status: $(signoff_bank_inputs)
	@$(call run_step,signoff-asu_bank,signoff run signoff/asu_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/asu_bank $(RECORD))
	@grep -E '^(FAIL|SIGNOFF)' $(CHECK_OUT)/signoff-asu_bank.log || true

signoff-top: $(BUILD)/asu_top/final.gds signoff-bank
	@$(call run_step,signoff-asu_top,signoff run signoff/asu_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/asu_top $(RECORD))
	@grep -E '^(FAIL|SIGNOFF)' $(CHECK_OUT)/signoff-asu_top.log || true

own-checks: $(addprefix check-,$(own_checks))

check-scan-shift-bank: signoff-bank
	@$(call run_step,scan-shift-bank,tests/scan_shift.sh asu_bank $(SIGNOFF_OUT)/asu_bank/layout/final.v)

check-scan-shift-top: signoff-top
	@$(call run_step,scan-shift-top,tests/scan_shift.sh asu_top $(SIGNOFF_OUT)/asu_top/layout/final.v \
	  $(SIGNOFF_OUT)/asu_bank/layout/final.v)

check-four-state:
	@$(call run_step,four-state,tests/four_state.sh)

check-launch-wait:
	@$(call run_step,launch-wait,tests/launch_wait.sh)

check-bank-power-intent:
	@$(call run_step,bank-power-intent,tests/bank_power_intent.sh --out $(CHECK_OUT)/bank_power_intent)

check-flat-timing: signoff-top
	@$(call run_step,flat-timing,THREADS=2 scripts/flat_timing.sh levels $(SIGNOFF_OUT)/asu_top $(SIGNOFF_OUT)/asu_bank \
	  $(CHECK_OUT)/flat_timing)

# Phony targets take no pattern rule, so each level gets its own
define slvt_check
check-slvt-$(2): $(BUILD)/$(1)/final.odb
	@$$(call run_step,slvt-$(2),CHECK_ODB=$(BUILD)/$(1)/final.odb BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) \
	  openroad -no_init -threads 2 -exit scripts/check_slvt.tcl)
endef
$(eval $(call slvt_check,asu_bank,bank))
$(eval $(call slvt_check,asu_top,top))

check-utilization: $(BUILD)/asu_top/final.odb $(BUILD)/asu_bank/final.odb
	@$(call run_step,utilization,CHECK_ODB=$(BUILD)/asu_top/final.odb CHECK_PARTITION_ODB=$(BUILD)/asu_bank/final.odb \
	  BLOCK=asu_top BUILD_DIR=$(BUILD)/asu_top openroad -no_init -threads 2 -exit scripts/check_utilization.tcl)

# Clock limits in ps. Skew among one level's registers is held to 5% of the
# period, as sign-off holds the port registers, and insertion to 500 ps, so
# that the 5% derate on the clock paths costs at most 25 ps.
CLOCK_SKEW_LIMIT := 45
CLOCK_INSERTION_LIMIT := 500
define clock_tree_check
check-clock-tree-$(2): $(BUILD)/$(1)/final.odb $(BUILD)/asu_bank/final.odb
	@$$(call run_step,clock-tree-$(2),CHECK_ODB=$(BUILD)/$(1)/final.odb BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) \
	  CHECK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT) CHECK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT) \
	  CHECK_PARTITION_ODB=$(BUILD)/asu_bank/final.odb \
	  openroad -no_init -threads 2 -exit scripts/check_clock_tree.tcl)
endef
$(eval $(call clock_tree_check,asu_bank,bank))
$(eval $(call clock_tree_check,asu_top,top))

# Static drop of the top against its locked limit, with each warp table SRAM
# at exactly 1 mW and each bank at the power of its own sign-off run, which
# sign-off's ir check cannot give
check-ir-top: $(BUILD)/asu_top/final.odb signoff/asu_top.limits.toml signoff-bank
	@$(call run_step,ir-top,CHECK_ODB=$(BUILD)/asu_top/final.odb CHECK_SPEF=$(BUILD)/asu_top/final.spef \
	  CHECK_BANK_REPORT=$(SIGNOFF_OUT)/asu_bank/report.json \
	  CHECK_IR_DIR=$(CHECK_OUT)/ir BLOCK=asu_top BUILD_DIR=$(BUILD)/asu_top openroad -no_init -threads 2 -exit scripts/check_ir.tcl)

# Read latency from the workload run on RTL and on the final netlist, the
# latter from sign-off's gate-level runs from random and from all-ones state
latency_logs := bench/run.test=workload$(,)seed=1.log \
  gatesim/final/run.test=workload$(,)seed=1.seed1.log gatesim/final/run.test=workload$(,)seed=1.ones.log
check-latency: signoff-top
	@$(call run_step,latency,(for log in $(latency_logs); do scripts/check_latency.sh $(SIGNOFF_OUT)/asu_top/$$log || exit 1; done))

# Hand-off to chip integration: views of both levels from their final
# databases, sign-off's parasitics of each corner, pin orders and the bank's
# port budgets. Run make signoff first, because the script refuses parasitics
# that sign-off extracted from another database.
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_THREADS ?= 2
.PHONY: handoff
handoff: $(BUILD)/asu_top/final.gds $(BUILD)/asu_bank/final.gds views
	@echo "flow: hand-off views in $(HANDOFF_OUT)"
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff.sh $(BUILD) $(SIGNOFF_OUT) $(HANDOFF_OUT)
