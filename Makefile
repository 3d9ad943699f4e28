# Guillemot-RPE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

# ---------------------------------------------------------------------------
# Flow (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/guillemot_rpe/base

# Cells that no step may use. The platform overwrites DONT_USE_CELLS, so
# the list is given on make's command line. The weak x1p and xp cells stay
# out of synthesis, design and setup repair. They include the HB delay
# cells, which the hold repair call alone admits (HOLD_CELLS in
# flow/config.mk). Clock gates come only from the RTL's wrapper, and
# DFFHQx4 has no scan twin. Synthesis maps to RVT flops and gates alone;
# the scan flops come in after the floorplan and may then be sized.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF* *_ASAP7_75t_L *_ASAP7_75t_SL

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place cts route finish flow gui-place clean-flow

synth: macro-abstracts macro-views
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# Run-time abstracts of the fakerams that lie on their side
MACRO_LEF_DIR := $(CURDIR)/build/macro_lef
TURNED_MACROS := fakeram_256x128 fakeram_256x64

.PHONY: macro-abstracts

macro-abstracts:
	tclsh flow/macro_abstracts.tcl $(FLOW_HOME)/platforms/asap7/lef $(MACRO_LEF_DIR) $(TURNED_MACROS)

# Run-time Liberty views of the macros without their power groups, which
# sign-off reads in place of the platform's
MACRO_LIB_DIR := $(CURDIR)/build/macro_lib
MACRO_VIEWS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

.PHONY: macro-views

macro-views:
	tclsh flow/macro_views.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM $(MACRO_LIB_DIR) $(MACRO_VIEWS)

floorplan: synth macro-abstracts macro-views
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" route

# Hold floor on the routed base (flow/hold_floor.mk), once for each new
# 5_route.odb, before the finishing steps
HOLD_FLOOR_DONE := $(FLOW_RESULTS)/5_4_hold_floor.done

