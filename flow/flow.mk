# Physical flow for both levels, included by the top Makefile.
# Each stage reruns only when the content of its inputs changes: a stage's
# .hash file holds the digest of everything it reads and is rewritten only
# when that digest differs, so dates alone never start a stage.

FLOW_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR  := $(patsubst %/,%,$(dir $(FLOW_DIR)))
include $(ROOT_DIR)/tools/tools.mk

THREADS      ?= 4
BUILD_ROOT   ?= $(ROOT_DIR)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_DIR  ?= /opt/signoff

export THREADS PLATFORM_DIR

# Libraries
VT_KINDS := LVT SLVT
CELL_LIBS_SS := $(foreach vt,$(VT_KINDS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORIES    := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MEMORY_LIBS := $(foreach m,$(MEMORIES),$(LIB_DIR)/$(m).lib)

# Layout views for the GDS merge. The memories have no layout in the kit.
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LEFS    := $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
CELL_GDS       := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# Flops without a scan twin, negative-edge and asynchronous flops, latches and
# the scan flops themselves (swapped in after the floorplan) stay out of synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

STAGES := synth floorplan pdn place cts route final

# Hold is repaired at the slow and fast corners together
REPAIR_CORNERS := ss ff
STAGE_SCRIPTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_stitch.tcl

hash_of = cat $(1) | sha256sum | cut -d' ' -f1

# A plain 'set NAME VALUE' of a level's settings.tcl
level_setting = $(shell sed -n 's/^set $(2) \([^ ]*\)$$/\1/p' $(FLOW_DIR)/$(1)/settings.tcl)

# Stamp: rewrite $@ only when the digest of the listed files changes. The
# digest goes to a file of this shell's own (its process id in the name), so
# that makes run side by side, as CI's checks are, never share one
define update_hash
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; $(call hash_of,$(1)) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

include $(FLOW_DIR)/lane/config.mk
include $(FLOW_DIR)/plumbago/config.mk
include $(FLOW_DIR)/lane_fast/config.mk
include $(FLOW_DIR)/plumbago_fast/config.mk
include $(FLOW_DIR)/lane_b0/config.mk
include $(FLOW_DIR)/plumbago_b0/config.mk
include $(FLOW_DIR)/plumbago8/config.mk

# Synthesis of a level from its RTL
define synth_rules
$$($(1)_BUILD)/synth.hash: FORCE $$($(1)_BLOCK_LIBS)
	$$(call update_hash,$$($(1)_RTL) $$($(1)_BLOCK_LIBS) $(FLOW_DIR)/$(1)/func.sdc $(FLOW_DIR)/$(1)/config.mk $(TOOLS_DIR)/synth.tcl)

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/synth.hash
	@mkdir -p $$($(1)_BUILD)/reports $$($(1)_BUILD)/logs
	@echo synthesis of $(1)
	@THREADS=$(THREADS) DESIGN=$(2) SYNTH_EFFORT=medium SDC_HELPER_DIR=$(SIGNOFF_DIR) \
	  SYNTH_SDC=$(FLOW_DIR)/$(1)/func.sdc REPORT_DIR=$$($(1)_BUILD)/reports NETLIST=$$@.tmp \
	  STAGES_DIR=$$($(1)_BUILD)/synth_stages \
	  DONT_USE="$(DONT_USE)" LIB_FILES="$(CELL_LIBS_SS)" MACRO_LIB_FILES="$(MEMORY_LIBS)" \
	  BLOCK_LIB_FILES="$$(filter %_ss.lib,$$($(1)_BLOCK_LIBS))" BLACKBOXES="$$($(1)_BLACKBOXES)" RTL_FILES="$$($(1)_RTL)" RTL_DEFINES="$$($(1)_DEFINES)" \
	  $(SYNTH_RUN) > $$($(1)_BUILD)/logs/1_synth.log 2>&1
	mv $$@.tmp $$@
endef

# A level that keeps another level's netlist: $(1) takes $(2)'s synthesis
define synth_copy_rules
$$($(1)_BUILD)/synth.hash: FORCE $(BUILD_ROOT)/$(2)/1_synth.v
	$$(call update_hash,$(BUILD_ROOT)/$(2)/1_synth.v)

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/synth.hash
	@mkdir -p $$($(1)_BUILD)/reports $$($(1)_BUILD)/logs
	@echo $(1) takes the synthesized netlist of $(2)
	rm -rf $$($(1)_BUILD)/synth_stages && cp -r $(BUILD_ROOT)/$(2)/synth_stages $$($(1)_BUILD)/synth_stages
	cp $(BUILD_ROOT)/$(2)/1_synth.v $$@.tmp
	mv $$@.tmp $$@
endef

# Rules of one level: $(1) is the level's folder name, $(2) its top module,
# and $(3), where given, the level whose synthesized netlist (and synthesis
# stages) this level takes over unchanged instead of synthesizing its own
define level_rules
$(1)_BUILD := $(BUILD_ROOT)/$(1)
$(1)_PLACE_SCRIPTS ?= $(FLOW_DIR)/place.tcl
$(1)_ENV = LEVEL=$(1) DESIGN=$(2) FLOW_DIR=$(abspath $(FLOW_DIR)) \
  LEVEL_BUILD=$(abspath $(BUILD_ROOT)/$(1)) SIGNOFF_DIR=$(SIGNOFF_DIR) \
  BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$$($(1)_BLOCK_LIBS)"

$(if $(3),$$(eval $$(call synth_copy_rules,$(1),$(3))),$$(eval $$(call synth_rules,$(1),$(2))))

$$($(1)_BUILD)/floorplan.hash: FORCE $$($(1)_BUILD)/1_synth.v $$($(1)_BLOCK_LEFS) $$($(1)_FLOORPLAN_INPUTS)
	$$(call update_hash,$$($(1)_BUILD)/1_synth.v $$($(1)_BLOCK_LEFS) $$($(1)_FLOORPLAN_INPUTS) $(STAGE_SCRIPTS) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/func.sdc $$(wildcard $(FLOW_HOOK_DIR)/floorplan.tcl))

$$($(1)_BUILD)/pdn.hash: FORCE $$($(1)_BUILD)/2_floorplan.odb
	$$(call update_hash,$$($(1)_BUILD)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/$(1)/pdn.tcl $$(wildcard $(FLOW_HOOK_DIR)/pdn.tcl))

$$($(1)_BUILD)/place.hash: FORCE $$($(1)_BUILD)/3_pdn.odb
	$$(call update_hash,$$($(1)_BUILD)/3_pdn.odb $(STAGE_SCRIPTS) $$($(1)_PLACE_SCRIPTS) $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/$(1)/func.sdc $$(wildcard $(FLOW_HOOK_DIR)/place.tcl))

$$($(1)_BUILD)/cts.hash: FORCE $$($(1)_BUILD)/4_place.odb
	$$(call update_hash,$$($(1)_BUILD)/4_place.odb $$($(1)_BLOCK_LIBS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/register_clock.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/hold_shift.tcl $(FLOW_DIR)/$(1)/func.sdc $(FLOW_DIR)/$(1)/shift.sdc $$(wildcard $(FLOW_HOOK_DIR)/cts.tcl))

$$($(1)_BUILD)/route.hash: FORCE $$($(1)_BUILD)/5_cts.odb
	$$(call update_hash,$$($(1)_BUILD)/5_cts.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/$(1)/func.sdc $$($(1)_ROUTE_INPUTS) $$(wildcard $(FLOW_HOOK_DIR)/route.tcl $(FLOW_HOOK_DIR)/routed.tcl $(FLOW_HOOK_DIR)/routed_margin.tcl $(FLOW_DIR)/$(1)/routed.tcl))

$$($(1)_BUILD)/final.hash: FORCE $$($(1)_BUILD)/6_route.odb
	$$(call update_hash,$$($(1)_BUILD)/6_route.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/layout_checks.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/$(1)/shift.sdc $(FLOW_DIR)/$(1)/func.sdc $$(wildcard $(FLOW_HOOK_DIR)/final.tcl))

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/floorplan.hash
	cd $(ROOT_DIR) && $$($(1)_ENV) $(PNR_RUN) $(abspath $(FLOW_DIR))/floorplan.tcl > $$($(1)_BUILD)/logs/2_floorplan.log 2>&1

$$($(1)_BUILD)/3_pdn.odb: $$($(1)_BUILD)/pdn.hash
	cd $(ROOT_DIR) && $$($(1)_ENV) $(PNR_RUN) $(abspath $(FLOW_DIR))/pdn.tcl > $$($(1)_BUILD)/logs/3_pdn.log 2>&1

$$($(1)_BUILD)/4_place.odb: $$($(1)_BUILD)/place.hash
	cd $(ROOT_DIR) && $$($(1)_ENV) $(PNR_RUN) $$(abspath $$(firstword $$($(1)_PLACE_SCRIPTS))) > $$($(1)_BUILD)/logs/4_place.log 2>&1

$$($(1)_BUILD)/5_cts.odb: $$($(1)_BUILD)/cts.hash
	cd $(ROOT_DIR) && $$($(1)_ENV) CORNERS="$(REPAIR_CORNERS)" $(PNR_RUN) $(abspath $(FLOW_DIR))/cts.tcl > $$($(1)_BUILD)/logs/5_cts.log 2>&1
	cd $(ROOT_DIR) && $$($(1)_ENV) CORNERS="$(REPAIR_CORNERS)" STAGE=5_cts $(PNR_RUN) $(abspath $(FLOW_DIR))/hold_shift.tcl > $$($(1)_BUILD)/logs/5_cts_shift.log 2>&1

$$($(1)_BUILD)/6_route.odb: $$($(1)_BUILD)/route.hash
	cd $(ROOT_DIR) && $$($(1)_ENV) CORNERS="$(REPAIR_CORNERS)" $(PNR_RUN) $(abspath $(FLOW_DIR))/route.tcl > $$($(1)_BUILD)/logs/6_route.log 2>&1

$$($(1)_BUILD)/7_final.odb: $$($(1)_BUILD)/final.hash
	cd $(ROOT_DIR) && $$($(1)_ENV) $(PNR_RUN) $(abspath $(FLOW_DIR))/final.tcl > $$($(1)_BUILD)/logs/7_final.log 2>&1

$$($(1)_BUILD)/7_final.gds: $$($(1)_BUILD)/7_final.odb $(FLOW_DIR)/merge_gds.py $$($(1)_BLOCK_GDS)
	$(GDS_RUN) -r $(abspath $(FLOW_DIR))/merge_gds.py -rd def=$$($(1)_BUILD)/7_final.def -rd out=$$@.tmp \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $$($(1)_BLOCK_LEFS)" \
	  -rd gds="$$($(1)_BLOCK_GDS) $(CELL_GDS)" > $$($(1)_BUILD)/logs/7_final_gds.log 2>&1
	mv $$@.tmp $$@

# Timing of a saved stage in one mode and corner, in a session of its own
$$($(1)_BUILD)/reports/%_shift.rpt: $$($(1)_BUILD)/%.odb $(FLOW_DIR)/$(1)/shift.sdc $(FLOW_DIR)/report.tcl
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=$$* MODE=shift $(PNR_RUN) $(abspath $(FLOW_DIR))/report.tcl > $$($(1)_BUILD)/logs/$$*_shift.log 2>&1
$$($(1)_BUILD)/reports/%_func.rpt: $$($(1)_BUILD)/%.odb $(FLOW_DIR)/$(1)/func.sdc $(FLOW_DIR)/report.tcl
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=$$* MODE=func $(PNR_RUN) $(abspath $(FLOW_DIR))/report.tcl > $$($(1)_BUILD)/logs/$$*_func.log 2>&1
$$($(1)_BUILD)/reports/%_shift_ff.rpt: $$($(1)_BUILD)/%.odb $(FLOW_DIR)/$(1)/shift.sdc $(FLOW_DIR)/report.tcl
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=$$* MODE=shift CORNERS=ff $(PNR_RUN) $(abspath $(FLOW_DIR))/report.tcl > $$($(1)_BUILD)/logs/$$*_shift_ff.log 2>&1
$$($(1)_BUILD)/reports/%_func_ff.rpt: $$($(1)_BUILD)/%.odb $(FLOW_DIR)/$(1)/func.sdc $(FLOW_DIR)/report.tcl
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=$$* MODE=func CORNERS=ff $(PNR_RUN) $(abspath $(FLOW_DIR))/report.tcl > $$($(1)_BUILD)/logs/$$*_func_ff.log 2>&1
$(1)_FINAL_REPORTS := $$(foreach r,func shift func_ff shift_ff,$$($(1)_BUILD)/reports/7_final_$$(r).rpt)

# Pictures from the DEF, since the viewer can't read the router's database
$$($(1)_BUILD)/images/%.png: $$($(1)_BUILD)/%.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $$(dir $$@)
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=$$* $(VIEWER_RUN) $(abspath $(FLOW_DIR))/image.tcl > $$($(1)_BUILD)/logs/$$*_image.log 2>&1
$$($(1)_BUILD)/images/congestion.png: $$($(1)_BUILD)/6_route.odb $(FLOW_DIR)/congestion_map.py
	@mkdir -p $$(dir $$@)
	python3 $(FLOW_DIR)/congestion_map.py $$($(1)_BUILD)/6_route.guide $$($(1)_BUILD)/5_cts.def $$@ \
	  $$(call level_setting,$(1),min_layer) $$(call level_setting,$(1),max_layer)

$(1)-synth: $$($(1)_BUILD)/1_synth.v
$(1)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(1)-pdn: $$($(1)_BUILD)/3_pdn.odb
$(1)-place: $$($(1)_BUILD)/4_place.odb $$($(1)_BUILD)/reports/4_place_shift.rpt
$(1)-cts: $$($(1)_BUILD)/5_cts.odb
$(1)-route: $$($(1)_BUILD)/6_route.odb
$(1)-final: $$($(1)_BUILD)/7_final.odb $$($(1)_BUILD)/7_final.gds $$($(1)_FINAL_REPORTS)
$(1)-images: $$(foreach s,2_floorplan 3_pdn 4_place 6_route 7_final congestion,$$($(1)_BUILD)/images/$$(s).png)
$(1)-check: $$($(1)_BUILD)/2_floorplan.odb $$($(1)_BUILD)/4_place.odb
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=2_floorplan $(VIEWER_RUN) scripts/check_floorplan.tcl
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=4_place $(VIEWER_RUN) scripts/check_floorplan.tcl
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-images $(1)-check
endef

$(eval $(call level_rules,lane,lane))
$(eval $(call level_rules,plumbago,plumbago))

$(eval $(call level_rules,lane_fast,lane,lane))
$(eval $(call level_rules,plumbago_fast,plumbago))

$(eval $(call level_rules,lane_b0,lane,lane))
$(eval $(call level_rules,plumbago_b0,plumbago,plumbago))

# The eight-lane derivative has a netlist of its own: the top RTL at eight lanes
$(eval $(call level_rules,plumbago8,plumbago))

# A floorplan's DEF, which another level copies pins from, comes with its database
$(BUILD_ROOT)/%/2_floorplan.def: $(BUILD_ROOT)/%/2_floorplan.odb
	@test -f $@

# The top reads the lane's abstract and timing views, written from the routed
# lane, one corner a session. $(1) is the lane's level.
LANE_VIEW_STAGE ?= 7_final
define lane_view_rules
$(1)_VIEWS := $(BUILD_ROOT)/$(1)/views
$$($(1)_VIEWS)/lane.lef $$($(1)_VIEWS)/lane_ss.lib &: $(BUILD_ROOT)/$(1)/$(LANE_VIEW_STAGE).odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/$(1)/func.sdc
	@mkdir -p $$($(1)_VIEWS)
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=$(LANE_VIEW_STAGE) CORNERS=ss $(PNR_RUN) $(abspath $(FLOW_DIR))/views.tcl > $(BUILD_ROOT)/$(1)/logs/views_ss.log 2>&1
$$($(1)_VIEWS)/lane_tt.lib $$($(1)_VIEWS)/lane_ff.lib: $$($(1)_VIEWS)/lane_%.lib: $(BUILD_ROOT)/$(1)/$(LANE_VIEW_STAGE).odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/$(1)/func.sdc
	@mkdir -p $$($(1)_VIEWS)
	cd $(ROOT_DIR) && $$($(1)_ENV) STAGE=$(LANE_VIEW_STAGE) CORNERS=$$* $(PNR_RUN) $(abspath $(FLOW_DIR))/views.tcl > $(BUILD_ROOT)/$(1)/logs/views_$$*.log 2>&1

$(1)-views: $$($(1)_VIEWS)/lane.lef $$($(1)_VIEWS)/lane_ss.lib $$($(1)_VIEWS)/lane_tt.lib $$($(1)_VIEWS)/lane_ff.lib
.PHONY: $(1)-views
endef
$(eval $(call lane_view_rules,lane))
$(eval $(call lane_view_rules,lane_fast))
$(eval $(call lane_view_rules,lane_b0))
LANE_VIEWS := $(lane_VIEWS)

flow-place: lane-place plumbago-place
.PHONY: flow-place
include $(TOOLS_DIR)/equivalence.mk
