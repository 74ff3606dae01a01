# Hand-off views of the top revisions and the lane in both speed grades,
# revision B and the eight-lane derivative, with their manifest

# Included by the top Makefile after eco.mk, since the rules below take their
# targets from the level folders that it sets
HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))
HANDOFF_BUILD := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_MANIFEST := $(HANDOFF_BUILD)/MANIFEST.csv
PYTHON ?= python3

# Target that makes each source level's final stage
handoff_maker.plumbago := plumbago-final
handoff_maker.plumbago_eco := plumbago_eco-final
handoff_maker.plumbago_fast := plumbago_fast-final
handoff_maker.lane := lane-final lane-views
handoff_maker.lane_fast := lane_fast-final lane_fast-views
handoff_maker.plumbago_b0 := plumbago_b0-final
handoff_maker.plumbago_b1 := plumbago_b1-final
handoff_maker.lane_b0 := lane_b0-final lane_b0-views
handoff_maker.plumbago8 := plumbago8-final

# Level whose lane views each revision reads
handoff_blocks.plumbago := plumbago
handoff_blocks.plumbago_eco := plumbago
handoff_blocks.plumbago_fast := plumbago_fast
handoff_blocks.plumbago_b0 := plumbago_b0
handoff_blocks.plumbago_b1 := plumbago_b1
handoff_blocks.plumbago8 := plumbago8

# The hand-off reads finished runs and never starts the flow. Their files are
# hashed here but never named as prerequisites, since the flow's rules for
# them would check every stage down to synthesis. $(1) the files, $(2) the
# level they come from.
define handoff_hash
	@for file in $(1); do \
	  test -f $$file || { echo "$$file is missing: run make $(handoff_maker.$(2)) first"; exit 1; }; \
	done
	$(call update_hash,$(1))
endef

# Copy $(1) to $@ only when the content differs, so dates alone never move
define handoff_copy
	@mkdir -p $(dir $@)
	@test -f $(1) || { echo "$(1) is missing: run make $(handoff_maker.$(2)) first"; exit 1; }
	@if ! cmp -s $(1) $@; then cp $(1) $@.tmp && mv $@.tmp $@ && echo "copied $(1) to $@"; fi
endef

# A revision's session reads its final stage through links in its own work
# folder, where the views are written, so nothing lands beside the source run
define handoff_links
	@mkdir -p $(HANDOFF_WORK)/$(1) $(HANDOFF_LOGS) $(HANDOFF_BUILD)/$(1)
	@ln -sfn $(abspath $($(1)_BUILD))/7_final.odb $(HANDOFF_WORK)/$(1)/7_final.odb
	@ln -sfn $(abspath $($(1)_BUILD))/7_final.spef $(HANDOFF_WORK)/$(1)/7_final.spef
endef

handoff_env = LEVEL=$(1) DESIGN=plumbago FLOW_DIR=$(abspath $(FLOW_DIR)) \
  LEVEL_BUILD=$(abspath $(HANDOFF_WORK)/$(1)) SIGNOFF_DIR=$(SIGNOFF_DIR) \
  BLOCK_LEFS="$($(1)_HANDOFF_LEFS)" BLOCK_LIBS="$($(1)_HANDOFF_LIBS)"

# Manifest rows, one a file: path in the hand-off, view, revision, corner,
# mode, rule, source and a note
HANDOFF_FILES :=
HANDOFF_ROWS :=
handoff_row = $(eval HANDOFF_ROWS += '$(subst $(HANDOFF_BUILD)/,,$(1))|$(2)|$(3)|$(4)|$(5)|$(6)|$(7)|$(8)')

# Rules of one revision of the top: $(1) is its level folder
define handoff_revision
$(1)_HANDOFF := $(HANDOFF_BUILD)/$(1)
$(1)_HANDOFF_FUNC := $$(sort $(FLOW_DIR)/plumbago/func.sdc $(FLOW_DIR)/$(1)/func.sdc) $(SIGNOFF_DIR)/sdc.tcl
$(1)_HANDOFF_SDCS := $$($(1)_HANDOFF_FUNC) $$(sort $(FLOW_DIR)/plumbago/shift.sdc $(FLOW_DIR)/$(1)/shift.sdc)
$(1)_HANDOFF_SETTINGS := $$(sort $(FLOW_DIR)/plumbago/settings.tcl $(FLOW_DIR)/$(1)/settings.tcl)
$(1)_HANDOFF_STAGE := $$($(1)_BUILD)/7_final.odb $$($(1)_BUILD)/7_final.spef
$(1)_HANDOFF_LEFS := $($(handoff_blocks.$(1))_BLOCK_LEFS)
$(1)_HANDOFF_LIBS := $($(handoff_blocks.$(1))_LANE_LIBS)

