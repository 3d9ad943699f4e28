# Verification targets

SIGNOFF_CONFIG := signoff/guillemot_rpe.toml

.PHONY: model-check xprop reset-length function mutants ci placed-timing signoff

# regenerate the test vectors and compare with the committed ones
model-check:
	python3 model/make_cases.py --check

# four-state simulation: no control output unknown after reset
xprop:
	bash tests/xprop/run.sh

# the bench at the shortest resets, with synchronizers that resolve late
reset-length:
	bash tests/reset_length/run.sh

# design description and testbench on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

# mutants and coverage, with the design and bench checks they rest on
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# everything that runs on each landing
ci: model-check xprop reset-length mutants flow-ci

# timing of the globally placed database at both corners
placed-timing:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" \
		RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
		CHECK_ODB=$(PLACED_ODB) run

# the whole sign-off of both revisions: rebuild the base to GDS, then sign
# off the base (in the background, log in build/base_signoff.log) while the
# ECO stage patches and routes it, then sign off the ECO revision; each
# revision gets the command and the own checks
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: base-signoff release

signoff: finish
	@mkdir -p build
	status=0; \
		echo "signoff: signing off the base revision in the background (build/base_signoff.log)"; \
		$(MAKE) --no-print-directory base-signoff > build/base_signoff.log 2>&1 & base_pid=$$!; \
		$(MAKE) --no-print-directory eco-final || status=1; \
		wait $$base_pid || status=1; \
		cat build/base_signoff.log; \
		$(MAKE) --no-print-directory eco-signoff || status=1; \
		if [ $$status -eq 0 ]; then echo "signoff: both revisions pass"; else echo "signoff: FAIL, see the lines above"; fi; \
		exit $$status

# Sign both revisions off again with the release bars
# The command compares a release with the figures in runs/signoff.csv and
# will not write them in the same run, so record first
# (make signoff SIGNOFF_FLAGS=--record) and commit runs/signoff.csv.
release: finish eco-final
	status=0; \
		$(MAKE) --no-print-directory base-signoff SIGNOFF_FLAGS=--release || status=1; \
		$(MAKE) --no-print-directory eco-signoff SIGNOFF_FLAGS=--release || status=1; \
		if [ $$status -eq 0 ]; then echo "release: both revisions pass the release bars"; else echo "release: FAIL, see the lines above"; fi; \
		exit $$status

base-signoff:
	@echo "signoff: running every check on the base revision's final layout"
	status=0; signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/full || status=$$?; \
		$(MAKE) --no-print-directory -k xprop reset-length scan-shift vt-share final-clock-report final-floorplan || status=1; \
		exit $$status
