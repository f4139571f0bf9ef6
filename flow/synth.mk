# SYNTHESIS
SYNTH       := $(BUILD)/synth
SYNTH_TOP   := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
SYNTH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

synth: $(SYNTH)/dic.v

# The netlist follows the content of the RTL files that design.json names, not the rest of that file.
$(SYNTH)/dic.v: $(call content,synth,flow/synth.tcl flow/synth_map_icg.v flow/kit_setup.py $(SYNTH_FILES)) | $(KIT)/kit.tcl
	test "$(SYNTH_TOP)" = dic
	rm -f $@
	mkdir -p $(SYNTH)
	KIT_TCL=$(KIT)/kit.tcl SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH) SYNTH_FILES="$(SYNTH_FILES)" THREADS=$(THREADS) \
	  yosys -q -l $(SYNTH)/synth.log -c flow/synth.tcl
	tclsh scripts/check_vt.tcl $@
	grep -E 'cells$$|Chip area' $(SYNTH)/synth_stat.txt | tail -2

.PHONY: synth

# SCAN SWAP TEST
# Swaps the flip-flops of the synthesised netlist in a scratch database after a plain floorplan.
SCAN_TEST := $(BUILD)/scratch_front/scan_swap

scan-swap-test: $(SYNTH)/dic.v flow/scan_swap.tcl | $(KIT)/kit.tcl
	mkdir -p $(SCAN_TEST)
	printf '%s\n' \
	  'source $(KIT)/kit.tcl' \
	  'read_lef $$::kit(tech_lef)' \
	  'foreach lef [concat $$::kit(cell_lefs) $$::kit(macro_lefs)] { read_lef $$lef }' \
	  'foreach lib [concat $$::kit(libs,SS) $$::kit(macro_libs)] { read_liberty $$lib }' \
	  'read_verilog $(SYNTH)/dic.v' \
	  'link_design dic' \
	  'initialize_floorplan -utilization 46 -aspect_ratio 0.5 -core_space 2 -site $$::kit(site)' \
	  'source flow/scan_swap.tcl' \
	  'scan_swap scan_en' \
	  'write_verilog $(SCAN_TEST)/dic_scan.v' \
	  'write_db $(SCAN_TEST)/dic_scan.odb' > $(SCAN_TEST)/run.tcl
	openroad -threads $(THREADS) -no_splash -exit $(SCAN_TEST)/run.tcl 2>&1 | tee $(SCAN_TEST)/run.log | grep -v 'Warning 1212\|timing group from output port'
	grep -q '^scan_swap: [0-9]* flip-flops swapped' $(SCAN_TEST)/run.log
	tclsh scripts/check_vt.tcl $(SCAN_TEST)/dic_scan.v

.PHONY: scan-swap-test
