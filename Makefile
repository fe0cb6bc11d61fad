# =============================================================================
# Makefile  Bargello-FAB build targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: help
help:
	@echo "help          this list"
	@echo "ci            the test command: bench, coverage, mutants, unit benches, CI flow gate,"
	@echo "              tile floorplan check, early sign-off, reference-model check"
	@echo "unit          the unit benches of the tile, egress and spine units"
	@echo "model         the Murphi models (needs rumur)"
	@echo "flow          tile and top through placement"
	@echo "tile fab      one level through placement (fab first builds the routed tile)"
	@echo "synth-tile synth-fab  one level through synthesis only"
	@echo "tile-cts tile-route tile-final tile-gds  the tile's back end, by stage"
	@echo "tile-views    routed tile LEF, Liberty per corner, GDS and netlist for the top"
	@echo "signoff       every level to GDS, its sign-off run and the own checks"
	@echo "signoff-tile  full sign-off run of the tile"
	@echo "tile-checks   check-tile, tile-scan-sim, tile-reset-sim, tile-scan-en on the final tile"
	@echo "check-tile    Vt share, utilization, insertion delay and skew of the final tile"
	@echo "tile-scan-sim tile-reset-sim  scan shift and reset simulation of the tile's netlist"
	@echo "tile-scan-en  scan_en timed as data to every SE pin of the final tile, slow and fast"
	@echo "tile-image    picture of the routed tile into runs/ (RUN=name)"
	@echo "fab-cts fab-route fab-final fab-gds  the top's back end, by stage"
	@echo "signoff-fab   full sign-off run of the top"
	@echo "fab-checks    check-fab, check-floorplan-fab, fab-scan-sim, fab-reset-sim, fab-scan-en"
	@echo "              and fab-ir-sum on the final top"
	@echo "check-fab fab-scan-sim fab-reset-sim fab-ir-sum  one of the top's checks"
	@echo "fab-scan-en   scan_en timed flat from the top's port into the tiles (after both sign-off runs)"
	@echo "fab-flat      flat timing of both levels, both modes, slow and fast (after both sign-off runs)"
	@echo "fab-drc-seeds four more draws of the top's DRC windows, and their coverage"
	@echo "tile-drc-seeds the same for the tile"
	@echo "fab-views     the top's LEF and Liberty per corner, from its final database"
	@echo "views         hand-off views of both levels into build/views/ (after both sign-off runs)"
	@echo "fab-routed-image  picture of the routed top into runs/ (RUN=name)"
	@echo "ci-flow       CI gate: tile through global placement, with its checks"
	@echo "ci-bench ci-early refmodel-check  the other parts of make ci"
	@echo "check-floorplan  floorplan and scan targets of both placed levels, failing when one is not placed"
	@echo "check-floorplan-tile check-floorplan-fab  the same for one level"
	@echo "signoff-early signoff --early on the placed tile and top, failing when the top is not placed"
	@echo "images        pictures of the placed levels into runs/ (RUN=name)"
	@echo "fab-midline   tracks and demand across the spine at half the die height (placed top)"
	@echo "fab-image     picture of the placed top alone into runs/ (RUN=name)"
	@echo "clean-flow    remove build/flow"

# =============================================================================
# Flow: synthesis to placement
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# One flow job at a time for each level, so the tile and the top can run
# side by side. A level's thread count is THREADS_<level> and its cores
# CPUS_<level> where they are set.
THREADS     := 8
FLOW_BUILD  := build/flow
flow_lock    = mkdir -p $(FLOW_BUILD)/$(1) && flock $(FLOW_BUILD)/$(1)/.lock $(if $(CPUS_$(1)),taskset -c $(CPUS_$(1)))

THREADS_bargello_tile := 8
CPUS_bargello_tile    := 0-7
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

# A checkpoint is touched, since a stage that keeps its input copies it
# with the old date, and make would run that stage again every time.
define run_openroad
	@echo "openroad $(1) $(2)"
	@$(call flow_lock,$(1)) env $(call FLOW_ENV,$(1)) openroad -no_init -no_splash -exit flow/scripts/$(2).tcl \
		> $(FLOW_BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1; }
	@case $@ in *.odb) touch $@ ;; esac
endef

