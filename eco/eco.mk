# Rounding ECO sources

# The frozen rtl/, tb/, model/ and tests/cases stay as they are. The ECO
# revision is a copy of them in build/eco with the patches of eco/ applied.
ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_AREAS := rtl tb model tests/cases

.PHONY: eco-sources eco-patch eco-synth

# Copy the sources and apply every patch
# Fuzz is not allowed, so a patch whose context no longer matches the base
# fails here instead of landing on the wrong lines. An offset is accepted.
eco-sources:
	@echo "eco-sources: copying $(ECO_AREAS) to $(ECO_DIR)"
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl tb model $(ECO_DIR)/
	cp -r tests/cases $(ECO_DIR)/tests/
	cp design.json $(ECO_DIR)/design.json
	@for patch_file in $(ECO_PATCHES); do \
		echo "eco-sources: applying $$patch_file"; \
		patch -p1 -d $(ECO_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file \
			|| { echo "eco-sources: FAIL, $$patch_file does not apply"; exit 1; }; \
	done

# Generate the cases with the patched model, which must leave the base cases unchanged
	@echo "eco-sources: generating the cases in $(ECO_DIR)/tests/cases"
	python3 $(ECO_DIR)/model/make_cases.py --dir $(ECO_DIR)/tests/cases > $(ECO_DIR)/make_cases.log
	@for case_file in tests/cases/*.hex; do \
		cmp -s $$case_file $(ECO_DIR)/$$case_file \
			|| { echo "eco-sources: FAIL, the patched model changes $$case_file"; exit 1; }; \
	done

# Point the design description at the copy
	sed -E -i 's#"(rtl|tb|model|tests)/#"$(ECO_DIR)/\1/#g' $(ECO_DIR)/design.json
	python3 -m json.tool $(ECO_DIR)/design.json > /dev/null \
		|| { echo "eco-sources: FAIL, $(ECO_DIR)/design.json is not valid JSON"; exit 1; }
	@echo "eco-sources: wrote $(ECO_DIR)/design.json"

# Regenerate one patch from the edited copy, for example after the base has
# changed: make eco-sources, edit the files in build/eco, then
# make eco-patch AREA=rtl NAME=rtl
eco-patch:
	@test -n "$(AREA)" -a -n "$(NAME)" || { echo "eco-patch: FAIL, give AREA (one of $(ECO_AREAS)) and NAME"; exit 1; }
	@test -d $(ECO_DIR)/$(AREA) || { echo "eco-patch: FAIL, no $(ECO_DIR)/$(AREA) (run make eco-sources first)"; exit 1; }
	@echo "eco-patch: comparing $(AREA) with $(ECO_DIR)/$(AREA)"
	@files=$$( { (cd $(ECO_DIR) && find $(AREA) -type f); find $(AREA) -type f; } | sort -u ); \
	changed=$$(for file in $$files; do cmp -s $$file $(ECO_DIR)/$$file || echo $$file; done); \
	test -n "$$changed" || { echo "eco-patch: FAIL, $(ECO_DIR)/$(AREA) has no change"; exit 1; }; \
	{ echo "Made by make eco-patch AREA=$(AREA) NAME=$(NAME): diff -u of" $$changed; \
	  for file in $$changed; do \
		old=$$file; test -e $$old || old=/dev/null; \
		new=$(ECO_DIR)/$$file; test -e $$new || new=/dev/null; \
		diff -u --label a/$$file --label b/$$file $$old $$new || test $$? -eq 1; \
	  done; } > eco/$(NAME).patch.new
	mv eco/$(NAME).patch.new eco/$(NAME).patch
	@echo "eco-patch: wrote eco/$(NAME).patch"

# Synthesize the ECO revision as the base is synthesized
ECO_FLOW_WORK := $(CURDIR)/build/eco_flow

eco-synth: eco-sources macro-abstracts
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=eco \
		VERILOG_FILES="$$(LC_ALL=C ls -d $(CURDIR)/$(ECO_DIR)/rtl/*.sv | tr "\n" " ")" \
		DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# ---------------------------------------------------------------------------
# Layout ECO on the routed base database
# ---------------------------------------------------------------------------

ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_RESULTS := $(ECO_FLOW_WORK)/results/asap7/guillemot_rpe/eco
ECO_NETLIST ?= $(ECO_RESULTS)/1_2_yosys.v
ECO_THREADS ?= 12

ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco-layout redo-eco-layout redo-eco-grt redo-eco-route eco-final eco-signoff

eco-layout: eco-synth
	$(MAKE) --no-print-directory redo-eco-layout

# The ECO's final layout, made again when the base layout or the ECO's
# patches and scripts are newer than it
ECO_INPUTS := $(ECO_PATCHES) eco/eco.mk eco/eco_layout.tcl eco/eco_repair.tcl eco/eco_route.tcl eco/eco_count.tcl eco/netlist_compare.tcl \
	eco/eco_hold.tcl eco/eco_frozen.tcl flow/hold_floor_check.tcl flow/hold_corner.tcl

eco-final: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_INPUTS)
	$(MAKE) --no-print-directory eco-layout

# Patch, place and route the base layout, then write the final views with
# the flow's own finishing steps. The first half (eco_layout.tcl, then
# eco_repair.tcl) writes eco_grt.odb; redo-eco-route starts again from there.
ECO_RUN_VARS = NUM_CORES=$(ECO_THREADS) ECO_THREADS=$(ECO_THREADS) \
	ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_BASE_SDC=$(ECO_BASE_RESULTS)/6_final.sdc \
	ECO_BASE_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v ECO_NETLIST=$(ECO_NETLIST)

redo-eco-layout:
	@for file in $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_NETLIST); do \
		test -f $$file || { echo "eco-layout: FAIL, no $$file"; exit 1; }; \
	done
	@echo "eco-layout: patching $(ECO_BASE_RESULTS)/6_final.odb on $(ECO_THREADS) threads"
	$(MAKE) --no-print-directory redo-eco-grt
	$(MAKE) --no-print-directory redo-eco-route

# The first half alone, to judge the patch at global route
redo-eco-grt:
	rm -f $(ECO_RESULTS)/eco_patched.odb $(ECO_RESULTS)/eco_grt.odb $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) $(ECO_RUN_VARS) RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout run
	$(ECO_ORFS) $(ECO_RUN_VARS) RUN_SCRIPT=$(CURDIR)/eco/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair run

redo-eco-route:
	@test -f $(ECO_RESULTS)/eco_grt.odb || { echo "eco-layout: FAIL, no $(ECO_RESULTS)/eco_grt.odb (run make eco-layout)"; exit 1; }
	@echo "eco-layout: routing $(ECO_RESULTS)/eco_grt.odb on $(ECO_THREADS) threads"
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) $(ECO_RUN_VARS) RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run
	$(ECO_ORFS) $(ECO_RUN_VARS) RUN_SCRIPT=$(CURDIR)/eco/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold run
	ECO_FROZEN_CONFIG=$(ECO_SIGNOFF_CONFIG) ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb \
		ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_HOLD_ADDED=$(ECO_RESULTS)/eco_hold_added.txt \
		openroad -exit -no_init -no_splash -threads 1 eco/eco_frozen.tcl 2>&1 \
		| tee $(ECO_FLOW_WORK)/logs/asap7/guillemot_rpe/eco/eco_frozen.log
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@echo "eco-layout: wrote $(ECO_RESULTS)/6_final.odb, 6_final.sdc and 6_final.gds"

# Sign off the ECO revision, then run the own checks on its layout and
# the four-state check on its RTL
ECO_SIGNOFF_CONFIG := signoff/guillemot_rpe_eco.toml

eco-signoff:
	@echo "eco-signoff: running every check on the ECO layout"
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/eco || status=$$?; \
		$(MAKE) --no-print-directory -k OWN_CHECKS_RESULTS=$(ECO_RESULTS) OWN_CHECKS_OUT=build/eco_checks \
			PLACED_FLOORPLAN_ODB=$(ECO_BASE_RESULTS)/2_floorplan.odb \
			scan-shift vt-share final-clock-report final-floorplan || status=1; \
		XPROP_RTL=$(CURDIR)/$(ECO_DIR)/rtl XPROP_BUILD=$(CURDIR)/build/eco_xprop bash tests/xprop/run.sh || status=1; \
		exit $$status
