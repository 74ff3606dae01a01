# Revision B1 of the top: eco/ patches copies of the RTL, the bench and the
# model, the patched RTL is synthesized for the equivalence checks, and a
# script on revision B0's routed database makes the change on B0's spares.
# It writes its own final stage, GDS and timing reports under
# build/plumbago_b1, so B0 and its sign-off stay as they are.

B1_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(B1_DIR)/config.mk
ECO_PATCHES := eco/rtl.patch eco/plumbago_tb.patch eco/model.patch

# Patched copies of the whole RTL, the lane's included, which B1's bench reads
$(plumbago_b1_SOURCE)/source.hash: FORCE
	$(call update_hash,$(ECO_PATCHES) $(plumbago_RTL) $(lane_RTL) tb/plumbago_tb.sv model/bsd_model.py model/test_model.py)

$(plumbago_b1_RTL) $(plumbago_b1_SOURCE)/tb/plumbago_tb.sv $(plumbago_b1_SOURCE)/model/bsd_model.py &: $(plumbago_b1_SOURCE)/source.hash
	rm -rf $(plumbago_b1_SOURCE)/rtl $(plumbago_b1_SOURCE)/tb $(plumbago_b1_SOURCE)/model
	mkdir -p $(plumbago_b1_SOURCE)/tb $(plumbago_b1_SOURCE)/model
	cp -r rtl $(plumbago_b1_SOURCE)/
	cp tb/plumbago_tb.sv $(plumbago_b1_SOURCE)/tb/
	cp model/*.py $(plumbago_b1_SOURCE)/model/
	for patch in $(ECO_PATCHES); do patch -s -d $(plumbago_b1_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $(plumbago_b1_RTL) $(plumbago_b1_SOURCE)/tb/plumbago_tb.sv $(plumbago_b1_SOURCE)/model/bsd_model.py
plumbago_b1-source: $(plumbago_b1_RTL) $(plumbago_b1_SOURCE)/tb/plumbago_tb.sv
.PHONY: plumbago_b1-source

# Synthesis of the patched RTL
$(eval $(call synth_rules,plumbago_b1,plumbago))
$(plumbago_b1_BUILD)/synth.hash: $(plumbago_b1_RTL)

# The change on B0's routed database
plumbago_b1_ENV = LEVEL=plumbago_b1 DESIGN=plumbago FLOW_DIR=$(abspath $(FLOW_DIR)) \
  LEVEL_BUILD=$(abspath $(plumbago_b1_BUILD)) BASE_BUILD=$(abspath $(plumbago_b0_BUILD)) SIGNOFF_DIR=$(SIGNOFF_DIR) \
  BLOCK_LEFS="$(plumbago_b1_BLOCK_LEFS)" BLOCK_LIBS="$(plumbago_b1_BLOCK_LIBS)"

$(plumbago_b1_BUILD)/eco.hash: FORCE $(plumbago_b0_BUILD)/7_final.odb
	$(call update_hash,$(plumbago_b0_BUILD)/7_final.odb $(plumbago_b1_BLOCK_LIBS) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/plumbago/settings.tcl $(FLOW_DIR)/plumbago_b0/settings.tcl \
	  $(FLOW_DIR)/plumbago/func.sdc $(B1_DIR)/eco.tcl $(B1_DIR)/spare_gates.tcl $(B1_DIR)/settings.tcl)

$(plumbago_b1_BUILD)/7_eco.odb: $(plumbago_b1_BUILD)/eco.hash
	@mkdir -p $(plumbago_b1_BUILD)/logs $(plumbago_b1_BUILD)/reports
	cd $(ROOT_DIR) && $(plumbago_b1_ENV) $(PNR_RUN) $(abspath $(B1_DIR))/eco.tcl > $(plumbago_b1_BUILD)/logs/7_eco.log 2>&1

# Hold of the new paths, in the functional mode and then in shift
$(plumbago_b1_BUILD)/hold.hash: FORCE $(plumbago_b1_BUILD)/7_eco.odb
	$(call update_hash,$(plumbago_b1_BUILD)/7_eco.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/layout_checks.tcl \
	  $(FLOW_DIR)/plumbago/func.sdc $(FLOW_DIR)/plumbago/shift.sdc $(B1_DIR)/hold.tcl $(B1_DIR)/spare_gates.tcl $(B1_DIR)/settings.tcl)

$(plumbago_b1_BUILD)/7_final.odb: $(plumbago_b1_BUILD)/hold.hash
	cd $(ROOT_DIR) && $(plumbago_b1_ENV) CORNERS="$(REPAIR_CORNERS)" MODE=func STAGE_IN=7_eco STAGE_OUT=7_hold_func \
	  $(PNR_RUN) $(abspath $(B1_DIR))/hold.tcl > $(plumbago_b1_BUILD)/logs/7_hold_func.log 2>&1
	cd $(ROOT_DIR) && $(plumbago_b1_ENV) CORNERS="$(REPAIR_CORNERS)" MODE=shift STAGE_IN=7_hold_func STAGE_OUT=7_final \
	  $(PNR_RUN) $(abspath $(B1_DIR))/hold.tcl > $(plumbago_b1_BUILD)/logs/7_hold_shift.log 2>&1

$(plumbago_b1_BUILD)/7_final.gds: $(plumbago_b1_BUILD)/7_final.odb $(FLOW_DIR)/merge_gds.py $(plumbago_b1_BLOCK_GDS)
	$(GDS_RUN) -r $(abspath $(FLOW_DIR))/merge_gds.py -rd def=$(plumbago_b1_BUILD)/7_final.def -rd out=$@.tmp \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(plumbago_b1_BLOCK_LEFS)" \
	  -rd gds="$(plumbago_b1_BLOCK_GDS) $(CELL_GDS)" > $(plumbago_b1_BUILD)/logs/7_final_gds.log 2>&1
	mv $@.tmp $@

# Timing of the final stage in each mode and corner, a session each
plumbago_b1_FINAL_REPORTS := $(foreach r,func shift func_ff shift_ff,$(plumbago_b1_BUILD)/reports/7_final_$(r).rpt)
$(plumbago_b1_BUILD)/reports/7_final_%.rpt: $(plumbago_b1_BUILD)/7_final.odb $(FLOW_DIR)/report.tcl
	cd $(ROOT_DIR) && $(plumbago_b1_ENV) STAGE=7_final MODE=$(firstword $(subst _, ,$*)) \
	  $(if $(findstring _ff,$*),CORNERS=ff) $(PNR_RUN) $(abspath $(FLOW_DIR))/report.tcl > $(plumbago_b1_BUILD)/logs/7_final_$*.log 2>&1

$(plumbago_b1_BUILD)/images/%.png: $(plumbago_b1_BUILD)/%.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(dir $@)
	cd $(ROOT_DIR) && $(plumbago_b1_ENV) STAGE=$* $(VIEWER_RUN) $(abspath $(FLOW_DIR))/image.tcl > $(plumbago_b1_BUILD)/logs/$*_image.log 2>&1

plumbago_b1-final: $(plumbago_b1_BUILD)/7_final.odb $(plumbago_b1_BUILD)/7_final.gds $(plumbago_b1_FINAL_REPORTS) \
  $(plumbago_b1_BUILD)/1_synth.v $(plumbago_b1_SOURCE)/tb/plumbago_tb.sv
.PHONY: plumbago_b1-final

plumbago_b1-check: $(plumbago_b1_BUILD)/7_final.odb
	cd $(ROOT_DIR) && $(plumbago_b1_ENV) STAGE=7_final $(VIEWER_RUN) scripts/check_floorplan.tcl
.PHONY: plumbago_b1-check