# An ECO pass ($(2): eco.tcl, or eco_slew.tcl at the top), and its detailed
# route again in a session of its own (eco_retry.tcl) each time a pin
# without an access point stops the router or its markers stay, five times
# at most. Each such stop adds the nets concerned to eco_retry_nets.txt, or
# markers whose nets were routed afresh already to eco_retry_markers.txt; a
# failure that adds neither ends the stage.
define run_eco
	@echo "openroad $(1) $(2)"
	@rm -f $(FLOW_BUILD)/$(1)/eco_retry_nets.txt $(FLOW_BUILD)/$(1)/eco_retry_markers.txt $(FLOW_BUILD)/$(1)/$(2)_retry_*.log
	@dir=$(FLOW_BUILD)/$(1); script=$(2); log=$$dir/$(2).log; attempt=0; listed=0; \
	while :; do \
		$(call flow_lock,$(1)) env $(call FLOW_ENV,$(1)) openroad -no_init -no_splash -exit flow/scripts/$$script.tcl \
			> $$log 2>&1 && break; \
		attempt=$$((attempt + 1)); \
		now=$$(cat $$dir/eco_retry_nets.txt $$dir/eco_retry_markers.txt 2>/dev/null | wc -l); \
		if [ $$attempt -gt 5 ] || [ $$now -le $$listed ]; then \
			tail -20 $$log; exit 1; fi; \
		echo "openroad $(1) $(2) retry $$attempt ($$(cat $$dir/eco_retry_nets.txt $$dir/eco_retry_markers.txt 2>/dev/null | tail -n +$$((listed + 1)) | tr '\n' ' ' | sed 's/ $$//'))"; \
		listed=$$now; script=eco_retry; log=$$dir/$(2)_retry_$$attempt.log; \
	done
	@touch $@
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
# $(1) level, $(2) views of its hardened blocks, which every stage from the
# floorplan on reads (fab-11's placement kept views that had changed)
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
		flow/scripts/global_place.tcl flow/$(1).tcl $(wildcard constraints/$(1)/*.sdc) $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/global_place.odb: $(FLOW_BUILD)/$(1)/global_place.inputs
	$$(call run_openroad,$(1),global_place)

$(FLOW_BUILD)/$(1)/placed.inputs: $(FLOW_BUILD)/$(1)/global_place.odb $(STAGE_SCRIPTS) \
		flow/scripts/detail_place.tcl flow/$(1).tcl $(wildcard constraints/$(1)/*.sdc) $(2) FORCE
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
		flow/$(1).tcl flow/$(1)_backend.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/$(4): $(FLOW_BUILD)/$(1)/$(2).inputs
	$$(call run_openroad,$(1),$(2))
endef

# $(1) level
define backend_rules
$(call backend_stage,$(1),cts,placed.odb,cts.odb)
$(call backend_stage,$(1),global_route,cts.odb,global_route.odb)
$(call backend_stage,$(1),detail_route,global_route.odb,routed.odb)
$(FLOW_BUILD)/$(1)/eco.inputs: $(FLOW_BUILD)/$(1)/routed.odb $(BACKEND_SCRIPTS) flow/scripts/eco.tcl \
		flow/scripts/eco_route.tcl flow/scripts/eco_retry.tcl flow/scripts/router_markers.tcl \
		flow/$(1).tcl flow/$(1)_backend.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/eco.odb: $(FLOW_BUILD)/$(1)/eco.inputs
	$$(call run_eco,$(1),eco)
$(call backend_stage,$(1),final,eco.odb,final.odb)

$(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.figures: $(FLOW_BUILD)/$(1)/final.odb

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def flow/scripts/def_stubs.py
	@echo "klayout $(1) final.gds"
	@python3 flow/scripts/def_stubs.py $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final_stream.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_LYT) \
		--output $(FLOW_BUILD)/$(1)/klayout.lyt --lef-files $(PLATFORM_LEFS) \
		--reference-dir $(FLOW_BUILD)/$(1)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/final_stream.def \
		-rd in_files="$(PLATFORM_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd out_file=$$@ \
		-rm $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }

$(FLOW_BUILD)/$(1)/views.inputs: $(FLOW_BUILD)/$(1)/final.odb $(BACKEND_SCRIPTS) flow/scripts/views.tcl \
		flow/$(1).tcl flow/$(1)_backend.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/$(1)_%.lib: $(FLOW_BUILD)/$(1)/views.inputs
	@echo "openroad $(1) views $$*"
	@$$(call flow_lock,$(1)) env $$(call FLOW_ENV,$(1)) FLOW_VIEW=$$* openroad -no_init -no_splash -exit \
		flow/scripts/views.tcl > $(FLOW_BUILD)/$(1)/views_$$*.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/views_$$*.log; exit 1; }
$(FLOW_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/$(1)_slow.lib
endef

$(eval $(call backend_rules,bargello_tile))

# The top reads the routed tile's views: its LEF and a Liberty view a corner.
TILE_VIEWS := $(FLOW_BUILD)/bargello_tile/bargello_tile.lef \
	$(foreach role,slow typical fast,$(FLOW_BUILD)/bargello_tile/bargello_tile_$(role).lib)

$(eval $(call level_rules,bargello_tile,))
$(eval $(call level_rules,bargello_fab,$(TILE_VIEWS)))

# -----------------------------------------------------------------------------
# Level targets
# -----------------------------------------------------------------------------
.PHONY: flow tile fab synth-tile synth-fab tile-cts tile-route tile-final tile-gds tile-views
flow: tile fab
tile: $(FLOW_BUILD)/bargello_tile/placed.odb
tile-cts: $(FLOW_BUILD)/bargello_tile/cts.odb
tile-route: $(FLOW_BUILD)/bargello_tile/routed.odb
tile-final: $(FLOW_BUILD)/bargello_tile/final.odb
tile-gds: $(FLOW_BUILD)/bargello_tile/final.gds
tile-views: $(foreach role,slow typical fast,$(FLOW_BUILD)/bargello_tile/bargello_tile_$(role).lib) \
	$(FLOW_BUILD)/bargello_tile/bargello_tile.lef $(FLOW_BUILD)/bargello_tile/final.gds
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
# A level's scripts on its placed database. A level that is not placed
# fails, as does a script that ends without its summary line. CI places
# the tile alone; the top is checked in fab-checks, on the layout of the
# sign-off run, and its target never starts the top's flow.
# $(1) level, $(2) scripts
define floorplan_checks
	@odb=$(FLOW_BUILD)/$(1)/placed.odb; \
	if [ ! -f $$odb ]; then echo "FAIL $(1): no placed database $$odb"; exit 1; fi; \
	status=0; for script in $(2); do \
		log=$(FLOW_BUILD)/$(1)/$$script.log; \
		$(call flow_lock,$(1)) env $(call FLOW_ENV,$(1)) openroad -no_init -no_splash -exit scripts/$$script.tcl \
			> $$log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|$$script:)" $$log; \
		grep -qE "^$$script: " $$log || echo "FAIL $(1): $$script ended without its summary, see $$log"; \
		grep -qE "^$$script: (.*, )?0 failed$$" $$log || status=1; \
	done; exit $$status
endef

.PHONY: check-floorplan check-floorplan-tile check-floorplan-fab
check-floorplan: check-floorplan-tile check-floorplan-fab

check-floorplan-tile: $(FLOW_BUILD)/bargello_tile/placed.odb
	$(call floorplan_checks,bargello_tile,check_floorplan)

check-floorplan-fab:
	$(call floorplan_checks,bargello_fab,check_floorplan check_floorplan_fab)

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
# Tile sign-off and own checks
# =============================================================================
TILE_BUILD   := $(FLOW_BUILD)/bargello_tile
TILE_SIM     := build/tilepd/sim
TILE_NETLIST ?= $(TILE_BUILD)/final.v
TILE_CHAINS  ?= $(TILE_BUILD)/scan_chains.txt
SIM_MODELS   := scripts/asap7_icg.v $(TILE_SIM)/asap7_cells.v rtl/macros/fakeregfile_64x64.sv \
	rtl/macros/fakeregfile_128x64.sv

.PHONY: signoff-tile check-tile tile-scan-sim tile-reset-sim tile-scan-en tile-checks tile-image
# SIGNOFF_CPUS and SIGNOFF_JOBS pin a sign-off run to some cores
signoff-tile: $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.odb
	$(if $(SIGNOFF_CPUS),taskset -c $(SIGNOFF_CPUS)) signoff run signoff/bargello_tile.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS)

# Every level from the committed files to GDS, its sign-off run and the
# project's own checks. A failing step is reported and the rest still run, and
# inside a step make goes on past a failed check (-k).
# The tile's sign-off and checks run beside the top's flow, on the cores that
# the top's flow leaves free, and read the tile's final files as they stand
# (make -o), so that the two makes never stamp the same stage. Both sign-off
# runs write their figures to runs/signoff.csv.
SIGNOFF_SIDE_CPUS ?= 12-14
SIGNOFF_SIDE_JOBS ?= 3
TILE_FINAL_OLD    := -o $(TILE_BUILD)/final.odb -o $(TILE_BUILD)/final.gds -o $(TILE_BUILD)/final.v

.PHONY: signoff
signoff:
	@mkdir -p build; rm -f build/signoff_steps.failed; \
	step() { echo "== make $$1"; $(MAKE) -k --no-print-directory "$$@" || echo "$$1" >> build/signoff_steps.failed; }; \
	step tile-views; \
	( for s in signoff-tile tile-checks; do \
		step $$s $(TILE_FINAL_OLD) CHECKS_OLD="$(TILE_FINAL_OLD)" SIGNOFF_CPUS=$(SIGNOFF_SIDE_CPUS) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) SIGNOFF_FLAGS=--record; \
	done ) > build/signoff_tile_side.log 2>&1 & side=$$!; \
	step fab-gds; wait $$side; cat build/signoff_tile_side.log; \
	for s in signoff-fab fab-checks fab-flat; do step $$s SIGNOFF_FLAGS=--record; done; \
	if [ -s build/signoff_steps.failed ]; then \
		echo "make signoff: failed: $$(tr '\n' ' ' < build/signoff_steps.failed)"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff-fab
signoff-fab: $(FLOW_BUILD)/bargello_fab/final.gds $(FLOW_BUILD)/bargello_fab/final.odb
	signoff run signoff/bargello_fab.toml $(SIGNOFF_FLAGS)

# Picture of the routed tile from its GDS (RUN=name)
tile-image: $(TILE_BUILD)/final.gds
	@klayout -zz -rd gds=$(TILE_BUILD)/final.gds \
		-rd png=runs/bargello_tile_routed_$(RUN).png -r flow/scripts/gds_image.py
	@echo "runs/bargello_tile_routed_$(RUN).png"

# Every check runs even when an earlier one fails (make -k). CHECKS_OLD
# carries make -o options, which make does not pass to a sub-make itself.
tile-checks:
	@$(MAKE) --no-print-directory -k $(CHECKS_OLD) check-tile tile-scan-sim tile-reset-sim tile-scan-en

# Vt share, utilization, insertion delay and skew of the final database
check-tile: $(TILE_BUILD)/final.odb
	@$(call flow_lock,bargello_tile) env $(call FLOW_ENV,bargello_tile) openroad -no_init -no_splash -exit \
		scripts/check_tile.tcl 2>&1 | tee $(TILE_BUILD)/check_tile.log | grep -E "^(PASS|FAIL|note|check_tile)"; \
		grep -q "^check_tile: .*, 0 failed" $(TILE_BUILD)/check_tile.log

# scan_en as data from its port to every SE pin of the final tile, in shift
# mode at the slow and the fast corner, one session a corner
tile-scan-en: $(TILE_BUILD)/final.odb
	@status=0; for corner in slow fast; do \
		log=$(TILE_BUILD)/scan_enable_$$corner.log; \
		$(call flow_lock,bargello_tile) env $(call FLOW_ENV,bargello_tile) SCAN_EN_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/scan_enable.tcl > $$log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL)" $$log || echo "FAIL bargello_tile $$corner scan_en: no verdict, see $$log"; \
		grep -q "^PASS bargello_tile $$corner scan_en:" $$log || status=1; \
	done; exit $$status

# Cell models from the slow Liberty, for the netlist simulations
$(TILE_SIM)/asap7_cells.v: $(FLOW_BUILD)/lib/ready
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach lib,$(sort $(wildcard $(FLOW_BUILD)/lib/asap7sc7p5t_*_SS_*.lib)),read_liberty -ignore_miss_func $(lib);) \
		write_verilog -noattr $@"

# A random pattern through all four chains of the netlist
tile-scan-sim: $(TILE_NETLIST) $(SIM_MODELS) scripts/scan_shift_tb.sv
	@iverilog -g2012 -o $(TILE_SIM)/scan_shift.vvp -s scan_shift_tb scripts/scan_shift_tb.sv $(SIM_MODELS) \
		$(TILE_NETLIST) 2> $(TILE_SIM)/scan_shift_build.log || { cat $(TILE_SIM)/scan_shift_build.log; exit 1; }
	@vvp -n $(TILE_SIM)/scan_shift.vvp $$(awk '{n[$$1]++} END {for (c in n) printf "+length%s=%d ", c, n[c]}' $(TILE_CHAINS)) \
		> $(TILE_SIM)/scan_shift.log
	@grep -E "^(PASS|FAIL|chain)" $(TILE_SIM)/scan_shift.log
	@grep -q "^PASS scan shift" $(TILE_SIM)/scan_shift.log

# No control output unknown after reset, in four states
tile-reset-sim: $(TILE_NETLIST) $(SIM_MODELS) scripts/reset_x_tb.sv
	@iverilog -g2012 -o $(TILE_SIM)/reset_x.vvp -s reset_x_tb scripts/reset_x_tb.sv $(SIM_MODELS) \
		$(TILE_NETLIST) 2> $(TILE_SIM)/reset_x_build.log || { cat $(TILE_SIM)/reset_x_build.log; exit 1; }
	@vvp -n $(TILE_SIM)/reset_x.vvp $(RESET_ARGS) > $(TILE_SIM)/reset_x.log
	@grep -E "^(PASS|FAIL)" $(TILE_SIM)/reset_x.log | head -12
	@grep -q "^PASS reset" $(TILE_SIM)/reset_x.log

# =============================================================================
# Verification and CI
# =============================================================================
.PHONY: ci ci-bench ci-bench-tile ci-bench-fab ci-early model refmodel-check unit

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

# unit benches of the tile, egress and spine units
unit:
	sh tests/unit/tile/regress.sh
	sh tests/unit/egress/run.sh
	sh tests/unit/spine/run.sh

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi

ci: ci-bench unit ci-flow check-floorplan-tile ci-early refmodel-check

# =============================================================================
# Top level
# =============================================================================
# The top starts once the tile's views exist, so the two levels rarely run
# side by side, and its detailed routing takes most of a run.
THREADS_bargello_fab := 12
CPUS_bargello_fab    := 0-11
FAB_BUILD            := $(FLOW_BUILD)/bargello_fab

.PHONY: fab-midline fab-image

# Tracks and demand across the spine at half the die height
fab-midline: $(FAB_BUILD)/placed.odb
	$(call run_openroad,bargello_fab,spine_midline)
	@cat $(FAB_BUILD)/spine_midline.rpt

# Picture of the placed top alone (RUN=name)
fab-image: $(FAB_BUILD)/placed.odb
	@env FLOW_LEVEL=bargello_fab FLOW_OUT=$(FAB_BUILD) openroad -no_init -no_splash -exit flow/scripts/image.tcl \
		> $(FAB_BUILD)/image.log 2>&1 || { tail $(FAB_BUILD)/image.log; exit 1; }
	@python3 flow/scripts/image.py $(FAB_BUILD)/placed.boxes runs/bargello_fab_placed_$(RUN).png \
		"bargello_fab placed, run $(RUN)"
	@echo "runs/bargello_fab_placed_$(RUN).png"

# -----------------------------------------------------------------------------
# Top back end
# -----------------------------------------------------------------------------
# The top builds its own clock trunk, then takes the tile's stage scripts
# from global route on. Its GDS merges the routed tile's.
TILE_GDS := $(FLOW_BUILD)/bargello_tile/final.gds

# The tile's tree stage trims late gated branches (flow/scripts/gate_trim.tcl),
# and its ECO stage reads settings of its own.
$(FLOW_BUILD)/bargello_tile/cts.inputs: flow/scripts/gate_trim.tcl flow/scripts/scan_ports.tcl
$(FLOW_BUILD)/bargello_tile/eco.inputs: flow/bargello_tile_eco.tcl

$(eval $(call backend_stage,bargello_fab,cts_fab,placed.odb,cts.odb))
$(FAB_BUILD)/cts_fab.inputs: flow/scripts/clock_balance_fab.tcl flow/scripts/scan_ports.tcl flow/bargello_fab_backend.tcl \
		flow/scripts/gate_balance.tcl flow/scripts/gate_trim.tcl \
		$(TILE_VIEWS) $(FLOW_BUILD)/bargello_tile/final.figures
$(eval $(call backend_stage,bargello_fab,global_route,cts.odb,global_route.odb))
$(eval $(call backend_stage,bargello_fab,detail_route,global_route.odb,routed.odb))
# The top's ECO stage repairs the slew misses left on its own extraction in
# a second pass (eco_slew.tcl), and ends with its Vt recovery
# (vt_recover.tcl); each rewrites eco.odb in a session of its own.
$(FAB_BUILD)/eco.inputs: $(FAB_BUILD)/routed.odb $(BACKEND_SCRIPTS) flow/scripts/eco.tcl flow/scripts/vt_recover.tcl flow/scripts/router_markers.tcl \
		flow/scripts/eco_route.tcl flow/scripts/eco_retry.tcl flow/scripts/eco_slew.tcl \
		flow/scripts/gate_balance.tcl flow/scripts/gate_trim.tcl flow/scripts/clock_balance_fab.tcl \
		flow/bargello_fab.tcl flow/bargello_fab_backend.tcl flow/bargello_fab_eco.tcl \
		$(wildcard constraints/bargello_fab/*.sdc) FORCE
	$(stamp)
$(FAB_BUILD)/eco.odb: $(FAB_BUILD)/eco.inputs
	$(call run_eco,bargello_fab,eco)
	$(call run_eco,bargello_fab,eco_slew)
	$(call run_openroad,bargello_fab,vt_recover)
$(eval $(call backend_stage,bargello_fab,final,eco.odb,final.odb))
$(FAB_BUILD)/final.def $(FAB_BUILD)/final.v: $(FAB_BUILD)/final.odb

$(FAB_BUILD)/final.gds: $(FAB_BUILD)/final.def $(TILE_GDS)
	@echo "klayout bargello_fab final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_LYT) \
		--output $(FAB_BUILD)/klayout.lyt --lef-files $(PLATFORM_LEFS) $(FLOW_BUILD)/bargello_tile/bargello_tile.lef \
		--reference-dir $(FAB_BUILD)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bargello_fab -rd in_def=$(FAB_BUILD)/final.def \
		-rd in_files="$(PLATFORM_GDS) $(TILE_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(FAB_BUILD)/klayout.lyt -rd out_file=$@ \
		-rm $(FLOW_HOME)/util/def2stream.py > $(FAB_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(FAB_BUILD)/gds.log; rm -f $@; exit 1; }

# Picture of the routed top from its GDS (RUN=name)
fab-routed-image: $(FAB_BUILD)/final.gds
	@klayout -zz -rd gds=$(FAB_BUILD)/final.gds -rd size=640x601 \
		-rd png=runs/bargello_fab_routed_$(RUN).png -r flow/scripts/gds_image.py
	@echo "runs/bargello_fab_routed_$(RUN).png"

.PHONY: fab-cts fab-route fab-final fab-gds fab-routed-image
fab-cts: $(FAB_BUILD)/cts.odb
fab-route: $(FAB_BUILD)/routed.odb
fab-final: $(FAB_BUILD)/final.odb
fab-gds: $(FAB_BUILD)/final.gds

# -----------------------------------------------------------------------------
# Top scan shift through all twenty chains
# -----------------------------------------------------------------------------
# Chains 0 to 15 are the tiles' (tile t carries chains 4t to 4t+3, each as
# long as the tile's chain t mod 4), 16 to 19 the spine's own.
FAB_NETLIST ?= $(FAB_BUILD)/final.v
FAB_CHAINS  ?= $(FAB_BUILD)/scan_chains.txt

.PHONY: check-fab fab-scan-sim fab-reset-sim fab-scan-en fab-ir-sum fab-checks
fab-scan-sim: $(FAB_NETLIST) $(TILE_NETLIST) $(SIM_MODELS) scripts/scan_shift_tb.sv
	@iverilog -g2012 -DSCAN_FAB -o $(TILE_SIM)/scan_shift_fab.vvp -s scan_shift_tb scripts/scan_shift_tb.sv \
		$(SIM_MODELS) $(TILE_NETLIST) $(FAB_NETLIST) 2> $(TILE_SIM)/scan_shift_fab_build.log \
		|| { cat $(TILE_SIM)/scan_shift_fab_build.log; exit 1; }
	@vvp -n $(TILE_SIM)/scan_shift_fab.vvp \
		$$(awk 'FNR == 1 {file++} file == 1 {tile[$$1]++} file == 2 {spine[$$1]++} \
			END {for (c = 0; c < 16; c++) printf "+length%d=%d ", c, tile[c % 4]; \
			for (c in spine) printf "+length%d=%d ", c + 16, spine[c]}' $(TILE_CHAINS) $(FAB_CHAINS)) \
		> $(TILE_SIM)/scan_shift_fab.log
	@grep -E "^(PASS|FAIL|chain)" $(TILE_SIM)/scan_shift_fab.log
	@grep -q "^PASS scan shift" $(TILE_SIM)/scan_shift_fab.log

# No control output of the top unknown after reset, in four states
fab-reset-sim: $(FAB_NETLIST) $(TILE_NETLIST) $(SIM_MODELS) scripts/reset_x_fab_tb.sv
	@iverilog -g2012 -o $(TILE_SIM)/reset_x_fab.vvp -s reset_x_fab_tb scripts/reset_x_fab_tb.sv $(SIM_MODELS) \
		$(TILE_NETLIST) $(FAB_NETLIST) 2> $(TILE_SIM)/reset_x_fab_build.log \
		|| { cat $(TILE_SIM)/reset_x_fab_build.log; exit 1; }
	@vvp -n $(TILE_SIM)/reset_x_fab.vvp $(RESET_ARGS) > $(TILE_SIM)/reset_x_fab.log
	@grep -E "^(PASS|FAIL)" $(TILE_SIM)/reset_x_fab.log | head -12
	@grep -q "^PASS reset" $(TILE_SIM)/reset_x_fab.log

# Insertion delay, skew and SLVT share of the final top
check-fab: $(FAB_BUILD)/final.odb
	@$(call flow_lock,bargello_fab) env $(call FLOW_ENV,bargello_fab) openroad -no_init -no_splash -exit \
		scripts/check_fab.tcl 2>&1 | tee $(FAB_BUILD)/check_fab.log | grep -E "^(PASS|FAIL|note|check_fab)"; \
		grep -q "^check_fab: .*, 0 failed" $(FAB_BUILD)/check_fab.log

# Static drop of both levels on each rail, from their last full sign-off runs
fab-ir-sum:
	@python3 scripts/ir_sum.py $(SIGNOFF_BUILD)/bargello_tile/report.json $(SIGNOFF_BUILD)/bargello_fab/report.json

fab-checks:
	@$(MAKE) --no-print-directory -k check-fab check-floorplan-fab fab-scan-sim fab-reset-sim fab-scan-en fab-ir-sum

# -----------------------------------------------------------------------------
# DRC coverage of the top
# -----------------------------------------------------------------------------
# Sign-off's deck checks a fifth of the top's windows and under a third of
# the tile's a run. Four more draws of a level's final layout (--seed 1 to 4,
# or DRC_SEEDS on the command line), side by side, each in its own folder,
# then the windows that the full run and these draws checked together.
DRC_SEEDS      := 1 2 3 4
DRC_SEED_CORES ?= 3
DRC_SEED_OUT   := build/signoff_drc

# $(1) target, $(2) level, $(3) its flow folder, $(4) folder prefix
define drc_seed_rules
.PHONY: $(1)
$(1): $(3)/final.gds $(3)/final.odb
	@test -f $$(SIGNOFF_BUILD)/$(2)/report.json || { echo "$(1): run the sign-off of $(2) first"; exit 1; }
	@pids=""; for seed in $$(DRC_SEEDS); do \
		echo "signoff $(2) drc --seed $$$$seed"; \
		signoff run signoff/$(2).toml --only drc --seed $$$$seed -j $$(DRC_SEED_CORES) \
			--out $(4)_s$$$$seed > $(4)_s$$$$seed.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	for seed in $$(DRC_SEEDS); do tail -1 $(4)_s$$$$seed.log; done; \
	$$$${PYTHON_EXE:-python3} scripts/drc_windows.py -j $$(DRC_SEED_CORES) --table $(4)_windows.txt \
		$$(SIGNOFF_BUILD)/$(2) $$(foreach seed,$$(DRC_SEEDS),$(4)_s$$(seed)) || status=1; \
	exit $$$$status
endef
$(eval $(call drc_seed_rules,fab-drc-seeds,bargello_fab,$(FAB_BUILD),$(DRC_SEED_OUT)))
$(eval $(call drc_seed_rules,tile-drc-seeds,bargello_tile,$(FLOW_BUILD)/bargello_tile,$(DRC_SEED_OUT)_tile))

# -----------------------------------------------------------------------------
# Flat timing and boundary slacks
# -----------------------------------------------------------------------------
# Each mode and corner in a session of its own, the tile alone first.
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: fab-flat
FLAT_FIGURES := $(foreach level,bargello_tile bargello_fab,$(foreach run,$(FLAT_RUNS),$(FAB_BUILD)/flat/$(level)_$(run).figures))

# One sta session a level, mode and corner; make -j runs them side by side.
# Each reads sign-off's netlist and extraction of both levels (run
# signoff-tile and signoff-fab first).
SIGNOFF_BUILD := build/signoff
FLAT_INPUTS   := $(foreach level,bargello_tile bargello_fab,$(SIGNOFF_BUILD)/$(level)/layout/final.v \
	$(SIGNOFF_BUILD)/$(level)/parasitics/SS.spef $(SIGNOFF_BUILD)/$(level)/parasitics/FF.spef)
$(FAB_BUILD)/flat/%.figures: $(FLAT_INPUTS) flow/scripts/flat_timing.tcl \
		$(wildcard constraints/*/*.sdc) flow/bargello_tile.tcl flow/bargello_fab.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "sta $*"
	@stem=$*; level=$$(echo $$stem | sed -E 's/_(func|shift)_(slow|fast)$$//'); run=$${stem#$${level}_}; \
		taskset -c $(CPUS_bargello_fab) env FLAT_LEVEL=$$level FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} \
		FLOW_BUILD=$(FLOW_BUILD) FLOW_LIB=$(FLOW_BUILD)/lib SIGNOFF_BUILD=$(SIGNOFF_BUILD) \
		sta -no_init -exit flow/scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "sta $*: no figures written"; tail -20 $(@D)/$*.log; exit 1; }

