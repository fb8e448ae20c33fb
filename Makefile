FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
RTL_DIR ?= $(CURDIR)/rtl
NUM_CORES ?= 8
# Detailed routing takes most of the run and gets fourteen threads, with a peak of 36 GB (run g2). Each
# stage's thread count is part of its key, since a run repeats exactly only at a fixed count.
ROUTE_CORES ?= 14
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

.PHONY: all synth floorplan place cts shift_hold grt route eco final signoff ci ci-flow clean views views-only clock-tree power-split FORCE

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

# SIGN-OFF
# The own checks and the hand-off views run even when the sign-off run fails, and make fails if any of them does.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py $(RESULTS)/6_final.v || status=1; \
	$(PYTHON) scripts/four_state_sim.py --rtl rtl || status=1; \
	$(PYTHON) scripts/flat_timing.py $(RESULTS)/6_final.v || status=1; \
	openroad -python -exit scripts/check_targets.py $(RESULTS)/6_final.odb \
		$(BUILD)/signoff/ellsworth_plt/bench/run.test=workload.log || status=1; \
	$(MAKE) --no-print-directory views-only || status=1; \
	exit $$status

# CI
# The flow runs through detailed placement, since global placement leaves its timing buffers unlegalized,
# some of them inside the keep-out, until the detailed placer moves them out.
ci-flow: $(STAMPS)/place

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES)
	$(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory ci-flow
	CI_PLACED_IN=$(RESULTS)/3_place.odb CI_PLACED_OUT=$(BUILD)/ci_placed.odb openroad -no_init -exit flow/ci_connect.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/ci_placed.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/ci_placed.odb

# ANALYSIS
# Clock tree tables of any stage's database (TREE_ODB) for a run record, one corner a session.
TREE_ODB ?= $(RESULTS)/4_cts.odb
TREE_DIR ?= $(BUILD)/analysis
TREE_SPEF ?=
clock-tree:
	mkdir -p $(TREE_DIR)
	for corner in SS TT FF; do \
		TREE_CORNER=$$corner TREE_ODB=$(abspath $(TREE_ODB)) TREE_DIR=$(abspath $(TREE_DIR)) \
		TREE_CORNER_SPEF=$(if $(TREE_SPEF),$(abspath $(subst CORNER,$$corner,$(TREE_SPEF)))) \
			$(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner || exit 1; \
	done

# Power by class and unit at TT from a database (SPLIT_ODB) and the activity that the sign-off power step
# wrote for that database's netlist (SPLIT_ACTIVITY), with a SPEF for a routed one.
SPLIT_ODB ?= $(RESULTS)/4_cts.odb
SPLIT_ACTIVITY ?= $(BUILD)/signoff/ellsworth_plt/activity/activity.tcl
SPLIT_DIR ?= $(BUILD)/analysis
SPLIT_SPEF ?=
power-split:
	mkdir -p $(SPLIT_DIR)
	SPLIT_ODB=$(abspath $(SPLIT_ODB)) SPLIT_ACTIVITY=$(abspath $(SPLIT_ACTIVITY)) SPLIT_DIR=$(abspath $(SPLIT_DIR)) \
	SPLIT_SPEF=$(if $(SPLIT_SPEF),$(abspath $(SPLIT_SPEF))) \
		$(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/power_split.tcl RUN_LOG_NAME_STEM=power_split

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# VIEWS
# The hand-off views are written from the final database and then read back by the tools that use them.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(RESULTS)/6_final.gds
VIEWS = $(BUILD)/views
VIEWS_CORES ?= 4
VIEWS_RUN = FINAL_ODB=$(abspath $(FINAL_ODB)) FINAL_GDS=$(abspath $(FINAL_GDS)) VIEWS_DIR=$(abspath $(VIEWS)) \
	$(ORFS) NUM_CORES=$(VIEWS_CORES) run

views: final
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
