# Project checks beside the sign-off command

OWN_CHECKS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/guillemot_rpe/base
FINAL_NETLIST := $(OWN_CHECKS_RESULTS)/6_final.v
FINAL_ODB := $(OWN_CHECKS_RESULTS)/6_final.odb

FINAL_SPEF := $(OWN_CHECKS_RESULTS)/6_final.spef
PLACED_FLOORPLAN_ODB := $(OWN_CHECKS_RESULTS)/2_floorplan.odb

# Folder for the checks' logs; the ECO revision's checks write to their own
OWN_CHECKS_OUT ?= build

.PHONY: scan-shift vt-share final-clock-report final-floorplan pin-access

# shift patterns through every scan chain of the final netlist
scan-shift:
	@test -f $(FINAL_NETLIST) || { echo "scan-shift: FAIL, no final netlist $(FINAL_NETLIST) (run make finish first)"; exit 1; }
	@echo "scan-shift: tracing and simulating the chains of $(notdir $(FINAL_NETLIST))"
	@mkdir -p $(OWN_CHECKS_OUT)
	set -o pipefail; bash scripts/scan_shift/run.sh $(FINAL_NETLIST) $(OWN_CHECKS_OUT)/scan_shift 2>&1 | tee $(OWN_CHECKS_OUT)/scan_shift_run.log
	@echo "scan-shift: PASS"

# count cells by threshold flavour on the final database
vt-share:
	@test -f $(FINAL_ODB) || { echo "vt-share: FAIL, no final database $(FINAL_ODB) (run make finish first)"; exit 1; }
	@echo "vt-share: counting cells by threshold flavour in $(notdir $(FINAL_ODB))"
	@mkdir -p $(OWN_CHECKS_OUT)
	set -o pipefail; VT_SHARE_ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/vt_share.tcl 2>&1 \
		| tee $(OWN_CHECKS_OUT)/vt_share.log
	@echo "vt-share: PASS"