# The paths report is written by the same session as the figures.
$(FAB_BUILD)/flat/%.rpt: $(FAB_BUILD)/flat/%.figures ;

# scan_en through the hierarchy: the top's port to every SE pin of the
# spine and of the four tiles, in shift mode on the flat set-up above, one
# session a corner
SCAN_EN_BUILD := $(FAB_BUILD)/scan_enable
fab-scan-en: $(FLAT_INPUTS)
	@mkdir -p $(SCAN_EN_BUILD)
	@status=0; for corner in slow fast; do \
		log=$(SCAN_EN_BUILD)/scan_enable_$$corner.log; \
		taskset -c $(CPUS_bargello_fab) env FLAT_LEVEL=bargello_fab FLAT_CORNER=$$corner FLAT_OUT=$(SCAN_EN_BUILD) \
			FLOW_BUILD=$(FLOW_BUILD) FLOW_LIB=$(FLOW_BUILD)/lib SIGNOFF_BUILD=$(SIGNOFF_BUILD) \
			sta -no_init -exit scripts/scan_enable.tcl > $$log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL)" $$log || echo "FAIL bargello_fab $$corner scan_en: no verdict, see $$log"; \
		grep -q "^PASS bargello_fab $$corner scan_en:" $$log || status=1; \
	done; exit $$status

