# Simulator and router invocations of the project's own short checks (scripts/).
# Included by the top Makefile after flow/flow.mk, whose level environments it uses.

CHECKS_BUILD := $(BUILD_ROOT)/checks
PYTHON ?= python3

# Four-state simulation with the kit's cell models, specify blocks off
CHECK_SIM_RUN = poppy sim -nospecify --threads $(THREADS)

# Latest saved stage of a level, or the one given as STAGE
CHECK_STAGE_ORDER := 7_final 6_route 5_cts 4_place
check_stage = $(or $(STAGE),$(firstword $(foreach s,$(CHECK_STAGE_ORDER),$(if $(wildcard $(BUILD_ROOT)/$(1)/$(s).odb),$(s)))),4_place)

CHECK_ENV = BUILD_ROOT=$(abspath $(BUILD_ROOT)) PLATFORM_DIR=$(PLATFORM_DIR) CHECKS_BUILD=$(abspath $(CHECKS_BUILD))

check-scan-lane check-scan-plumbago check-scan-lane_fast check-scan-plumbago_fast \
  check-scan-lane_b0 check-scan-plumbago_b0 check-scan-plumbago_b1 check-scan-plumbago8: check-scan-%:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_ENV) SIM_RUN="$(CHECK_SIM_RUN)" $(PYTHON) $(ROOT_DIR)/scripts/scan_shift.py --level $* \
	  2>&1 | tee $(CHECKS_BUILD)/scan_$*.log; exit $${PIPESTATUS[0]}

check-xcheck:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_ENV) SIM_RUN="$(CHECK_SIM_RUN)" $(PYTHON) $(ROOT_DIR)/scripts/xcheck.py \
	  2>&1 | tee $(CHECKS_BUILD)/xcheck.log; exit $${PIPESTATUS[0]}

# Faster grade: both faster netlists, and the top's RTL with the faster output buffer
check-xcheck-fast:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_ENV) SIM_RUN="$(CHECK_SIM_RUN)" $(PYTHON) $(ROOT_DIR)/scripts/xcheck.py --out $(abspath $(CHECKS_BUILD))/xcheck_fast \
	  --top-netlist $(abspath $(BUILD_ROOT))/plumbago_fast/1_synth.v --lane-netlist $(abspath $(BUILD_ROOT))/lane_fast/1_synth.v \
	  --rtl $(lane_fast_RTL) $(filter-out $(lane_fast_RTL),$(plumbago_fast_RTL)) \
	  2>&1 | tee $(CHECKS_BUILD)/xcheck_fast.log; exit $${PIPESTATUS[0]}

check-targets-lane check-targets-plumbago check-targets-plumbago_eco check-targets-lane_fast check-targets-plumbago_fast \
  check-targets-lane_b0 check-targets-plumbago_b0 check-targets-plumbago_b1 check-targets-plumbago8: check-targets-%:
	@mkdir -p $(CHECKS_BUILD)
	cd $(ROOT_DIR) && $($*_ENV) $(CHECK_ENV) STAGE=$(call check_stage,$*) \
	  $(PNR_RUN) $(ROOT_DIR)/scripts/measure_targets.tcl 2>&1 | tee $(CHECKS_BUILD)/targets_$*.log; exit $${PIPESTATUS[0]}
check-targets-plumbago check-targets-plumbago_eco: check-targets-lane
check-targets-plumbago_fast: check-targets-lane_fast
check-targets-plumbago_b0 check-targets-plumbago_b1 check-targets-plumbago8: check-targets-lane_b0

# Flat timing reads both levels' netlists and the lane's parasitics for each copy, one mode a session.
# Its port budgets count from the register that the top's own timing takes, with the lanes' views as
# built: flat_reference writes it for a top ($(1)) and the shell's $$mode to $(2), its log to $(3).
flat_reference = rm -f $(2) && $($(1)_ENV) $(CHECK_ENV) BLOCK_LIBS="$($(1)_LANE_LIBS)" CORNERS="ss ff" MODE=$$mode \
  TOP_STAGE=$(call check_stage,$(1)) REFERENCE_OUT=$(2) $(PNR_RUN) $(ROOT_DIR)/scripts/budget_reference.tcl > $(3) 2>&1

check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for mode in func shift; do \
	  (cd $(ROOT_DIR) && $(call flat_reference,plumbago,$(abspath $(CHECKS_BUILD))/reference_plumbago_$$mode.txt,$(CHECKS_BUILD)/reference_plumbago_$$mode.log)) || status=1; \
	  (cd $(ROOT_DIR) && $(plumbago_ENV) $(CHECK_ENV) LANE_BUILD=$(abspath $(BUILD_ROOT)/lane) MODE=$$mode \
	    TOP_STAGE=$(call check_stage,plumbago) LANE_STAGE=$(call check_stage,lane) \
	    REFERENCE=$(abspath $(CHECKS_BUILD))/reference_plumbago_$$mode.txt \
	    $(PNR_RUN) $(ROOT_DIR)/scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_$$mode.log 2>&1) || status=1; \
	  grep -E '^REFERENCE' $(CHECKS_BUILD)/reference_plumbago_$$mode.log; grep -E '^FLAT|^FIGURE' $(CHECKS_BUILD)/flat_timing_$$mode.log; \
	done; exit $$status