$(HANDOFF_WORK)/$(1)/views.hash: FORCE
	$$(call handoff_hash,$$($(1)_HANDOFF_STAGE) $$($(1)_HANDOFF_LEFS) $$($(1)_HANDOFF_LIBS) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl $$($(1)_HANDOFF_SETTINGS) $$($(1)_HANDOFF_FUNC),$(1))

$(HANDOFF_WORK)/$(1)/sdc.hash: FORCE
	$$(call handoff_hash,$$($(1)_HANDOFF_STAGE) $$($(1)_HANDOFF_LEFS) $$($(1)_HANDOFF_LIBS) \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/handoff_sdc.tcl $$($(1)_HANDOFF_SETTINGS) $$($(1)_HANDOFF_SDCS),$(1))

# Abstract and timing views, one corner a session
$$($(1)_HANDOFF)/plumbago.lef $$($(1)_HANDOFF)/plumbago_ss.lib &: $(HANDOFF_WORK)/$(1)/views.hash
	$$(call handoff_links,$(1))
	cd $(ROOT_DIR) && $$(call handoff_env,$(1)) STAGE=7_final CORNERS=ss \
	  $(PNR_RUN) $(abspath $(FLOW_DIR))/views.tcl > $(HANDOFF_LOGS)/$(1)_views_ss.log 2>&1
	mv $(HANDOFF_WORK)/$(1)/views/plumbago.lef $$($(1)_HANDOFF)/plumbago.lef
	mv $(HANDOFF_WORK)/$(1)/views/plumbago_ss.lib $$($(1)_HANDOFF)/plumbago_ss.lib

$$($(1)_HANDOFF)/plumbago_tt.lib $$($(1)_HANDOFF)/plumbago_ff.lib: $$($(1)_HANDOFF)/plumbago_%.lib: $(HANDOFF_WORK)/$(1)/views.hash
	$$(call handoff_links,$(1))
	cd $(ROOT_DIR) && $$(call handoff_env,$(1)) STAGE=7_final CORNERS=$$* \
	  $(PNR_RUN) $(abspath $(FLOW_DIR))/views.tcl > $(HANDOFF_LOGS)/$(1)_views_$$*.log 2>&1
	mv $(HANDOFF_WORK)/$(1)/views/plumbago_$$*.lib $$@

# Constraints of each mode as resolved on the final stage
$$($(1)_HANDOFF)/plumbago_func.sdc $$($(1)_HANDOFF)/plumbago_shift.sdc: $$($(1)_HANDOFF)/plumbago_%.sdc: $(HANDOFF_WORK)/$(1)/sdc.hash
	$$(call handoff_links,$(1))
	cd $(ROOT_DIR) && $$(call handoff_env,$(1)) STAGE=7_final MODE=$$* SDC_OUT=$$(abspath $$@) \
	  SOURCE_STAGE=$$(patsubst ./%,%,$$($(1)_BUILD))/7_final.odb \
	  $(PNR_RUN) $(abspath $(FLOW_DIR))/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$*.log 2>&1

# Layout, netlist and parasitics as the final stage left them
$$($(1)_HANDOFF)/plumbago.gds: FORCE
	$$(call handoff_copy,$$($(1)_BUILD)/7_final.gds,$(1))
$$($(1)_HANDOFF)/plumbago.v: FORCE
	$$(call handoff_copy,$$($(1)_BUILD)/7_final.v,$(1))
$$($(1)_HANDOFF)/plumbago.spef: FORCE
	$$(call handoff_copy,$$($(1)_BUILD)/7_final.spef,$(1))

HANDOFF_FILES += $$(foreach name,plumbago.gds plumbago.lef plumbago.v plumbago.spef \
  $$(foreach corner,$(HANDOFF_CORNERS),plumbago_$$(corner).lib) \
  $$(foreach mode,$(HANDOFF_MODES),plumbago_$$(mode).sdc),$$($(1)_HANDOFF)/$$(name))
endef

$(foreach rev,plumbago plumbago_eco plumbago_fast plumbago_b0 plumbago_b1 plumbago8,$(eval $(call handoff_revision,$(rev))))

# A lane of either grade: copies of its views and final stage. $(1) is the
# lane's level, which names its folder in the hand-off.
define handoff_lane
$(1)_HANDOFF := $(HANDOFF_BUILD)/$(1)
$(1)_HANDOFF_COPIES := lane.lef:$$($(1)_VIEWS)/lane.lef \
  $$(foreach corner,$(HANDOFF_CORNERS),lane_$$(corner).lib:$$($(1)_VIEWS)/lane_$$(corner).lib) \
  lane.v:$$($(1)_BUILD)/7_final.v lane.gds:$$($(1)_BUILD)/7_final.gds lane.spef:$$($(1)_BUILD)/7_final.spef