fab-flat: $(FLAT_FIGURES)
	@python3 scripts/boundary_table.py $(FAB_BUILD)/flat
	@python3 scripts/flat_check.py $(FAB_BUILD)/flat | tee $(FAB_BUILD)/flat/flat_check.log

# =============================================================================
# Hand-off views
# =============================================================================
# Both levels into build/views/LEVEL/: GDS, LEF, Liberty a corner, netlist,
# SPEF a corner and the hand-off SDC a mode and corner, from each level's
# last full sign-off run.
# -----------------------------------------------------------------------------
# Hand-off view settings
# -----------------------------------------------------------------------------
VIEWS_BUILD     := build/views
VIEW_ROLES      := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_CPUS    ?= $(CPUS_bargello_fab)
HANDOFF_SCRIPTS := flow/scripts/handoff_sdc.tcl flow/scripts/handoff_check.tcl flow/scripts/handoff_read.tcl /opt/signoff/sdc.tcl

role_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Sign-off's copies of the SEQ Liberty, which the constraints are timed with
signoff_seq = $(SIGNOFF_BUILD)/$(1)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sign-off's netlist and extraction of the levels named; the top's
# constraints are measured with the tile's under each instance.
signoff_files = $(foreach level,$(1),$(SIGNOFF_BUILD)/$(level)/layout/final.v \
	$(foreach role,$(HANDOFF_CORNERS),$(SIGNOFF_BUILD)/$(level)/parasitics/$(call role_tag,$(role)).spef))
