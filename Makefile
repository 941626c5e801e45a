# Aalenian-FLU build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES = 8
BUILD = $(CURDIR)/build/flow
VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLU_ROOT=$(CURDIR) FLOW_VARIANT=$(VARIANT)
ORFS_PIPE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/flu_pipe/config.mk
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/flu_top/config.mk

PIPE_RESULTS = $(BUILD)/results/asap7/flu_pipe/$(VARIANT)
PIPE_REPORTS = $(BUILD)/reports/asap7/flu_pipe/$(VARIANT)
PIPE_LOGS = $(BUILD)/logs/asap7/flu_pipe/$(VARIANT)
TOP_RESULTS = $(BUILD)/results/asap7/flu_top/$(VARIANT)
TOP_REPORTS = $(BUILD)/reports/asap7/flu_top/$(VARIANT)
ABSTRACT = $(BUILD)/flu_pipe/$(VARIANT)/abstract

.PHONY: synth-pipe floorplan-pipe place-pipe cts-pipe clock-report-pipe grt-pipe route-pipe final-pipe abstract-pipe
.PHONY: synth-top floorplan-top place-top
.PHONY: ci-pipe ci-pipe-bad check-floorplan check-floorplan-bad clean-flow

# Synthesis
synth-pipe:
	$(ORFS_PIPE) synth

synth-top: abstract-pipe
	$(ORFS_TOP) synth

# Floorplan
floorplan-pipe: synth-pipe
	$(PYTHON) flow/floorplan.py pipe --synth-report $(PIPE_REPORTS)/synth_stat.txt --out $(BUILD)/flu_pipe/$(VARIANT)
	$(ORFS_PIPE) floorplan

floorplan-top: synth-top
	$(PYTHON) flow/floorplan.py top --synth-report $(TOP_REPORTS)/synth_stat.txt \
	    --partition-lef $(ABSTRACT)/flu_pipe.lef --out $(BUILD)/flu_top/$(VARIANT)
	$(ORFS_TOP) floorplan

# Placement
place-pipe: floorplan-pipe
	$(ORFS_PIPE) place

place-top: floorplan-top
	$(ORFS_TOP) place

# Clock tree
cts-pipe: place-pipe
	$(ORFS_PIPE) cts

clock-report-pipe:
	$(ORFS_PIPE) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report FLU_STAGE=4_cts

# Routing
grt-pipe: cts-pipe
	$(ORFS_PIPE) grt

route-pipe: grt-pipe
	$(ORFS_PIPE) route

final-pipe: route-pipe
	$(ORFS_PIPE) finish

# Partition views for the top, from the routed partition (ABSTRACT_STAGE=3_place gives early estimates)
ABSTRACT_STAGE ?= 6_final
abstract-pipe: $(if $(filter 6_final,$(ABSTRACT_STAGE)),final-pipe,place-pipe)
	for corner in slow fast typical; do \
	    $(ORFS_PIPE) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	        CORNERS=$$corner FLU_OUT=$(ABSTRACT) FLU_STAGE=$(ABSTRACT_STAGE) || exit 1; \
	    test -s $(ABSTRACT)/flu_pipe_$$corner.lib || exit 1; \
	done

# Continuous integration
ci-pipe: floorplan-pipe
	$(ORFS_PIPE) 3_3_place_gp
	for mode in func shift flow; do \
	    rm -f $(PIPE_LOGS)/ci_check_$$mode.log; \
	    $(ORFS_PIPE) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode FLU_MODE=$$mode; \
	done; true
	$(PYTHON) flow/ci_verdict.py $(PIPE_LOGS)/ci_check_func.log $(PIPE_LOGS)/ci_check_shift.log \
	    $(PIPE_LOGS)/ci_check_flow.log

ci-pipe-bad:
	rm -f $(PIPE_LOGS)/ci_check_bad.log
	-$(ORFS_PIPE) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_bad FLU_MODE=func \
	    FLU_SDC=$(CURDIR)/tests/cases/ci_unmatched.sdc
	! $(PYTHON) flow/ci_verdict.py $(PIPE_LOGS)/ci_check_bad.log
	grep -q "^ci: FAIL constraints" $(PIPE_LOGS)/ci_check_bad.log
	@echo "ci-pipe-bad: the checks failed as they must"

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py pipe $(PIPE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py top $(TOP_RESULTS)/3_place.odb

check-floorplan-bad:
	FLU_GOOD_DB=$(PIPE_RESULTS)/3_place.odb FLU_BAD_DB=$(BUILD)/floorplan_bad.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_bad.tcl
	$(PYTHON) scripts/check_floorplan.py pipe $(BUILD)/floorplan_bad.odb \
	    --parameters $(BUILD)/flu_pipe/$(VARIANT)/floorplan.tcl > $(BUILD)/floorplan_bad.log 2>&1; \
	    status=$$?; cat $(BUILD)/floorplan_bad.log; test $$status -ne 0 && \
	    grep -q "FAIL macro_orientation" $(BUILD)/floorplan_bad.log && \
	    grep -q "FAIL south_pins" $(BUILD)/floorplan_bad.log && \
	    grep -q "FAIL north_pins" $(BUILD)/floorplan_bad.log && \
	    echo "check-floorplan-bad: the check failed as it must"

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/flu_pipe $(BUILD)/flu_top

# Protocol model check (outside CI, about 20 minutes; needs the Debian package rumur)
.PHONY: model
model:
	bash formal/run_models.sh

# Continuous integration (the README's test command)
SIGNOFF ?= signoff
CI_OUT = $(CURDIR)/build/ci

.PHONY: ci check-floorplan-pipe early-pipe early-top
ci:
	bash scripts/ci.sh

check-floorplan-pipe: place-pipe
	$(PYTHON) scripts/check_floorplan.py pipe $(PIPE_RESULTS)/3_place.odb

early-pipe: place-pipe
	$(SIGNOFF) run signoff/flu_pipe.toml --early $(PIPE_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/early_pipe

early-top: synth-top
	$(SIGNOFF) run signoff/flu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(CI_OUT)/early_top
