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