HANDOFF_INPUTS_bargello_tile := $(call signoff_files,bargello_tile)
HANDOFF_INPUTS_bargello_fab  := $(call signoff_files,bargello_tile bargello_fab)

# Only a full sign-off run writes these
SIGNOFF_OUTPUTS := $(sort $(FLAT_INPUTS) $(HANDOFF_INPUTS_bargello_fab) \
	$(foreach level,$(LEVELS),$(SIGNOFF_BUILD)/$(level)/parasitics/TT.spef))
$(SIGNOFF_OUTPUTS):
	@echo "$@ is missing: run make signoff-tile and make signoff-fab first"; exit 1

# -----------------------------------------------------------------------------
# Top Liberty and abstract
# -----------------------------------------------------------------------------
# As the tile's, one corner an openroad session. views.tcl takes the corner
# names from view_corners, or slow, typical and fast where a level's backend
# file does not set it.
$(FAB_BUILD)/views.inputs: $(FAB_BUILD)/final.odb $(BACKEND_SCRIPTS) flow/scripts/views.tcl \
		flow/bargello_fab.tcl flow/bargello_fab_backend.tcl $(wildcard constraints/bargello_fab/*.sdc) $(TILE_VIEWS) FORCE
	$(stamp)
$(FAB_BUILD)/bargello_fab_%.lib: $(FAB_BUILD)/views.inputs
	@echo "openroad bargello_fab views $*"
	@$(call flow_lock,bargello_fab) env $(call FLOW_ENV,bargello_fab) FLOW_VIEW=$* openroad -no_init -no_splash -exit \
		flow/scripts/views.tcl > $(FAB_BUILD)/views_$*.log 2>&1 \
		|| { tail -20 $(FAB_BUILD)/views_$*.log; exit 1; }
$(FAB_BUILD)/bargello_fab.lef: $(FAB_BUILD)/bargello_fab_slow.lib

# Named here, since make deletes what only a pattern rule asks for
FAB_VIEWS := $(FAB_BUILD)/bargello_fab.lef $(foreach role,$(VIEW_ROLES),$(FAB_BUILD)/bargello_fab_$(role).lib)
.PHONY: fab-views
fab-views: $(FAB_VIEWS)

# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------
# $(1) level. Netlist, extraction and constraints are sign-off's, from the
# level's last full run (signoff-tile, signoff-fab), and its netlist must
# still be the flow's final.v.
define view_rules
$(VIEWS_BUILD)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS_BUILD)/$(1)/$(1)_%.lib: $(FLOW_BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS_BUILD)/$(1)/$(1).v: $(SIGNOFF_BUILD)/$(1)/layout/final.v $(FLOW_BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	@cmp -s $$^ || { echo "views $(1): sign-off's netlist is not the flow's final.v; run its sign-off again"; exit 1; }
	cp $$< $$@
$(foreach role,$(VIEW_ROLES),
$(VIEWS_BUILD)/$(1)/$(1)_$(role).spef: $(SIGNOFF_BUILD)/$(1)/parasitics/$(call role_tag,$(role)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
)

# Written and checked under check/, and copied in only with a PASS
$(VIEWS_BUILD)/$(1)/$(1)_%.sdc: $(HANDOFF_INPUTS_$(1)) $(HANDOFF_SCRIPTS) flow/$(1).tcl \
		$(wildcard constraints/$(1)/*.sdc $(call signoff_seq,$(1))/*SEQ*.lib) | $(FLOW_BUILD)/lib/ready
	@mkdir -p $$(@D)/check
	@echo "sta $(1) hand-off $$*"
	@stem=$$*; mode=$$$${stem%_*}; corner=$$$${stem#*_}; \
		tag=$$$$(case $$$$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac); \
		work=$$(@D)/check/$(1)_$$*; \
		export HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner FLOW_LIB=$(FLOW_BUILD)/lib \
			HANDOFF_NETLIST=$(SIGNOFF_BUILD)/$(1)/layout/final.v \
			HANDOFF_SPEF=$(SIGNOFF_BUILD)/$(1)/parasitics/$$$$tag.spef \
			HANDOFF_TILE_NETLIST=$(SIGNOFF_BUILD)/bargello_tile/layout/final.v \
			HANDOFF_TILE_SPEF=$(SIGNOFF_BUILD)/bargello_tile/parasitics/$$$$tag.spef \
			HANDOFF_SEQ_LIB=$(call signoff_seq,$(1)) \
			HANDOFF_OUT=$$$$work.sdc HANDOFF_SDC=$$$$work.sdc HANDOFF_FIGURES=$$$$work.original.figures; \
		rm -f $$$$work.*; \
		taskset -c $(HANDOFF_CPUS) sta -no_init -exit flow/scripts/handoff_sdc.tcl > $$$$work.sdc.log 2>&1 \
			&& test -s $$$$work.sdc || { tail -20 $$$$work.sdc.log; exit 1; }; \
		HANDOFF_SIDE=original taskset -c $(HANDOFF_CPUS) sta -no_init -exit flow/scripts/handoff_check.tcl \
			> $$$$work.original.log 2>&1 && test -s $$$$work.original.figures \
			|| { tail -20 $$$$work.original.log; exit 1; }; \
		HANDOFF_SIDE=handoff taskset -c $(HANDOFF_CPUS) sta -no_init -exit flow/scripts/handoff_check.tcl \
			> $$$$work.check.log 2>&1; status=$$$$?; \
		grep -E "^(PASS|FAIL)" $$$$work.check.log || echo "FAIL $(1) $$$$mode $$$$corner: no verdict, see $$$$work.check.log"; \
		test $$$$status -eq 0 && grep -q "^PASS" $$$$work.check.log && cp $$$$work.sdc $$@

VIEW_FILES += $(addprefix $(VIEWS_BUILD)/$(1)/$(1),.gds .lef .v \
	$(foreach role,$(VIEW_ROLES),_$(role).lib _$(role).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Both of the tile's port budgets, which the top's constraints count on, and
# the flat timing reports of both levels (make fab-flat), handed over as run
$(VIEWS_BUILD)/bargello_tile/budget_%.sdc: constraints/bargello_tile/budget_%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_BUILD)/flat/%: $(FAB_BUILD)/flat/% | $(FLAT_FIGURES)
	@mkdir -p $(@D)
	cp $< $@
VIEW_FILES += $(VIEWS_BUILD)/bargello_tile/budget_first.sdc $(VIEWS_BUILD)/bargello_tile/budget_second.sdc \
	$(foreach level,bargello_tile bargello_fab,$(foreach run,$(FLAT_RUNS),\
		$(VIEWS_BUILD)/flat/$(level)_$(run).rpt $(VIEWS_BUILD)/flat/$(level)_$(run).figures))

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------
.PHONY: views
views: $(VIEW_FILES)