# insertion and port-register skew at SS, TT and FF, and the SRAM clock
# lead, on the routed layout
final-clock-report:
	@test -f $(FINAL_ODB) -a -f $(FINAL_SPEF) || { echo "final-clock-report: FAIL, no final database or SPEF (run make finish first)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_OUT)
	set -o pipefail; CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_OUT=$(OWN_CHECKS_OUT) \
		openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl 2>&1 | tee $(OWN_CHECKS_OUT)/final_clock_report.log

# utilization, macros, pin sides, aspect and scan plan on the routed layout
final-floorplan:
	@test -f $(FINAL_ODB) || { echo "final-floorplan: FAIL, no final database $(FINAL_ODB) (run make finish first)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_OUT)
	set -o pipefail; CHECK_ODB=$(FINAL_ODB) CHECK_FLOORPLAN_ODB=$(PLACED_FLOORPLAN_ODB) CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(OWN_CHECKS_OUT)/final_floorplan.log

# pin access alone on the placed database after the tree, before any
# detailed route; it holds the tree, the repair cells and the delay cells
PLACED_DP_ODB := $(OWN_CHECKS_RESULTS)/4_cts.odb
HOLD_CELLS := $(shell sed -n 's/^export HOLD_CELLS = //p' flow/config.mk)

pin-access:
	@test -f $(PLACED_DP_ODB) || { echo "pin-access: FAIL, no placed database $(PLACED_DP_ODB) (run make cts first)"; exit 1; }
	@mkdir -p build
	set -o pipefail; PIN_ACCESS_ODB=$(PLACED_DP_ODB) HOLD_CELLS="$(HOLD_CELLS)" \
		openroad -exit -no_init -no_splash -threads 4 scripts/pin_access.tcl 2>&1 \
		| tee build/pin_access.log
	@grep -q "Complete pin access" build/pin_access.log || { echo "pin-access: FAIL, pin access did not complete"; exit 1; }
	@for count in stdCellPinNoAp macroNoAp; do \
		line=$$(grep "^#$$count " build/pin_access.log) || { echo "pin-access: FAIL, no #$$count line"; exit 1; }; \
		echo "$$line" | grep -Eq "= +0$$" || { echo "pin-access: FAIL, $$line"; exit 1; }; \
	done
	@echo "pin-access: PASS, every standard cell and macro pin has an access point"

# Power by group, cells by origin and setup slack spread of a final layout.
# The activity is the workload's, as the base revision's sign-off wrote it.
MEASURE_RESULTS ?= $(OWN_CHECKS_RESULTS)
MEASURE_LOGS ?= $(CURDIR)/build/flow/logs/asap7/guillemot_rpe/base
MEASURE_ACTIVITY ?= $(CURDIR)/build/signoff/full/activity/activity.tcl
MEASURE_MACRO_LIB ?= $(CURDIR)/build/macro_lib
MEASURE_OUT ?= build/measure

.PHONY: measure

measure:
	@mkdir -p $(MEASURE_OUT)
	@echo "measure: cells by origin in $(MEASURE_RESULTS)"
	set -o pipefail; MEASURE_RESULTS=$(MEASURE_RESULTS) MEASURE_LOGS=$(MEASURE_LOGS) \
		openroad -exit -no_init -no_splash -threads 1 scripts/measure_cells.tcl 2>&1 | tee $(MEASURE_OUT)/cells.log
	@echo "measure: power at SS on the workload"
	set -o pipefail; MEASURE_RESULTS=$(MEASURE_RESULTS) MEASURE_ACTIVITY=$(MEASURE_ACTIVITY) MEASURE_MACRO_LIB=$(MEASURE_MACRO_LIB) \
		openroad -exit -no_init -no_splash -threads 1 scripts/measure_power.tcl 2>&1 | grep -v STA-1212 | tee $(MEASURE_OUT)/power.log
	@echo "measure: setup slack at SS"
	set -o pipefail; MEASURE_RESULTS=$(MEASURE_RESULTS) MEASURE_OUT=$(MEASURE_OUT) \
		openroad -exit -no_init -no_splash -threads 1 scripts/measure_slack.tcl 2>&1 | grep -v STA-1212 | tee $(MEASURE_OUT)/slack.log
	@echo "measure: done, logs in $(MEASURE_OUT)"

# Hold slack by endpoint class, the hold buffers' share of it, and the flow's
# own view of hold where repair ran. Each view is a target of its own, so
# that make -j can time several at once.
MEASURE_SIGNOFF ?= $(CURDIR)/build/signoff/full
MEASURE_HOLD_THREADS ?= 2
HOLD_VIEWS = func_FF func_SS shift_FF shift_SS flow_cts flow_grt final_grt final_spef

define measure_hold_view
	@mkdir -p $(MEASURE_OUT)
	@echo "measure-hold: view $(1)"
	set -o pipefail; MEASURE_HOLD_VIEW=$(1) MEASURE_HOLD_READING=$(2) MEASURE_HOLD_ODB=$(3) \
		MEASURE_HOLD_SDC=$(4) MEASURE_HOLD_WIRES=$(5) MEASURE_HOLD_CORNERS="$(6)" MEASURE_OUT=$(MEASURE_OUT) \
		MEASURE_HOLD_LIBERTY=$(MEASURE_SIGNOFF)/liberty \
		openroad -exit -no_init -no_splash -threads $(MEASURE_HOLD_THREADS) scripts/measure_hold.tcl 2>&1 \
		| grep -v -e STA-1111 -e STA-1140 | tee $(MEASURE_OUT)/hold_$(1).log
endef

.PHONY: measure-hold $(addprefix measure-hold-,$(HOLD_VIEWS))

measure-hold-func_FF:
	$(call measure_hold_view,func_FF,signoff,$(MEASURE_RESULTS)/6_final.odb,constraints/func.sdc,$(MEASURE_RESULTS)/6_final.spef,FF)
measure-hold-func_SS:
	$(call measure_hold_view,func_SS,signoff,$(MEASURE_RESULTS)/6_final.odb,constraints/func.sdc,$(MEASURE_RESULTS)/6_final.spef,SS)
measure-hold-shift_FF:
	$(call measure_hold_view,shift_FF,signoff,$(MEASURE_RESULTS)/6_final.odb,constraints/shift.sdc,$(MEASURE_RESULTS)/6_final.spef,FF)
measure-hold-shift_SS:
	$(call measure_hold_view,shift_SS,signoff,$(MEASURE_RESULTS)/6_final.odb,constraints/shift.sdc,$(MEASURE_RESULTS)/6_final.spef,SS)

# the repair's views after the tree and after global route, then the final
# layout read as the flow reads it, first with routes and then with the SPEF
measure-hold-flow_cts:
	$(call measure_hold_view,flow_cts,flow,$(MEASURE_RESULTS)/4_1_cts.odb,$(MEASURE_RESULTS)/4_cts.sdc,placement,SS FF)
measure-hold-flow_grt:
	$(call measure_hold_view,flow_grt,flow,$(MEASURE_RESULTS)/5_1_grt.odb,$(MEASURE_RESULTS)/5_1_grt.sdc,global_route,SS FF)
measure-hold-final_grt:
	$(call measure_hold_view,final_grt,flow,$(MEASURE_RESULTS)/6_final.odb,$(MEASURE_RESULTS)/6_final.sdc,global_route,SS FF)
measure-hold-final_spef:
	$(call measure_hold_view,final_spef,flow,$(MEASURE_RESULTS)/6_final.odb,$(MEASURE_RESULTS)/6_final.sdc,$(MEASURE_RESULTS)/6_final.spef,FF)

measure-hold: $(addprefix measure-hold-,$(HOLD_VIEWS))
	@echo "measure-hold: tables"
	set -o pipefail; MEASURE_OUT=$(MEASURE_OUT) MEASURE_LOGS=$(MEASURE_LOGS) MEASURE_SIGNOFF=$(MEASURE_SIGNOFF) \
		HOLD_VIEWS="$(HOLD_VIEWS)" tclsh scripts/measure_hold_tables.tcl 2>&1 | tee $(MEASURE_OUT)/hold_tables.log
	@echo "measure-hold: done, logs in $(MEASURE_OUT)"
