# =============================================================================
# Makefile  Bargello-FAB build targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: help
help:
	@echo "flow          tile and top through placement"
	@echo "tile fab      one level through placement"
	@echo "ci-flow       CI gate: tile through global placement, with its checks"
	@echo "check-floorplan  floorplan and scan targets of the placed levels"
	@echo "signoff-early signoff --early on each placed level"
	@echo "images        pictures of the placed levels into runs/ (RUN=name)"
	@echo "clean-flow    remove build/flow"

# =============================================================================
# Flow: synthesis to placement
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# One flow job at a time on 8 threads: the lock is shared with every other
# checkout's flow on this machine.
THREADS     := 8
FLOW_BUILD  := build/flow
FLOW_LOCK   := flock $(FLOW_BUILD)/.lock
LEVELS      := bargello_tile bargello_fab
RTL_FILES   ?= rtl/fab_pkg.sv $(filter-out rtl/fab_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VT_LIST     := LVT RVT SLVT
CORNERS     := SS TT FF

FLOW_ENV = FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_LIB=$(FLOW_BUILD)/lib \
	FLOW_THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)"

SYNTH_SCRIPTS  := flow/scripts/synth.tcl flow/scripts/cells_clock_gate.v flow/scripts/abc_delay.script
STAGE_SCRIPTS  := flow/scripts/load.tcl

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, which is rewritten only when
# their md5 sums change, so a new date alone reruns nothing.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

define run_yosys
	@echo "yosys $(1) $(2)"
	@$(FLOW_LOCK) env $(call FLOW_ENV,$(1)) yosys -c flow/scripts/$(2).tcl > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1; }
endef

define run_openroad
	@echo "openroad $(1) $(2)"
	@$(FLOW_LOCK) env $(call FLOW_ENV,$(1)) openroad -no_init -no_splash -exit flow/scripts/$(2).tcl \
		> $(FLOW_BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Liberty, uncompressed for ABC
# -----------------------------------------------------------------------------
$(FLOW_BUILD)/lib/ready:
	@mkdir -p $(@D)
	@for vt in $(VT_LIST); do for corner in $(CORNERS); do \
		for group in AO_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122 \
			OA_$${vt}_$${corner}_nldm_211120 SIMPLE_$${vt}_$${corner}_nldm_211120; do \
			zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$$group.lib.gz > $(@D)/asap7sc7p5t_$$group.lib; \
		done; \
		cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib $(@D)/; \
	done; done
	@touch $@

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------
# $(1) level, $(2) views of its hardened blocks
define level_rules
$(FLOW_BUILD)/$(1)/synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPTS) flow/$(1).tcl FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.inputs | $(FLOW_BUILD)/lib/ready
	$$(call run_yosys,$(1),synth)

