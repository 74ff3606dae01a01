# Equivalence of each level's last netlist with its RTL.
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below. The scan
# outputs leave both designs, and the scan enable and mode are held at 0.
# Where the reference holds an x (a read past the end of an array, say), that
# x may take any value, as the findings of the reference ask.

EQ_TOOL      ?= eqcheck
comma        := ,
EQ_BUDGET_S  ?= 1800
EQ_STAGE     ?= 7_final
EQ_CELL_LIBS := $(CELL_LIBS_SS) $(MEMORY_LIBS)

# $(1) level, $(2) top module, $(3) clocks, $(4) resets held for the first ticks
define eqcheck_rules
$(1)-equivalence: $(BUILD_ROOT)/$(1)/$(EQ_STAGE).odb $$(filter %_ss.lib,$$($(1)_BLOCK_LIBS))
	@set -e; work=$$$$(realpath $(BUILD_ROOT))/$(1)/eqcheck; rm -rf $$$$work; mkdir -p $$$$work/in; \
	cp $$(filter %_ss.lib,$$($(1)_BLOCK_LIBS)) $$$$work/in/ 2>/dev/null || true; \
	block_libs="$$(addprefix in/,$$(notdir $$(filter %_ss.lib,$$($(1)_BLOCK_LIBS))))"; \
	$(SYNTH_TOOL) ref --top $(2) $$(foreach lib,$$(EQ_CELL_LIBS),--lib $$(lib)) $$(foreach lib,$$(filter %_ss.lib,$$($(1)_BLOCK_LIBS)),--lib $$(lib)) \
	  $$(addprefix -D ,$$($(1)_DEFINES)) --remove-port scan_out --findings $$$$work/in/findings.txt -o $$$$work/in/ref.v $$($(1)_RTL) > $$$$work/ref.log 2>&1; \
	python3 $(FLOW_DIR)/strip_ports.py $(BUILD_ROOT)/$(1)/$(EQ_STAGE).v $$$$work/in/net.v $(2) scan_out; \
	$$(if $$($(1)_EQ_RENAME),$$($(1)_EQ_RENAME) $$$$work/in/net.v $$$$work/in/net_named.v && mv $$$$work/in/net_named.v $$$$work/in/net.v;) \
	cp -r $$(or $$($(1)_SYNTH_STAGES),$(BUILD_ROOT)/$(1)/synth_stages) $$$$work/in/stages; \
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $$$$work/in/findings.txt; then golden_x=dont_care; fi; \
	libs=""; for lib in $$(EQ_CELL_LIBS) $$$$block_libs; do libs="$$$$libs'$$$$lib', "; done; \
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$$${libs%, }]"; \
	  echo "mode: replace"; echo "golden_x: $$$$golden_x"; echo "coarse_cells: true"; \
	  echo "clock: [$(3)]"; \
	  $$(if $$(word 2,$(3)),echo "control_rule: off";) \
	  echo "reset: {$(4)}"; echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; echo "threads: $(THREADS)"; echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; } > $$$$work/job.yaml; \
	cd $$$$work && $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
	tail -n 5 eqcheck.log; echo "$(1) equivalence: exit $$$$status"; exit $$$$status
.PHONY: $(1)-equivalence
endef

$(eval $(call eqcheck_rules,lane,lane,'clk',rst_n: 0))
$(eval $(call eqcheck_rules,plumbago,plumbago,'clk'$(comma) 'axil_clk',rst_n: 0$(comma) axil_rst_n: 0))
# The ECO revision against the same RTL, with the base's synthesis hints
$(eval $(call eqcheck_rules,plumbago_eco,plumbago,'clk'$(comma) 'axil_clk',rst_n: 0$(comma) axil_rst_n: 0))

# The faster grade: the lane keeps the lane's RTL and synthesis hints (copied
# with its netlist), and the top has its own RTL and hints over the faster lane's view
$(eval $(call eqcheck_rules,lane_fast,lane,'clk',rst_n: 0))
$(eval $(call eqcheck_rules,plumbago_fast,plumbago,'clk'$(comma) 'axil_clk',rst_n: 0$(comma) axil_rst_n: 0))

# Revision B: B0 keeps the base's RTL and synthesis hints (copied with its
# netlists); B1 is compared with the patched RTL, with the hints of its own
# synthesis of that RTL
$(eval $(call eqcheck_rules,lane_b0,lane,'clk',rst_n: 0))
$(eval $(call eqcheck_rules,plumbago_b0,plumbago,'clk'$(comma) 'axil_clk',rst_n: 0$(comma) axil_rst_n: 0))
# B1's new registers sit in spare flops with B0's spare names: the copy of
# the netlist gives them the patched RTL's register names, from the ECO's list
# of the flops that it took, so that registers pair by name. The claim stays
# at the outputs with registers free, so a name only guides the search: a copy
# with write_data[6] fed from bit 5 still fails (run 16's record)
plumbago_b1_EQ_RENAME = python3 $(FLOW_DIR)/plumbago_b1/spare_names.py $(BUILD_ROOT)/plumbago_b1/reports/7_eco_spares.txt
$(eval $(call eqcheck_rules,plumbago_b1,plumbago,'clk'$(comma) 'axil_clk',rst_n: 0$(comma) axil_rst_n: 0))

# The eight-lane derivative against the RTL at eight lanes (its define), with
# the hints of its own synthesis
$(eval $(call eqcheck_rules,plumbago8,plumbago,'clk'$(comma) 'axil_clk',rst_n: 0$(comma) axil_rst_n: 0))
