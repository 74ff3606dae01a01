# ECO revision of the top: a script on the base top's routed database. It
# reads the base's final stage and writes its own final stage, GDS and timing
# reports under build/plumbago_eco, so the base and its sign-off stay as they are.

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
plumbago_eco_BUILD := $(BUILD_ROOT)/plumbago_eco
plumbago_eco_ENV = LEVEL=plumbago_eco DESIGN=plumbago FLOW_DIR=$(abspath $(FLOW_DIR)) \
  LEVEL_BUILD=$(abspath $(plumbago_eco_BUILD)) BASE_BUILD=$(abspath $(plumbago_BUILD)) SIGNOFF_DIR=$(SIGNOFF_DIR) \
  BLOCK_LEFS="$(plumbago_BLOCK_LEFS)" BLOCK_LIBS="$(plumbago_BLOCK_LIBS)"

$(plumbago_eco_BUILD)/eco.hash: FORCE $(plumbago_BUILD)/7_final.odb
	$(call update_hash,$(plumbago_BUILD)/7_final.odb $(plumbago_BUILD)/7_final.spef $(plumbago_BLOCK_LIBS) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/layout_checks.tcl $(FLOW_DIR)/plumbago/settings.tcl $(FLOW_DIR)/plumbago/func.sdc \
	  $(ECO_DIR)/eco.tcl $(ECO_DIR)/settings.tcl $(ECO_DIR)/func.sdc $(wildcard $(FLOW_HOOK_DIR)/eco.tcl))

$(plumbago_eco_BUILD)/7_final.odb: $(plumbago_eco_BUILD)/eco.hash
	@mkdir -p $(plumbago_eco_BUILD)/logs $(plumbago_eco_BUILD)/reports
	cd $(ROOT_DIR) && $(plumbago_eco_ENV) CORNERS="$(REPAIR_CORNERS)" $(PNR_RUN) $(abspath $(ECO_DIR))/eco.tcl > $(plumbago_eco_BUILD)/logs/7_eco.log 2>&1

$(plumbago_eco_BUILD)/7_final.gds: $(plumbago_eco_BUILD)/7_final.odb $(FLOW_DIR)/merge_gds.py $(plumbago_BLOCK_GDS)
	$(GDS_RUN) -r $(abspath $(FLOW_DIR))/merge_gds.py -rd def=$(plumbago_eco_BUILD)/7_final.def -rd out=$@.tmp \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(plumbago_BLOCK_LEFS)" \
	  -rd gds="$(plumbago_BLOCK_GDS) $(CELL_GDS)" > $(plumbago_eco_BUILD)/logs/7_final_gds.log 2>&1
	mv $@.tmp $@

# Timing of the final stage in each mode and corner, a session each
plumbago_eco_FINAL_REPORTS := $(foreach r,func shift func_ff shift_ff,$(plumbago_eco_BUILD)/reports/7_final_$(r).rpt)
$(plumbago_eco_BUILD)/reports/7_final_%.rpt: $(plumbago_eco_BUILD)/7_final.odb $(FLOW_DIR)/report.tcl $(ECO_DIR)/func.sdc $(ECO_DIR)/shift.sdc
	cd $(ROOT_DIR) && $(plumbago_eco_ENV) STAGE=7_final MODE=$(firstword $(subst _, ,$*)) \
	  $(if $(findstring _ff,$*),CORNERS=ff) $(PNR_RUN) $(abspath $(FLOW_DIR))/report.tcl > $(plumbago_eco_BUILD)/logs/7_final_$*.log 2>&1

$(plumbago_eco_BUILD)/images/%.png: $(plumbago_eco_BUILD)/%.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(dir $@)
	cd $(ROOT_DIR) && $(plumbago_eco_ENV) STAGE=$* $(VIEWER_RUN) $(abspath $(FLOW_DIR))/image.tcl > $(plumbago_eco_BUILD)/logs/$*_image.log 2>&1

plumbago_eco-final: $(plumbago_eco_BUILD)/7_final.odb $(plumbago_eco_BUILD)/7_final.gds $(plumbago_eco_FINAL_REPORTS)
# The west end of the spine, where the stream's pins and buffers stand
$(plumbago_eco_BUILD)/images/7_final_west.png: $(plumbago_eco_BUILD)/7_final.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(dir $@)
	cd $(ROOT_DIR) && $(plumbago_eco_ENV) STAGE=7_final IMAGE_AREA="0 140 40 185" IMAGE_FILE=$@ \
	  $(VIEWER_RUN) $(abspath $(FLOW_DIR))/image.tcl > $(plumbago_eco_BUILD)/logs/7_final_west_image.log 2>&1

# The same part of the base, for the comparison
$(plumbago_BUILD)/images/7_final_west.png: $(plumbago_BUILD)/7_final.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(dir $@)
	cd $(ROOT_DIR) && $(plumbago_ENV) STAGE=7_final IMAGE_AREA="0 140 40 185" IMAGE_FILE=$@ \
	  $(VIEWER_RUN) $(abspath $(FLOW_DIR))/image.tcl > $(plumbago_BUILD)/logs/7_final_west_image.log 2>&1

plumbago_eco-images: $(plumbago_eco_BUILD)/images/7_final.png $(plumbago_eco_BUILD)/images/7_final_west.png \
  $(plumbago_BUILD)/images/7_final_west.png
.PHONY: plumbago_eco-final plumbago_eco-images

plumbago_eco-check: $(plumbago_eco_BUILD)/7_final.odb
	cd $(ROOT_DIR) && $(plumbago_eco_ENV) STAGE=7_final $(VIEWER_RUN) scripts/check_floorplan.tcl
.PHONY: plumbago_eco-check

# Equivalence with the frozen RTL, from the base's synthesis hints
plumbago_eco_RTL := $(plumbago_RTL)
plumbago_eco_BLOCK_LIBS := $(plumbago_BLOCK_LIBS)
plumbago_eco_LANE_LIBS := $(plumbago_LANE_LIBS)
plumbago_eco_SYNTH_STAGES := $(plumbago_BUILD)/synth_stages