$(HOLD_FLOOR_DONE): $(FLOW_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory hold-floor
	touch $@

finish: route
	$(MAKE) --no-print-directory $(HOLD_FLOOR_DONE)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

flow: finish

gui-place:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" gui_place

clean-flow:
	rm -rf $(FLOW_WORK)

# Rerun one stage from the saved database of the stage before it, without
# checking the earlier stages' dependencies
.PHONY: redo-detail-place redo-cts redo-grt redo-detail-route redo-finish clock-report

redo-detail-place:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

redo-cts:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts do-4_cts

redo-grt:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

redo-detail-route:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

redo-finish:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds

# Hand-off views of each revision's final layout: GDS, LEF abstract,
# Liberty at the slow and fast corners (a session each), netlist, SPEF, and
# an SDC for each mode written from the final layout (a session each)
VIEWS_DIR := $(CURDIR)/build/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift

.PHONY: views base-views eco-views revision-views views-check

views: base-views eco-views

base-views: finish
	$(MAKE) --no-print-directory revision-views REVISION=base VIEWS_WORK=$(FLOW_WORK) VIEWS_RESULTS=$(FLOW_RESULTS)

eco-views: eco-final
	$(MAKE) --no-print-directory revision-views REVISION=eco VIEWS_WORK=$(ECO_FLOW_WORK) VIEWS_RESULTS=$(ECO_RESULTS)

VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(VIEWS_WORK) FLOW_VARIANT=$(REVISION) DONT_USE_CELLS="$(DONT_USE)"

revision-views:
	@test -n "$(REVISION)" -a -n "$(VIEWS_RESULTS)" || { echo "views: FAIL, give REVISION and VIEWS_RESULTS"; exit 1; }
	@for file in 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds; do \
		test -f $(VIEWS_RESULTS)/$$file || { echo "views: FAIL, no $(VIEWS_RESULTS)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)/$(REVISION)
	mkdir -p $(VIEWS_DIR)/$(REVISION)
	sed '/set_driving_cell/d' constraints/func.sdc > $(VIEWS_RESULTS)/func_views.sdc
	for corner in $(VIEW_CORNERS); do \
		$(VIEWS_ORFS) CORNERS=$$corner VIEWS_DIR=$(VIEWS_DIR)/$(REVISION) \
			CONSTRAINTS_DIR=$(CURDIR)/constraints VIEW_SDC=$(VIEWS_RESULTS)/func_views.sdc \
			RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run; \
	done
	for mode in $(VIEW_MODES); do \
		$(VIEWS_ORFS) CORNERS=slow VIEWS_DIR=$(VIEWS_DIR)/$(REVISION) VIEW_MODE=$$mode \
			CONSTRAINTS_DIR=$(CURDIR)/constraints VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc \
			RUN_SCRIPT=$(CURDIR)/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode run; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(REVISION)/guillemot_rpe.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(REVISION)/guillemot_rpe.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/$(REVISION)/guillemot_rpe.spef
	$(MAKE) --no-print-directory views-check REVISION=$(REVISION)

# Every view of one revision is there and not empty, and the functional
# SDC and Liberty views hold scan_en at 0
views-check:
	@test -n "$(REVISION)" || { echo "views: FAIL, give REVISION"; exit 1; }
	ls -l $(VIEWS_DIR)/$(REVISION)
	python3 scripts/check_views.py $(VIEWS_DIR)/$(REVISION) guillemot_rpe "$(VIEW_CORNERS)" "$(VIEW_MODES)"

# Insertion and port-register skew of the built tree at SS, TT and FF
clock-report:
	@mkdir -p build
	CLOCK_ODB=$(FLOW_RESULTS)/4_cts.odb openroad -exit -no_init -no_splash scripts/clock_report.tcl 2>&1 | tee build/clock_report.log

# ---------------------------------------------------------------------------
# Flow checks through global placement (CI)
# ---------------------------------------------------------------------------

PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb

.PHONY: flow-ci global-place check-placed signoff-early check-floorplan

global-place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

check-placed:
	@echo "flow-ci: checking constraints, macros and supplies on $(notdir $(PLACED_ODB))"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" \
		RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_ODB=$(PLACED_ODB) run

signoff-early:
	@echo "flow-ci: signoff --early on $(notdir $(PLACED_ODB))"
	signoff run signoff/guillemot_rpe.toml -j 8 --early $(PLACED_ODB) --out build/signoff_early

check-floorplan:
	@echo "flow-ci: checking the floorplan and scan plan"
	CHECK_ODB=$(PLACED_ODB) CHECK_FLOORPLAN_ODB=$(FLOORPLAN_ODB) CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee build/check_floorplan.log

# Compare sign-off's feed points with the M9 straps of the floorplan
POWER_SOURCES_CONFIG ?= $(SIGNOFF_CONFIG)

.PHONY: power-sources

power-sources:
	@mkdir -p build
	SOURCES_ODB=$(FLOORPLAN_ODB) openroad -exit -no_init -no_splash scripts/power_sources.tcl 2>&1 \
		| sed -n '/^# Supply feed points/,/^VSS = /p' > build/power_sources.toml
	@test -s build/power_sources.toml || { echo "power-sources: FAIL, no feed points written"; exit 1; }
	sed -n '/^# Supply feed points/,/^VSS = /p' $(POWER_SOURCES_CONFIG) | diff -q - build/power_sources.toml \
		|| { echo "power-sources: FAIL, [power.sources] in $(POWER_SOURCES_CONFIG) differs from build/power_sources.toml"; exit 1; }
	@echo "power-sources: PASS, [power.sources] matches the M9 straps of $(notdir $(FLOORPLAN_ODB))"

flow-ci: global-place
	$(MAKE) --no-print-directory check-placed
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory power-sources POWER_SOURCES_CONFIG=signoff/guillemot_rpe_eco.toml

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

include tests.mk
include scripts/own_checks.mk
include flow/hold_floor.mk
include eco/eco.mk

# ---------------------------------------------------------------------------
# Trial synthesis of the MAC array alone, for its area against COLS
# ---------------------------------------------------------------------------

ARRAY_COLUMNS := 6 8 12

.PHONY: array-sizes

array-sizes:
	for columns in $(ARRAY_COLUMNS); do \
		mkdir -p $(FLOW_WORK)/logs/asap7/rpe_mac_array/cols$$columns; \
		$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" DESIGN_NAME=rpe_mac_array DESIGN_NICKNAME=rpe_mac_array \
			FLOW_VARIANT=cols$$columns VERILOG_TOP_PARAMS="COLS $$columns" do-yosys-canonicalize do-yosys; \
	done
	grep -H "Chip area" $(FLOW_WORK)/reports/asap7/rpe_mac_array/cols*/synth_stat.txt
