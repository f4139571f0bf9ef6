# RELEASE 1.2 CHANGE ORDER
# Release 1.1's sources stay as they are. The patches in eco/ are applied to a copy of them under
# $(ECO1)/src, and the change order works on release 1.1's final database.
ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_DESIGN  := eco/dic_eco1.json
ECO1_RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)
ECO1_TB      := $(sort $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(wildcard tb/ram/*.v))) $(ECO1_SRC)/tb/dic_tb.sv

eco1-src: $(ECO1_SRC)/applied

# PATCHED COPY
$(ECO1_SRC)/applied: $(call content,eco1_src,$(ECO1_PATCHES) $(RTL) $(wildcard model/*.py) $(wildcard tb/ram/*.v) tb/dic_tb.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script as release 1.1, so that every register keeps its name.
eco1-synth: $(ECO1)/synth/dic.v

$(ECO1)/synth/dic.v: $(call content,eco1_synth,flow/synth.tcl flow/synth_map_icg.v flow/kit_setup.py $(ECO1_DESIGN)) \
                     $(ECO1_SRC)/applied | $(KIT)/kit.tcl
	rm -f $@
	mkdir -p $(ECO1)/synth
	KIT_TCL=$(KIT)/kit.tcl SYNTH_TOP=dic SYNTH_OUT=$(ECO1)/synth SYNTH_FILES="$(ECO1_RTL)" THREADS=$(THREADS) \
	  yosys -q -l $(ECO1)/synth/synth.log -c flow/synth.tcl
	tclsh scripts/check_vt.tcl $@
	grep -E 'cells$$|Chip area' $(ECO1)/synth/synth_stat.txt | tail -2

# TESTBENCH ON THE PATCHED COPY
ECO1_BENCH_RUNS := $(BENCH_RUNS)

eco1-bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1)/bench BENCH_DUT="$(ECO1_RTL)" BENCH_FILES="$(ECO1_TB)" \
	  BENCH_DEFINES=+define+DIC_PROBE BENCH_RUNS="$(ECO1_BENCH_RUNS)"

.PHONY: eco1-src eco1-synth eco1-bench