$$(foreach copy,$$($(1)_HANDOFF_COPIES), \
  $$(eval $$($(1)_HANDOFF)/$$(word 1,$$(subst :, ,$$(copy))): FORCE ; \
    $$$$(call handoff_copy,$$(word 2,$$(subst :, ,$$(copy))),$(1))))
HANDOFF_FILES += $$(foreach copy,$$($(1)_HANDOFF_COPIES),$$($(1)_HANDOFF)/$$(word 1,$$(subst :, ,$$(copy))))
endef

$(foreach level,lane lane_fast lane_b0,$(eval $(call handoff_lane,$(level))))

# Manifest rows of a revision
define handoff_revision_rows
$(call handoff_row,$($(1)_HANDOFF)/plumbago.gds,gds,$(1),all,-,copy,$($(1)_BUILD)/7_final.gds,layout with the lanes merged in)
$(call handoff_row,$($(1)_HANDOFF)/plumbago.lef,lef,$(1),all,-,flow/views.tcl CORNERS=ss,$($(1)_BUILD)/7_final.odb,abstract)
$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_row,$($(1)_HANDOFF)/plumbago_$(corner).lib,liberty,$(1),$(corner),func,flow/views.tcl CORNERS=$(corner),$($(1)_BUILD)/7_final.odb,read with its SPEF and the lane view of the corner))
$(call handoff_row,$($(1)_HANDOFF)/plumbago.v,netlist,$(1),all,-,copy,$($(1)_BUILD)/7_final.v,)
$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_row,$($(1)_HANDOFF)/plumbago.spef,spef,$(1),$(corner),-,copy,$($(1)_BUILD)/7_final.spef,one extraction serves every corner since the kit has one set of extraction rules))
$(foreach mode,$(HANDOFF_MODES), \
  $(call handoff_row,$($(1)_HANDOFF)/plumbago_$(mode).sdc,sdc,$(1),all,$(mode),flow/handoff_sdc.tcl MODE=$(mode),$($(1)_BUILD)/7_final.odb,from flow/$(1)/$(mode).sdc with reference pins chosen at ss))
endef

# Manifest rows of a lane
define handoff_lane_rows
$(call handoff_row,$($(1)_HANDOFF)/lane.lef,lef,$(1),all,-,copy,$($(1)_VIEWS)/lane.lef,abstract)
$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_row,$($(1)_HANDOFF)/lane_$(corner).lib,liberty,$(1),$(corner),func,copy,$($(1)_VIEWS)/lane_$(corner).lib,))
$(call handoff_row,$($(1)_HANDOFF)/lane.v,netlist,$(1),all,-,copy,$($(1)_BUILD)/7_final.v,)
$(call handoff_row,$($(1)_HANDOFF)/lane.gds,gds,$(1),all,-,copy,$($(1)_BUILD)/7_final.gds,)
$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_row,$($(1)_HANDOFF)/lane.spef,spef,$(1),$(corner),-,copy,$($(1)_BUILD)/7_final.spef,one extraction serves every corner since the kit has one set of extraction rules))
endef

# Release 1.0 at 1.05 GHz first, so that its rows keep their place, then the
# faster grade, then revision B, then the eight-lane derivative
$(call handoff_revision_rows,plumbago)
$(call handoff_revision_rows,plumbago_eco)
$(call handoff_lane_rows,lane)
$(call handoff_revision_rows,plumbago_fast)
$(call handoff_lane_rows,lane_fast)
$(call handoff_revision_rows,plumbago_b0)
$(call handoff_revision_rows,plumbago_b1)
$(call handoff_lane_rows,lane_b0)
$(call handoff_revision_rows,plumbago8)

# Commit of the checkout, with +changes for a working tree that differs
$(HANDOFF_WORK)/commit.hash: FORCE
	@mkdir -p $(dir $@)
	@commit=$$(git -C $(ROOT_DIR) rev-parse HEAD); \
	  if [ -n "$$(git -C $(ROOT_DIR) status --porcelain)" ]; then commit=$$commit+changes; fi; \
	  echo $$commit > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The rows are written above, so this file is an input as well
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) $(HANDOFF_WORK)/commit.hash $(ROOT_DIR)/scripts/handoff_manifest.py $(HANDOFF_MAKEFILE)
	$(PYTHON) $(ROOT_DIR)/scripts/handoff_manifest.py --root $(HANDOFF_BUILD) --target handoff \
	  --commit $$(cat $(HANDOFF_WORK)/commit.hash) --out $@ $(HANDOFF_ROWS)

handoff: $(HANDOFF_MANIFEST)
.PHONY: handoff