# Faster grade, with the faster top's SDC. Its reports go to a folder of their
# own, since their names follow the stage alone.
check-flat-timing-fast:
	@mkdir -p $(CHECKS_BUILD)/fast
	@status=0; for mode in func shift; do \
	  (cd $(ROOT_DIR) && $(call flat_reference,plumbago_fast,$(abspath $(CHECKS_BUILD))/reference_plumbago_fast_$$mode.txt,$(CHECKS_BUILD)/reference_plumbago_fast_$$mode.log)) || status=1; \
	  (cd $(ROOT_DIR) && $(plumbago_fast_ENV) $(CHECK_ENV) CHECKS_BUILD=$(abspath $(CHECKS_BUILD))/fast \
	    LANE_BUILD=$(abspath $(BUILD_ROOT)/lane_fast) MODE=$$mode \
	    TOP_STAGE=$(call check_stage,plumbago_fast) LANE_STAGE=$(call check_stage,lane_fast) \
	    REFERENCE=$(abspath $(CHECKS_BUILD))/reference_plumbago_fast_$$mode.txt \
	    $(PNR_RUN) $(ROOT_DIR)/scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_fast_$$mode.log 2>&1) || status=1; \
	  grep -E '^REFERENCE' $(CHECKS_BUILD)/reference_plumbago_fast_$$mode.log; grep -E '^FLAT|^FIGURE' $(CHECKS_BUILD)/flat_timing_fast_$$mode.log; \
	done; exit $$status

# Revision B1: its own synthesized netlist and the patched RTL, with the
# register bits of the change read back after reset. B0 takes the base's
# synthesized netlists and frozen RTL unchanged, so check-xcheck covers it.
check-xcheck-b1:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_ENV) SIM_RUN="$(CHECK_SIM_RUN)" $(PYTHON) $(ROOT_DIR)/scripts/xcheck.py --out $(abspath $(CHECKS_BUILD))/xcheck_b1 \
	  --registers --top-netlist $(abspath $(plumbago_b1_BUILD))/1_synth.v --lane-netlist $(abspath $(BUILD_ROOT))/lane_b0/1_synth.v \
	  --rtl $(abspath $(patsubst $(ROOT_DIR)/%,$(plumbago_b1_SOURCE)/%,$(lane_RTL)) $(plumbago_b1_RTL)) \
	  2>&1 | tee $(CHECKS_BUILD)/xcheck_b1.log; exit $${PIPESTATUS[0]}

# Revision B, each top with the B0 lane and its own SDC, reports in a folder
# of each level's own
check-flat-timing-b0 check-flat-timing-b1: check-flat-timing-%:
	@mkdir -p $(CHECKS_BUILD)/$*
	@status=0; for mode in func shift; do \
	  (cd $(ROOT_DIR) && $(call flat_reference,plumbago_$*,$(abspath $(CHECKS_BUILD))/reference_plumbago_$*_$$mode.txt,$(CHECKS_BUILD)/reference_plumbago_$*_$$mode.log)) || status=1; \
	  (cd $(ROOT_DIR) && $(plumbago_$*_ENV) $(CHECK_ENV) CHECKS_BUILD=$(abspath $(CHECKS_BUILD))/$* \
	    LANE_BUILD=$(abspath $(BUILD_ROOT)/lane_b0) MODE=$$mode \
	    TOP_STAGE=$(call check_stage,plumbago_$*) LANE_STAGE=$(call check_stage,lane_b0) \
	    REFERENCE=$(abspath $(CHECKS_BUILD))/reference_plumbago_$*_$$mode.txt \
	    $(PNR_RUN) $(ROOT_DIR)/scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_$*_$$mode.log 2>&1) || status=1; \
	  grep -E '^REFERENCE' $(CHECKS_BUILD)/reference_plumbago_$*_$$mode.log; grep -E '^FLAT|^FIGURE' $(CHECKS_BUILD)/flat_timing_$*_$$mode.log; \
	done; exit $$status

# Eight-lane derivative: its own synthesized netlist with the B0 lane's, and
# the top's RTL read at eight lanes, which both runs must show
check-xcheck-8:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_ENV) SIM_RUN="$(CHECK_SIM_RUN)" $(PYTHON) $(ROOT_DIR)/scripts/xcheck.py --out $(abspath $(CHECKS_BUILD))/xcheck_8 \
	  --lanes 8 --top-netlist $(abspath $(plumbago8_BUILD))/1_synth.v --lane-netlist $(abspath $(BUILD_ROOT))/lane_b0/1_synth.v \
	  $(addprefix --define ,$(plumbago8_DEFINES)) --rtl $(lane_RTL) $(filter-out $(lane_RTL),$(plumbago8_RTL)) \
	  2>&1 | tee $(CHECKS_BUILD)/xcheck_8.log; exit $${PIPESTATUS[0]}

