# Hold floor on the routed base

# The stage reads 5_route.odb in HOLD_FLOOR_RESULTS. Where every hold
# endpoint meets the floor it changes nothing; where it repairs, it writes
# the repaired and routed layout back as 5_route.odb, so that the flow's
# finishing steps take it. HOLD_FLOOR_STOP_BEFORE_ROUTE=1 stops the stage
# after repair and global route, which tests the repair without the hour
# and the 25 GB of a detailed route.
HOLD_FLOOR_RESULTS ?= $(FLOW_RESULTS)
HOLD_FLOOR_WORK ?= $(FLOW_WORK)
HOLD_FLOOR ?= 5
HOLD_FLOOR_MARGIN ?= 5
HOLD_FLOOR_SDC ?= $(CURDIR)/constraints/func.sdc
HOLD_FLOOR_STOP_BEFORE_ROUTE ?= 0
HOLD_FLOOR_LOG = $(HOLD_FLOOR_WORK)/logs/asap7/guillemot_rpe/base/5_4_hold_floor.log

.PHONY: hold-floor

hold-floor:
	@test -f $(HOLD_FLOOR_RESULTS)/5_route.odb || { echo "hold-floor: FAIL, no $(HOLD_FLOOR_RESULTS)/5_route.odb (run make route first)"; exit 1; }
	@echo "hold-floor: checking hold against +$(HOLD_FLOOR) ps on $(HOLD_FLOOR_RESULTS)/5_route.odb"
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(HOLD_FLOOR_WORK) DONT_USE_CELLS="$(DONT_USE)" \
		HOLD_FLOOR_RESULTS=$(HOLD_FLOOR_RESULTS) HOLD_FLOOR=$(HOLD_FLOOR) HOLD_FLOOR_MARGIN=$(HOLD_FLOOR_MARGIN) \
		HOLD_FLOOR_SDC=$(HOLD_FLOOR_SDC) HOLD_FLOOR_STOP_BEFORE_ROUTE=$(HOLD_FLOOR_STOP_BEFORE_ROUTE) \
		RUN_SCRIPT=$(CURDIR)/flow/hold_floor.tcl RUN_LOG_NAME_STEM=5_4_hold_floor run \
	|| { grep -q "^hold floor: \(FAIL\|STOPPED\)" $(HOLD_FLOOR_LOG) \
		|| echo "hold-floor: FAIL, the stage stopped on an error (see $(HOLD_FLOOR_LOG))"; exit 1; }
