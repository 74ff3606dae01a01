# Plumbago-BSD: sources, checks and the physical flow of both levels

SHELL := /bin/bash
ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include flow/flow.mk
include flow/plumbago_eco/eco.mk
include flow/handoff.mk

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all ci model test-model cases phases worst-paths signoff clean

all: flow-place

# Reference model and encoder
test-model:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) tests/cases/make_cases.py

# Protocol model, outside CI
MODEL_BUILD := $(BUILD_ROOT)/model
model:
	@mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --output $(MODEL_BUILD)/dispatch.c model/murphi/dispatch.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/dispatch $(MODEL_BUILD)/dispatch.c -lpthread
	set -o pipefail; timeout 300 $(MODEL_BUILD)/dispatch --threads 2 | grep -v 'thread [0-9]*:'

# Lane cycles per phase on full blocks, on the RTL, outside CI
phases:
	bash tests/phases/run.sh $(BUILD_ROOT)/phases

# Worst paths of each level, mode and corner on the final layouts, with the
# parasitics of each level's last whole sign-off run, outside CI
WORST_BUILD := $(BUILD_ROOT)/worst_paths
worst-paths:
	@mkdir -p $(WORST_BUILD)
	@status=0; for level in $(SIGNOFF_LEVELS); do for mode in func shift; do for corner in ss ff; do \
	  $(MAKE) -s worst-path-$$level-$$mode-$$corner || status=1; done; done; done; exit $$status
worst-path-%:
	@set -- $(subst -, ,$*); level=$$1; mode=$$2; corner=$$3; \
	code=$$(echo $$corner | tr a-z A-Z); \
	LEVEL=$$level MODE=$$mode CORNER=$$corner DEF=$(BUILD_ROOT)/$$level/7_final.def \
	  SPEF=$(BUILD_ROOT)/signoff/$$level/parasitics/$$code.spef SDC=$(FLOW_DIR)/$$level/$$mode.sdc \
	  BLOCK_LEFS="$(if $(filter lane%,$*),,$(if $(filter plumbago_fast-%,$*),$(plumbago_fast_BLOCK_LEFS),$(plumbago_BLOCK_LEFS)))" \
	  BLOCK_LIBS="$(if $(filter lane%,$*),,$(if $(filter plumbago_fast-%,$*),$(plumbago_fast_BLOCK_LIBS),$(plumbago_BLOCK_LIBS)))" \
	  OUT=$(abspath $(WORST_BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(VIEWER_RUN) scripts/worst_paths.tcl > $(WORST_BUILD)/$*.log 2>&1; status=$$?; grep '^WORST' $(WORST_BUILD)/$*.log; exit $$status

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Every level of both speed grades from a clean checkout to GDS, the ECO
# revision included, a whole sign-off run of each (one at a time), the
# project's own checks, and release 1.0's GDS against its sums. Runs outside
# CI; its failures are the next work. Every step runs even after a failure,
# and the target fails if any step did. SIGNOFF_ARGS=--release holds every
# run to the release bars.
SIGNOFF_LEVELS := lane plumbago plumbago_eco lane_fast plumbago_fast
signoff:
	$(MAKE) THREADS=$(THREADS) lane-final lane-views plumbago-final plumbago_eco-final \
	  lane_fast-final lane_fast-views plumbago_fast-final
	status=0; \
	for level in $(SIGNOFF_LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || status=1; done; \
	$(MAKE) THREADS=$(THREADS) checks || status=1; \
	$(MAKE) THREADS=$(THREADS) checks-fast || status=1; \
	$(MAKE) formal || status=1; \
	$(MAKE) release-check RELEASE=1.0 || status=1; \
	exit $$status

# The faster grade's output buffer against release 1.0's, and the proof on two
# bad copies made here from it, which must fail
FORMAL_BUILD := $(BUILD_ROOT)/formal
FORMAL_SOURCE := $(FORMAL_BUILD)/source
formal:
	@rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_SOURCE)
	cp tests/formal/output_buffer.sby tests/formal/output_buffer_miter.sv $(FORMAL_SOURCE)/
	cp rtl/top/axis_output_buffer.sv $(FORMAL_SOURCE)/base.sv
	cp rtl/fast/axis_output_buffer.sv $(FORMAL_SOURCE)/fast.sv
	sed 's/out_valid <= skid_valid || take;/out_valid <= skid_valid;/' rtl/fast/axis_output_buffer.sv > $(FORMAL_SOURCE)/fast_bad.sv
	sed 's/assign fill   = skid_valid ? skid_data : in_data;/assign fill   = skid_valid ? in_data : skid_data;/' \
	  rtl/fast/axis_output_buffer.sv > $(FORMAL_SOURCE)/fast_bad_data.sv
	@for copy in fast_bad fast_bad_data; do \
	  if cmp -s $(FORMAL_SOURCE)/fast.sv $(FORMAL_SOURCE)/$$copy.sv; then echo "FORMAL FAIL: $$copy.sv is not changed"; exit 1; fi; \
	done
	cd $(FORMAL_SOURCE) && sby -d $(abspath $(FORMAL_BUILD))/variant output_buffer.sby variant > $(abspath $(FORMAL_BUILD))/variant.log 2>&1; \
	  status=$$?; tail -n 1 $(abspath $(FORMAL_BUILD))/variant.log; exit $$status
	@for task in bad bad_data; do \
	  (cd $(FORMAL_SOURCE) && sby -d $(abspath $(FORMAL_BUILD))/$$task output_buffer.sby $$task > $(abspath $(FORMAL_BUILD))/$$task.log 2>&1); \
	  grep -q "DONE (FAIL" $(abspath $(FORMAL_BUILD))/$$task.log || { echo "FORMAL FAIL: the copy of task $$task did not fail its proof"; exit 1; }; \
	  echo "the copy of task $$task fails its proof, as it must"; \
	done
.PHONY: formal

# A rebuild's GDS files against the sums of a release in doc/releases.rst
RELEASE ?= 1.0
release-check:
	$(PYTHON) scripts/release_check.py --release $(RELEASE)
.PHONY: release-check

clean:
	rm -rf $(BUILD_ROOT)/*

include tools/checks.mk
