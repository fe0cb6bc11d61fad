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
	@echo "tile-cts tile-route tile-final tile-gds  the tile's back end, by stage"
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
# One flow job at a time for each level, so the tile and the top can run
# side by side. A level's thread count is THREADS_<level> where it is set.
THREADS     := 8
FLOW_BUILD  := build/flow
flow_lock    = mkdir -p $(FLOW_BUILD)/$(1) && flock $(FLOW_BUILD)/$(1)/.lock
LEVELS      := bargello_tile bargello_fab
RTL_FILES   ?= rtl/fab_pkg.sv $(filter-out rtl/fab_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VT_LIST     := LVT RVT SLVT
CORNERS     := SS TT FF

FLOW_ENV = FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_LIB=$(FLOW_BUILD)/lib \
	FLOW_THREADS=$(or $(THREADS_$(1)),$(THREADS)) RTL_FILES="$(RTL_FILES)"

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
	@$(call flow_lock,$(1)) env $(call FLOW_ENV,$(1)) yosys -c flow/scripts/$(2).tcl > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1; }
endef

define run_openroad
	@echo "openroad $(1) $(2)"
	@$(call flow_lock,$(1)) env $(call FLOW_ENV,$(1)) openroad -no_init -no_splash -exit flow/scripts/$(2).tcl \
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

# Clock tree to GDS. A stage reads the checkpoint before it and writes its
# own, and the GDS is streamed from the final DEF by KLayout.
BACKEND_SCRIPTS := $(STAGE_SCRIPTS) flow/scripts/corners.tcl
KLAYOUT_LYT     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PLATFORM_GDS     = $(foreach vt,$(subst VT,,$(VT_LIST)),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PLATFORM_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(subst VT,,$(VT_LIST)),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

# $(1) level, $(2) stage script, $(3) checkpoint read, $(4) checkpoint written
define backend_stage
$(FLOW_BUILD)/$(1)/$(2).inputs: $(FLOW_BUILD)/$(1)/$(3) $(BACKEND_SCRIPTS) flow/scripts/$(2).tcl \
		flow/$(1).tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/$(4): $(FLOW_BUILD)/$(1)/$(2).inputs
	$$(call run_openroad,$(1),$(2))
endef

# $(1) level
define backend_rules
$(call backend_stage,$(1),cts,placed.odb,cts.odb)
$(call backend_stage,$(1),global_route,cts.odb,global_route.odb)
$(call backend_stage,$(1),detail_route,global_route.odb,routed.odb)
$(call backend_stage,$(1),eco,routed.odb,eco.odb)
$(call backend_stage,$(1),final,eco.odb,final.odb)

$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v: $(FLOW_BUILD)/$(1)/final.odb

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def
	@echo "klayout $(1) final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_LYT) \
		--output $(FLOW_BUILD)/$(1)/klayout.lyt --lef-files $(PLATFORM_LEFS) \
		--reference-dir $(FLOW_BUILD)/$(1)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/final.def \
		-rd in_files="$(PLATFORM_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd out_file=$$@ \
		-rm $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }
endef

$(eval $(call backend_rules,bargello_tile))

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
.PHONY: flow tile fab synth-tile synth-fab tile-cts tile-route tile-final tile-gds
flow: tile fab
tile: $(FLOW_BUILD)/bargello_tile/placed.odb
tile-cts: $(FLOW_BUILD)/bargello_tile/cts.odb
tile-route: $(FLOW_BUILD)/bargello_tile/routed.odb
tile-final: $(FLOW_BUILD)/bargello_tile/final.odb
tile-gds: $(FLOW_BUILD)/bargello_tile/final.gds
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
			flock $(FLOW_BUILD)/$$level/.lock env FLOW_LEVEL=$$level FLOW_OUT=$(FLOW_BUILD)/$$level FLOW_LIB=$(FLOW_BUILD)/lib \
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

# =============================================================================
# Verification and CI
# =============================================================================
.PHONY: ci ci-bench ci-bench-tile ci-bench-fab ci-early model refmodel-check

# bench, coverage and mutants at both levels; each run empties its own folder
ci-bench: ci-bench-tile ci-bench-fab
ci-bench-tile:
	signoff run signoff/bargello_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/bargello_tile
ci-bench-fab:
	signoff run signoff/bargello_fab.toml --only lock,design,bench,coverage,mutants --out build/ci/bargello_fab

# constraints and taps: the tile on its global placement, the top on its netlist
ci-early: $(FLOW_BUILD)/bargello_tile/global_place.odb $(FLOW_BUILD)/bargello_fab/synth.v
	signoff run signoff/bargello_tile.toml --early $(FLOW_BUILD)/bargello_tile/global_place.odb
	signoff run signoff/bargello_fab.toml --early $(FLOW_BUILD)/bargello_fab/synth.v

refmodel-check:
	$(MAKE) -C model/refmodel check

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi

ci: ci-bench ci-flow check-floorplan ci-early refmodel-check

# =============================================================================
# Top level
# =============================================================================
THREADS_bargello_fab := 6
