# Project checks beside the sign-off command

OWN_CHECKS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/guillemot_rpe/base
FINAL_NETLIST := $(OWN_CHECKS_RESULTS)/6_final.v
FINAL_ODB := $(OWN_CHECKS_RESULTS)/6_final.odb

.PHONY: scan-shift vt-share

# shift patterns through every scan chain of the final netlist
scan-shift:
	@test -f $(FINAL_NETLIST) || { echo "scan-shift: FAIL, no final netlist $(FINAL_NETLIST) (run make finish first)"; exit 1; }
	@echo "scan-shift: tracing and simulating the chains of $(notdir $(FINAL_NETLIST))"
	@mkdir -p build
	set -o pipefail; bash scripts/scan_shift/run.sh $(FINAL_NETLIST) build/scan_shift 2>&1 | tee build/scan_shift_run.log
	@echo "scan-shift: PASS"

# count cells by threshold flavour on the final database
vt-share:
	@test -f $(FINAL_ODB) || { echo "vt-share: FAIL, no final database $(FINAL_ODB) (run make finish first)"; exit 1; }
	@echo "vt-share: counting cells by threshold flavour in $(notdir $(FINAL_ODB))"
	@mkdir -p build
	set -o pipefail; VT_SHARE_ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/vt_share.tcl 2>&1 \
		| tee build/vt_share.log
	@echo "vt-share: PASS"