# Eight-lane derivative with the B0 lane, reports in a folder of its own
check-flat-timing-8:
	@mkdir -p $(CHECKS_BUILD)/plumbago8
	@status=0; for mode in func shift; do \
	  (cd $(ROOT_DIR) && $(call flat_reference,plumbago8,$(abspath $(CHECKS_BUILD))/reference_plumbago8_$$mode.txt,$(CHECKS_BUILD)/reference_plumbago8_$$mode.log)) || status=1; \
	  (cd $(ROOT_DIR) && $(plumbago8_ENV) $(CHECK_ENV) CHECKS_BUILD=$(abspath $(CHECKS_BUILD))/plumbago8 \
	    LANE_BUILD=$(abspath $(BUILD_ROOT)/lane_b0) MODE=$$mode LANES=8 \
	    TOP_STAGE=$(call check_stage,plumbago8) LANE_STAGE=$(call check_stage,lane_b0) \
	    REFERENCE=$(abspath $(CHECKS_BUILD))/reference_plumbago8_$$mode.txt \
	    $(PNR_RUN) $(ROOT_DIR)/scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_8_$$mode.log 2>&1) || status=1; \
	  grep -E '^REFERENCE' $(CHECKS_BUILD)/reference_plumbago8_$$mode.log; grep -E '^FLAT|^FIGURE' $(CHECKS_BUILD)/flat_timing_8_$$mode.log; \
	done; exit $$status

# B1's GDS against B0's layer by layer, which fails where a layer below M1 differs
check-gds-layers-b1:
	@mkdir -p $(CHECKS_BUILD)
	$(GDS_RUN) -r $(ROOT_DIR)/scripts/gds_layers.py -rd base=$(abspath $(plumbago_b0_BUILD))/7_final.gds \
	  -rd revised=$(abspath $(plumbago_b1_BUILD))/7_final.gds -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd report=$(abspath $(CHECKS_BUILD))/gds_layers_b1.rpt 2>&1 | tee $(CHECKS_BUILD)/gds_layers_b1.log; exit $${PIPESTATUS[0]}

# Each check on its bad input in tests/checks, where it must fail
check-bad-inputs:
	$(CHECK_ENV) SIM_RUN="$(CHECK_SIM_RUN)" PNR_RUN="$(PNR_RUN)" VIEWER_RUN="$(VIEWER_RUN)" GDS_RUN="$(GDS_RUN)" \
	  FLOW_DIR=$(abspath $(FLOW_DIR)) bash $(ROOT_DIR)/tests/checks/run.sh

checks: check-scan-lane check-scan-plumbago check-xcheck check-targets-plumbago check-targets-plumbago_eco check-flat-timing plumbago_eco-check
.PHONY: check-scan-lane check-scan-plumbago check-xcheck check-targets-lane check-targets-plumbago \
  check-flat-timing check-bad-inputs checks

# The same checks of the faster grade, with the floorplan checks of both its levels
checks-fast: check-scan-lane_fast check-scan-plumbago_fast check-xcheck-fast check-targets-plumbago_fast \
  check-flat-timing-fast lane_fast-check plumbago_fast-check
.PHONY: check-scan-lane_fast check-scan-plumbago_fast check-xcheck-fast check-targets-lane_fast \
  check-targets-plumbago_fast check-flat-timing-fast checks-fast

# Revision B: spares at both levels (B0), and the metal change on B0's spares
# (B1), which must leave every layer below M1 as B0 has it
checks-b0: check-scan-lane_b0 check-scan-plumbago_b0 check-targets-plumbago_b0 check-flat-timing-b0 \
  lane_b0-check plumbago_b0-check
checks-b1: check-scan-plumbago_b1 check-xcheck-b1 check-targets-plumbago_b1 check-flat-timing-b1 \
  plumbago_b1-check check-gds-layers-b1
.PHONY: check-scan-lane_b0 check-scan-plumbago_b0 check-scan-plumbago_b1 check-targets-lane_b0 \
  check-targets-plumbago_b0 check-targets-plumbago_b1 check-xcheck-b1 check-flat-timing-b0 check-flat-timing-b1 \
  check-gds-layers-b1 checks-b0 checks-b1

# Eight-lane derivative: 32 chains, the all-level sums at eight lanes, the RTL
# at eight lanes, and the floorplan check of the logic channel and its fence
checks-8: check-scan-plumbago8 check-targets-plumbago8 check-xcheck-8 check-flat-timing-8 plumbago8-check
.PHONY: check-scan-plumbago8 check-targets-plumbago8 check-xcheck-8 check-flat-timing-8 checks-8