$(FLOW_BUILD)/$(1)/floorplan.inputs: $(FLOW_BUILD)/$(1)/synth.v $(STAGE_SCRIPTS) flow/scripts/scan.tcl \
		flow/scripts/floorplan.tcl flow/scripts/floorplan_$(1).tcl flow/$(1).tcl $(wildcard constraints/$(1)/*.sdc) $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.inputs
	$$(call run_openroad,$(1),floorplan)

$(FLOW_BUILD)/$(1)/pdn.inputs: $(FLOW_BUILD)/$(1)/floorplan.odb $(STAGE_SCRIPTS) flow/scripts/pdn.tcl flow/$(1).tcl FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/pdn.odb: $(FLOW_BUILD)/$(1)/pdn.inputs
	$$(call run_openroad,$(1),pdn)

$(FLOW_BUILD)/$(1)/global_place.inputs: $(FLOW_BUILD)/$(1)/pdn.odb $(STAGE_SCRIPTS) flow/scripts/scan.tcl \
		flow/scripts/global_place.tcl flow/$(1).tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/global_place.odb: $(FLOW_BUILD)/$(1)/global_place.inputs
	$$(call run_openroad,$(1),global_place)

$(FLOW_BUILD)/$(1)/placed.inputs: $(FLOW_BUILD)/$(1)/global_place.odb $(STAGE_SCRIPTS) \
		flow/scripts/detail_place.tcl flow/$(1).tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/placed.odb: $(FLOW_BUILD)/$(1)/placed.inputs
	$$(call run_openroad,$(1),detail_place)
endef

TILE_VIEWS := $(FLOW_BUILD)/bargello_tile/abstract/bargello_tile.lef \
	$(FLOW_BUILD)/bargello_tile/abstract/bargello_tile.lib

$(eval $(call level_rules,bargello_tile,))
$(eval $(call level_rules,bargello_fab,$(TILE_VIEWS)))

# -----------------------------------------------------------------------------
# Tile abstract for the top
# -----------------------------------------------------------------------------
$(FLOW_BUILD)/bargello_tile/abstract.inputs: $(FLOW_BUILD)/bargello_tile/placed.odb $(STAGE_SCRIPTS) \
		flow/scripts/abstract.tcl flow/bargello_tile.tcl $(wildcard constraints/bargello_tile/*.sdc) FORCE
	$(stamp)
$(TILE_VIEWS) &: $(FLOW_BUILD)/bargello_tile/abstract.inputs
	$(call run_openroad,bargello_tile,abstract)

# -----------------------------------------------------------------------------
# Level targets
# -----------------------------------------------------------------------------
.PHONY: flow tile fab synth-tile synth-fab
flow: tile fab
tile: $(FLOW_BUILD)/bargello_tile/placed.odb
fab: $(FLOW_BUILD)/bargello_fab/placed.odb
synth-tile: $(FLOW_BUILD)/bargello_tile/synth.v
synth-fab: $(FLOW_BUILD)/bargello_fab/synth.v

# =============================================================================
# Checks
# =============================================================================

# -----------------------------------------------------------------------------
# CI gate: tile through global placement
# -----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: $(FLOW_BUILD)/bargello_tile/global_place.odb
	$(call run_openroad,bargello_tile,ci_checks)
	@tail -12 $(FLOW_BUILD)/bargello_tile/ci_checks.log

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/bargello_tile/placed.odb
	@for level in $(LEVELS); do \
		if [ -f $(FLOW_BUILD)/$$level/placed.odb ]; then \
			$(FLOW_LOCK) env FLOW_LEVEL=$$level FLOW_OUT=$(FLOW_BUILD)/$$level FLOW_LIB=$(FLOW_BUILD)/lib \
				FLOW_THREADS=$(THREADS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
				2>&1 | tee $(FLOW_BUILD)/$$level/check_floorplan.log | grep -E "^(PASS|FAIL|check_floorplan)" || exit 1; \
		fi; \
	done

# -----------------------------------------------------------------------------
# Sign-off of constraints and taps, before routing
# -----------------------------------------------------------------------------
.PHONY: signoff-early
signoff-early: $(FLOW_BUILD)/bargello_tile/placed.odb
	@for level in $(LEVELS); do \
		if [ -f signoff/$$level.toml ] && [ -f $(FLOW_BUILD)/$$level/placed.odb ]; then \
			signoff run signoff/$$level.toml --early $(FLOW_BUILD)/$$level/placed.odb || exit 1; \
		else \
			echo "signoff-early: $$level has no configuration or placed database"; exit 1; \
		fi; \
	done

# =============================================================================
# Pictures and cleaning
# =============================================================================
.PHONY: images clean-flow
RUN ?= latest
images: $(FLOW_BUILD)/bargello_tile/placed.odb
	@for level in $(LEVELS); do \
		if [ -f $(FLOW_BUILD)/$$level/placed.odb ]; then \
			env FLOW_LEVEL=$$level FLOW_OUT=$(FLOW_BUILD)/$$level openroad -no_init -no_splash -exit flow/scripts/image.tcl \
				> $(FLOW_BUILD)/$$level/image.log 2>&1 || { tail $(FLOW_BUILD)/$$level/image.log; exit 1; }; \
			python3 flow/scripts/image.py $(FLOW_BUILD)/$$level/placed.boxes runs/$${level}_placed_$(RUN).png \
				"$$level placed, run $(RUN)" || exit 1; \
			echo "runs/$${level}_placed_$(RUN).png"; \
		fi; \
	done

clean-flow:
	rm -rf $(FLOW_BUILD)
