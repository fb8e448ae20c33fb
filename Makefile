FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
RTL_DIR ?= $(CURDIR)/rtl
NUM_CORES ?= 8
# Detailed routing takes most of the run and gets twelve threads. Each stage's thread count is part of its
# key, since a run repeats exactly only at a fixed count.
ROUTE_CORES ?= 12
SIGNOFF_CORES ?= 14
PYTHON ?= python3

CONFIG := $(CURDIR)/flow/config.mk
RESULTS = $(BUILD)/results/asap7/ellsworth_plt/base
STAMPS = $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/ellsworth_plt.toml

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(BUILD)) \
	PROJECT_DIR=$(CURDIR) \
	RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place cts shift_hold grt route eco final eco-source change_synth change signoff ci ci-flow clean views views-only FORCE

all: final

# STAGES
# A stage runs again only when the content of its inputs changed: its stamp holds a hash of the previous
# stage's stamp, its scripts, its sections of flow/config.mk, the tools and the make settings.
TOOLS = $(shell { yosys -V; openroad -version; } 2>/dev/null)

section = awk -v names=' $(1) ' '/^\# [A-Z]+$$$$/ { name = $$$$2 } index(names, " " name " ")' $(CONFIG)

# $(1) stage, $(2) previous stamp, $(3) input files, $(4) config sections, $(5) flow targets, $(6) result,
# $(7) threads, $(8) flow variant (base when empty)
define stage
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@key=$$$$( { cat $(2) $(3); $(call section,$(4)); echo '$(TOOLS) $(7) $(DONT_USE)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$$$key" = "$$$$(cat $$@ 2>/dev/null)" ] && [ -f $(BUILD)/results/asap7/ellsworth_plt/$(or $(8),base)/$(6) ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $$@ && $(ORFS) FLOW_VARIANT=$(or $(8),base) NUM_CORES=$(7) $(5) && echo $$$$key > $$@; \
	fi
endef

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/enable_map.v constraints/func.sdc
FLOORPLAN_INPUTS = flow/die.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/unloaded.tcl flow/macros.tcl flow/pdn.tcl flow/grid_check.tcl
GLOBAL_PLACE_INPUTS = flow/scan_stitch.tcl flow/unloaded.tcl flow/pins.tcl flow/pins.txt flow/placement_checks.tcl
PLACE_INPUTS = flow/port_buffers.tcl flow/timing_report.tcl
CTS_INPUTS = flow/clock_prepare.tcl flow/clock_repair.tcl constraints/func.sdc
SHIFT_HOLD_INPUTS = flow/shift_hold.tcl constraints/shift.sdc
GRT_INPUTS = flow/global_route.tcl
ECO_FUNC_INPUTS = flow/eco_common.tcl flow/eco_func.tcl constraints/func.sdc
ECO_SHIFT_INPUTS = flow/eco_common.tcl flow/eco_shift.tcl constraints/shift.sdc
ECO_APPLY_INPUTS = flow/eco_common.tcl flow/eco_apply.tcl
FINAL_INPUTS = flow/final_report.tcl

$(eval $(call stage,synth,,$(SYNTH_INPUTS),DESIGN SYNTHESIS,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb,$(NUM_CORES)))
$(eval $(call stage,floorplan,$(STAMPS)/synth,$(FLOORPLAN_INPUTS),DESIGN FLOORPLAN,do-floorplan,2_floorplan.odb,$(NUM_CORES)))
$(eval $(call stage,global_place,$(STAMPS)/floorplan,$(GLOBAL_PLACE_INPUTS),DESIGN PLACEMENT,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb,$(NUM_CORES)))
$(eval $(call stage,place,$(STAMPS)/global_place,$(PLACE_INPUTS),DESIGN PLACEMENT,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb,$(NUM_CORES)))
$(eval $(call stage,cts,$(STAMPS)/place,$(CTS_INPUTS),DESIGN CTS,do-4_1_cts,4_1_cts.odb,$(NUM_CORES)))
# Shift-mode hold repair reads 4_1_cts.odb and writes 4_cts.odb, which global routing reads.
$(eval $(call stage,shift_hold,$(STAMPS)/cts,$(SHIFT_HOLD_INPUTS),DESIGN CTS,run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold,4_cts.odb,$(NUM_CORES)))
$(eval $(call stage,grt,$(STAMPS)/shift_hold,$(GRT_INPUTS),DESIGN ROUTING,do-5_1_grt,5_1_grt.odb,$(NUM_CORES)))
$(eval $(call stage,route,$(STAMPS)/grt,,DESIGN ROUTING DETAILROUTE,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,$(ROUTE_CORES)))
# The ECO sessions read the router's database with its fill (5_3_fillcell.odb) and write lists of
# threshold swaps, which eco_apply puts into a fresh copy as 5_route.odb, the finishing stage's input.
$(eval $(call stage,eco_func,$(STAMPS)/route,$(ECO_FUNC_INPUTS),DESIGN ROUTING DETAILROUTE,run RUN_SCRIPT=$(CURDIR)/flow/eco_func.tcl RUN_LOG_NAME_STEM=5_4_eco_func,5_4_eco_swaps.txt,$(ROUTE_CORES)))
$(eval $(call stage,eco_shift,$(STAMPS)/eco_func,$(ECO_SHIFT_INPUTS),DESIGN ROUTING DETAILROUTE,run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_eco_shift,5_5_eco_swaps.txt,$(ROUTE_CORES)))
$(eval $(call stage,eco_apply,$(STAMPS)/eco_shift,$(ECO_APPLY_INPUTS),DESIGN,run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_apply,5_route.odb,$(NUM_CORES)))
$(eval $(call stage,final,$(STAMPS)/eco_apply,$(FINAL_INPUTS),DESIGN FINISH,do-finish do-gds,6_final.gds,$(NUM_CORES)))

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/place
cts: $(STAMPS)/cts
shift_hold: $(STAMPS)/shift_hold
grt: $(STAMPS)/grt
route: $(STAMPS)/route
eco: $(STAMPS)/eco_apply
final: $(STAMPS)/final

# ECO
# Release 1.1 adds the STATUS palette size as an ECO on the frozen design's final database. The change to the
# RTL, model, bench and cases is eco/status_palette_size.patch, applied to a copy of the tree, and a patch
# that no longer applies stops make. The copy is synthesized in the flow variant eco. eco/cones.py compares
# that netlist with the frozen one and plans the cells to build, eco/palette_size.tcl builds them on the
# frozen layout and routes them, and the flavour-swap and finishing stages then run as in the full flow.
ECO_PATCH = eco/status_palette_size.patch
ECO_TREE = rtl tb model tests design.json
ECO_SOURCE = $(BUILD)/eco/source
ECO_RESULTS = $(BUILD)/results/asap7/ellsworth_plt/eco
ECO_SIGNOFF_CONFIG := signoff/ellsworth_plt_eco.toml
tree_files = find $(ECO_TREE) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*'

$(BUILD)/eco/source.key: FORCE
	@mkdir -p $(BUILD)/eco
	@key=$$( { cat $(ECO_PATCH) eco/source_design.py; $(tree_files) | LC_ALL=C sort | xargs sha256sum; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$key" = "$$(cat $@ 2>/dev/null)" ] && [ -d $(ECO_SOURCE) ]; then \
		echo "eco source: inputs unchanged"; \
	else \
		rm -f $@ && rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
		$(tree_files) | tar -c -T - | tar -x -C $(ECO_SOURCE) && \
		patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) && \
		$(PYTHON) eco/source_design.py $(ECO_SOURCE) && \
		echo $$key > $@; \
	fi

eco-source: $(BUILD)/eco/source.key

$(eval $(call stage,change_synth,$(BUILD)/eco/source.key,flow/synth.tcl flow/enable_map.v constraints/func.sdc,DESIGN SYNTHESIS,RTL_DIR=$(abspath $(ECO_SOURCE))/rtl do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb,$(NUM_CORES),eco))

SLOW_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
	$(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
netlist_json = TMPDIR=/tmp yosys -q -p "$(foreach lib,$(SLOW_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top ellsworth_plt; write_json $(2)"
export ECO_PLAN = $(abspath $(ECO_RESULTS))/eco_plan.tcl
export ECO_START_ODB = $(abspath $(RESULTS))/6_final.odb

$(STAMPS)/change_plan: $(STAMPS)/final $(STAMPS)/change_synth FORCE
	@mkdir -p $(ECO_RESULTS)
	@key=$$( { cat $(STAMPS)/final $(STAMPS)/change_synth eco/cones.py; echo '$(TOOLS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$key" = "$$(cat $@ 2>/dev/null)" ] && [ -f $(ECO_PLAN) ]; then \
		echo "change_plan: inputs unchanged"; \
	else \
		rm -f $@ && \
		$(call netlist_json,$(RESULTS)/1_2_yosys.v,$(ECO_RESULTS)/frozen.json) && \
		$(call netlist_json,$(ECO_RESULTS)/1_2_yosys.v,$(ECO_RESULTS)/new.json) && \
		$(PYTHON) eco/cones.py $(ECO_RESULTS)/frozen.json $(ECO_RESULTS)/new.json $(ECO_PLAN) && \
		echo $$key > $@; \
	fi

# The detailed router sweeps the whole block in its first passes however few nets it routes, so it runs on a
# copy cut down to the region of the change (eco/route_nets.tcl), and eco/route_merge.tcl puts the new wires
# into the full layout and checks them there against the frozen layout's own check (eco/start_check.tcl).
$(eval $(call stage,change_place,$(STAMPS)/change_plan,eco/palette_size.tcl flow/global_route.tcl,DESIGN ROUTING,run RUN_SCRIPT=$(CURDIR)/eco/palette_size.tcl RUN_LOG_NAME_STEM=5_2_eco_place,5_2_eco_shift.odb,$(NUM_CORES),eco))
$(eval $(call stage,change_hold,$(STAMPS)/change_place,eco/func_hold.tcl eco/wires.tcl flow/global_route.tcl constraints/func.sdc,DESIGN ROUTING,run RUN_SCRIPT=$(CURDIR)/eco/func_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_func_hold,5_2_eco_placed.odb,$(NUM_CORES),eco))
$(eval $(call stage,change_wires,$(STAMPS)/change_hold,eco/route_nets.tcl eco/wires.tcl,DESIGN ROUTING DETAILROUTE,run RUN_SCRIPT=$(CURDIR)/eco/route_nets.tcl RUN_LOG_NAME_STEM=5_3_eco_route,eco_wires.txt,$(ROUTE_CORES),eco))
$(eval $(call stage,change_check,$(STAMPS)/change_wires,eco/start_check.tcl eco/wires.tcl,DESIGN ROUTING DETAILROUTE,run RUN_SCRIPT=$(CURDIR)/eco/start_check.tcl RUN_LOG_NAME_STEM=5_3_eco_start_check,eco_start_check.txt,$(ROUTE_CORES),eco))
# change_route merges and checks in rounds: round N puts the wires in and checks them (eco/route_merge.tcl),
# and when a marker counts, eco/route_nets.tcl routes its nets again on that layout before round N + 1.
# route_merge.tcl writes 5_3_fillcell.odb only when no marker counts, and stops the stage in round 3.
CHANGE_ROUTE_RUN = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) run
$(STAMPS)/change_route: $(STAMPS)/change_check FORCE
	@key=$$( { cat $(STAMPS)/change_check eco/route_merge.tcl eco/route_nets.tcl eco/wires.tcl; $(call section,DESIGN ROUTING DETAILROUTE); echo '$(TOOLS) $(ROUTE_CORES) $(DONT_USE)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$key" = "$$(cat $@ 2>/dev/null)" ] && [ -f $(ECO_RESULTS)/5_3_fillcell.odb ]; then \
		echo "change_route: inputs unchanged"; \
	else \
		rm -f $@ $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/eco_reroute_*.txt $(ECO_RESULTS)/eco_wires_again_*.txt; \
		for round in 1 2 3; do \
			ECO_ROUND=$$round $(CHANGE_ROUTE_RUN) RUN_SCRIPT=$(CURDIR)/eco/route_merge.tcl RUN_LOG_NAME_STEM=5_3_eco_merge_$$round || exit 1; \
			[ ! -f $(ECO_RESULTS)/5_3_fillcell.odb ] || break; \
			ECO_ROUND=$$round $(CHANGE_ROUTE_RUN) RUN_SCRIPT=$(CURDIR)/eco/route_nets.tcl RUN_LOG_NAME_STEM=5_3_eco_route_again_$$round || exit 1; \
		done; \
		[ -f $(ECO_RESULTS)/5_3_fillcell.odb ] && echo $$key > $@; \
	fi
$(eval $(call stage,change_func,$(STAMPS)/change_route,$(ECO_FUNC_INPUTS),DESIGN ROUTING DETAILROUTE,run RUN_SCRIPT=$(CURDIR)/flow/eco_func.tcl RUN_LOG_NAME_STEM=5_4_eco_func,5_4_eco_swaps.txt,$(ROUTE_CORES),eco))
$(eval $(call stage,change_shift,$(STAMPS)/change_func,$(ECO_SHIFT_INPUTS),DESIGN ROUTING DETAILROUTE,run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_eco_shift,5_5_eco_swaps.txt,$(ROUTE_CORES),eco))
$(eval $(call stage,change_apply,$(STAMPS)/change_shift,$(ECO_APPLY_INPUTS),DESIGN,run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_apply,5_route.odb,$(NUM_CORES),eco))
$(eval $(call stage,change_final,$(STAMPS)/change_apply,$(FINAL_INPUTS),DESIGN FINISH,do-finish do-gds,6_final.gds,$(NUM_CORES),eco))

change_synth: $(STAMPS)/change_synth
change: $(STAMPS)/change_final

# SIGN-OFF
# The frozen design is signed off beside the ECO's build, then the ECO. The own checks and the hand-off
# views read the ECO's database, the one delivered. They run even when a sign-off run fails, and make fails
# if any of them does.
SIGNED_RESULTS = $(ECO_RESULTS)
FROZEN_SIGNOFF_CORES ?= 3

signoff: final
	@mkdir -p $(BUILD)/eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FROZEN_SIGNOFF_CORES) > $(BUILD)/eco/frozen_signoff.log 2>&1 & frozen=$$!; \
	$(MAKE) --no-print-directory change || status=1; \
	wait $$frozen || status=1; \
	tail -n 40 $(BUILD)/eco/frozen_signoff.log; \
	if [ $$status = 0 ]; then \
		signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
		openroad -python -exit scripts/check_floorplan.py $(SIGNED_RESULTS)/6_final.odb || status=1; \
		$(PYTHON) scripts/scan_shift_sim.py $(SIGNED_RESULTS)/6_final.v || status=1; \
		$(PYTHON) scripts/four_state_sim.py --rtl $(ECO_SOURCE)/rtl || status=1; \
		$(PYTHON) scripts/flat_timing.py $(SIGNED_RESULTS)/6_final.v || status=1; \
		openroad -python -exit scripts/check_targets.py $(SIGNED_RESULTS)/6_final.odb \
			$(BUILD)/signoff/ellsworth_plt_eco/bench/run.test=workload.log || status=1; \
		$(MAKE) --no-print-directory views-only || status=1; \
	fi; \
	exit $$status

# CI
# The ECO's configuration is checked on the patched copy as far as its RTL and bench, and the patched model
# passes its own tests.
ci-flow: $(STAMPS)/global_place

ci: eco-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES)
	$(PYTHON) -m pytest -q tests
	$(PYTHON) -m pytest -q $(ECO_SOURCE)/tests/test_model.py
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# VIEWS
# The hand-off views are written from the final database and then read back by the tools that use them.
FINAL_ODB ?= $(SIGNED_RESULTS)/6_final.odb
FINAL_GDS ?= $(SIGNED_RESULTS)/6_final.gds
VIEWS = $(BUILD)/views
VIEWS_CORES ?= 4
VIEWS_RUN = FINAL_ODB=$(abspath $(FINAL_ODB)) FINAL_GDS=$(abspath $(FINAL_GDS)) VIEWS_DIR=$(abspath $(VIEWS)) \
	$(ORFS) NUM_CORES=$(VIEWS_CORES) run

views: change
	@$(MAKE) --no-print-directory views-only

views-only:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/work
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/write.tcl RUN_LOG_NAME_STEM=views_write
	for corner in SS FF; do \
		VIEWS_CORNER=$$corner $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl \
			RUN_LOG_NAME_STEM=views_model_$$corner || exit 1; \
		VIEWS_CORNER=$$corner $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/clocks.tcl \
			RUN_LOG_NAME_STEM=views_clocks_$$corner || exit 1; \
	done
	for mode in func shift; do \
		VIEWS_MODE=$$mode $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/ports.tcl \
			RUN_LOG_NAME_STEM=views_ports_$$mode || exit 1; \
	done
	cat $(VIEWS)/work/clock_summary_SS.txt $(VIEWS)/work/clock_summary_FF.txt > $(VIEWS)/clock_summary.txt
	cat $(VIEWS)/work/port_summary_func.txt $(VIEWS)/work/port_summary_shift.txt > $(VIEWS)/port_summary.txt
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/load_abstract.tcl RUN_LOG_NAME_STEM=views_load_abstract
	for netlist in ellsworth_plt ellsworth_plt_physical; do \
		VIEWS_NETLIST=$$netlist $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/load_netlist.tcl \
			RUN_LOG_NAME_STEM=views_load_$$netlist || exit 1; \
	done
	for corner in SS FF; do \
		VIEWS_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)) sta -no_splash -exit $(CURDIR)/flow/views/load_model.tcl || exit 1; \
	done
	for mode in func shift; do \
		VIEWS_MODE=$$mode VIEWS_DIR=$(abspath $(VIEWS)) sta -no_splash -exit $(CURDIR)/flow/views/load_sdc.tcl || exit 1; \
	done
	ls -l $(VIEWS)
