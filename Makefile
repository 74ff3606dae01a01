# Plumbago-BSD: sources, checks and the physical flow of both levels

SHELL := /bin/bash
ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include flow/flow.mk
include flow/plumbago_eco/eco.mk
include flow/plumbago_b1/eco.mk
include flow/handoff.mk

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all ci model test-model cases phases worst-paths signoff clean formal-revision-b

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
# parasitics of each level's last whole sign-off run, outside CI. A level is
# timed in its own flow environment (plumbago8_ENV for plumbago8), which names
# the lane views that it was laid out around. A name without one stops make.
WORST_BUILD := $(BUILD_ROOT)/worst_paths
worst_level = $(firstword $(subst -, ,$*))
worst-paths:
	@mkdir -p $(WORST_BUILD)
	@status=0; for level in $(SIGNOFF_LEVELS); do for mode in func shift; do for corner in ss ff; do \
	  $(MAKE) -s worst-path-$$level-$$mode-$$corner || status=1; done; done; done; exit $$status
worst-path-%:
	$(if $($(worst_level)_ENV),,$(error worst-path-$*: $(worst_level) has no flow environment))
	@set -- $(subst -, ,$*); level=$$1; mode=$$2; corner=$$3; \
	code=$$(echo $$corner | tr a-z A-Z); \
	$($(worst_level)_ENV) MODE=$$mode CORNER=$$corner DEF=$(BUILD_ROOT)/$$level/7_final.def \
	  SPEF=$(BUILD_ROOT)/signoff/$$level/parasitics/$$code.spef SDC=$(FLOW_DIR)/$$level/$$mode.sdc \
	  OUT=$(abspath $(WORST_BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(VIEWER_RUN) scripts/worst_paths.tcl > $(WORST_BUILD)/$*.log 2>&1; status=$$?; grep '^WORST' $(WORST_BUILD)/$*.log; exit $$status

# Maps of the spare cells of both B0 levels, from their final DEFs, for the
# integration notes (doc/images/*_b0_spares.png are copies of these)
SPARE_MAP_LEFS := $(CELL_LEFS) $(MEMORY_LEFS)
spare-maps:
	$(PYTHON) scripts/spare_map.py $(lane_b0_BUILD)/7_final.def $(lane_b0_BUILD)/images/spare_map.png \
	  --lef $(SPARE_MAP_LEFS) --width 800
	$(PYTHON) scripts/spare_map.py $(plumbago_b0_BUILD)/7_final.def $(plumbago_b0_BUILD)/images/spare_map.png \
	  --lef $(SPARE_MAP_LEFS) $(plumbago_b0_BLOCK_LEFS) --width 1600
.PHONY: spare-maps

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Every level of both speed grades, of revision B and the eight-lane
# derivative from a clean checkout to GDS, the ECO revisions included, a
# whole sign-off run of each, the project's own checks and the proofs. Runs
# outside CI; its failures are the next work. Every step runs even after a
# failure, and the target fails if any step did. SIGNOFF_ARGS=--release holds
# every run to the release bars. The GDS sums of releases 1.0 to 1.4 come from
# the lane before its later mends, so make release-check matches them only in
# a checkout of that RTL (doc/releases.rst).
#
# Sign-off runs go one at a time, each lane before its tops, whose levels
# check reads the lane's verdict. Two runs side by side don't fit in memory
# here: a lane's run alone peaks at about 34 GB, a top's mutant proof grows to
# about 40 GB before it is killed, and two lane runs started together were
# both killed for memory within three minutes. A lane's run took 13 minutes
# alone. SIGNOFF_SLOTS keeps the form 'level,level' for a slot of runs side by
# side, should a larger machine allow it. Each run's output goes to
# build/signoff_logs.
SIGNOFF_LEVELS := $(shell cat $(FLOW_DIR)/levels)
SIGNOFF_SLOTS := lane plumbago plumbago_eco lane_fast plumbago_fast lane_b0 plumbago_b0 plumbago_b1 plumbago8
SIGNOFF_LOGS := $(BUILD_ROOT)/signoff_logs
signoff:
	$(MAKE) -j 3 THREADS=$(THREADS) lane-final lane-views plumbago-final plumbago_eco-final \
	  lane_fast-final lane_fast-views plumbago_fast-final lane_b0-final lane_b0-views plumbago_b0-final \
	  plumbago_b1-final plumbago8-final
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for slot in $(SIGNOFF_SLOTS); do \
	  levels=$$(echo $$slot | tr , ' '); pids=""; \
	  for level in $$levels; do \
	    signoff run signoff/$$level.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for level in $$levels; do echo "$$level: $$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log)"; done; \
	done; \
	$(MAKE) THREADS=$(THREADS) checks || status=1; \
	$(MAKE) THREADS=$(THREADS) checks-fast || status=1; \
	$(MAKE) THREADS=$(THREADS) checks-b0 || status=1; \
	$(MAKE) THREADS=$(THREADS) checks-b1 || status=1; \
	$(MAKE) THREADS=$(THREADS) checks-8 || status=1; \
	$(MAKE) formal || status=1; \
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
	@$(MAKE) -s formal-revision-b
	@$(MAKE) -s formal-chase

# Revision B1's register rules on the RTL that eco/rtl.patch makes, unbounded,
# and a bad copy of the patch that sets IRQ_STATUS bit 6 in every cycle in
# which a stopped counter reads all ones, which must fail
formal-revision-b:
	@bash tests/formal/revision_b.sh $(FORMAL_BUILD)/revision_b

# The lane's surviving mutant at rtl/lane/pointer_chase.sv line 78 (start_row
# bit 0 toggled while it holds) proved equal to the chase at its ports, and a
# bad copy that inverts the loaded bit, which must fail
formal-chase:
	@bash tests/formal/chase_start_row.sh $(FORMAL_BUILD)/chase

.PHONY: formal formal-chase

# A rebuild's GDS files against the sums of a release in doc/releases.rst
RELEASE ?= 1.0
release-check:
	$(PYTHON) scripts/release_check.py --release $(RELEASE)
.PHONY: release-check

clean:
	rm -rf $(BUILD_ROOT)/*

include tools/checks.mk
