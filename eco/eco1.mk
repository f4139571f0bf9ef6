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
# The new runs, and the release 1.1 runs whose counter reads now expect the events since the previous read.
ECO1_BENCH_NEW     := counter_workload counter_edge counter_reads counter_resets
ECO1_BENCH_CHANGED := workload loops backpressure invalidate core_reset fabric_reset malformed registers long_operations
ECO1_BENCH_RUNS    := $(BENCH_RUNS) $(ECO1_BENCH_NEW)

eco1-bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1)/bench BENCH_DUT="$(ECO1_RTL)" BENCH_FILES="$(ECO1_TB)" \
	  BENCH_DEFINES=+define+DIC_PROBE BENCH_RUNS="$(ECO1_BENCH_RUNS)"

# PATCHED TESTBENCH ON RELEASE 1.1'S RTL
# Each run that reads a counter twice must end in its own BENCH FAIL line there. A run that passes, or that
# ends without its verdict, fails this target.
ECO1_RELEASE11 := $(ECO1)/bench_release11

eco1-bench-release11: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory $(ECO1_RELEASE11)/obj/Vdic_tb BENCH_DIR=$(ECO1_RELEASE11) BENCH_DUT="$(RTL)" \
	  BENCH_FILES="$(ECO1_TB)" BENCH_DEFINES=+define+DIC_PROBE
	@failed=0; \
	for run in $(ECO1_BENCH_NEW) $(ECO1_BENCH_CHANGED); do \
	  log=$(ECO1_RELEASE11)/$$(echo $$run | tr : _).log; \
	  name=$${run%%:*}; \
	  args="+test=$$name"; [ "$$name" = "$$run" ] || args="$$args +seed=$${run#*:}"; \
	  status=0; timeout 300 $(ECO1_RELEASE11)/obj/Vdic_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -q "^BENCH FAIL $$name: " && ! grep -qE '%Error|Assertion failed|no test named' $$log; then \
	    echo "FAILS ON RELEASE 1.1 $$run:"; grep -m 3 "^BENCH FAIL $$name cycle" $$log; \
	  elif [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]; then \
	    echo "PASSES ON RELEASE 1.1 $$run"; failed=$$((failed + 1)); \
	  else \
	    echo "BROKEN $$run (exit $$status)"; tail -n 3 $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: eco1-src eco1-synth eco1-bench eco1-bench-release11

# VIEWS OF THE CHANGED DATABASE
eco1-final: $(ECO1)/pnr/6_final.gds $(ECO1)/pnr/dic_routed.png

$(ECO1)/pnr/dic_routed.png: flow/dic/picture.py $(ECO1)/pnr/6_final.odb
	$(PYTHON_EXE) flow/dic/picture.py $(ECO1)/pnr/6_final.def $@

eco1-views: eco1-final
	$(MAKE) --no-print-directory views VIEWS=$(ECO1)/views VIEWS_FINAL=$(ECO1)/pnr/6_final

# OWN CHECKS ON THE CHANGED DATABASE
# The floorplan check traces each chain from flop to flop, which only a placed database allows,
# since the routed one has hold buffers on the scan paths. Its other items are taken on the
# final database here, and the chains are checked by the shift simulation of the final netlist.
eco1-check-floorplan: $(ECO1)/pnr/6_final.odb
	$(OPENROAD) -python scripts/check_floorplan.py --floorplan $(PNR)/2_floorplan.odb --placed $(ECO1)/pnr/6_final.odb \
	  --pending signoff/pending > $(ECO1)/pnr/check_floorplan.log 2>&1 || true
	cat $(ECO1)/pnr/check_floorplan.log
	test $$(grep -c '^PASS check_floorplan\.' $(ECO1)/pnr/check_floorplan.log) -eq 7
	test $$(grep -c '^FAIL check_floorplan\.' $(ECO1)/pnr/check_floorplan.log) -eq 1
	grep -q '^FAIL check_floorplan\.scan: ' $(ECO1)/pnr/check_floorplan.log

ECO1_CHECKS := eco1-check-frozen eco1-check-floorplan \
               "check-clocks CLOCK_DB=$(ECO1)/pnr/6_final.odb CLOCK_SPEF=$(ECO1)/pnr/6_final.spef" \
               "check-vt NETLIST=$(ECO1)/pnr/6_final.v" \
               "scan-sim SCAN=$(ECO1)/scan SCAN_NETLIST=$(ECO1)/pnr/6_final.v SCAN_CHAINS=$(ECO1)/pnr/scan_chains.txt" \
               "xprop-sim SCAN=$(ECO1)/scan XPROP_RTL='$(ECO1_RTL)'" \
               "check-size SIZE_DESIGN=$(ECO1)/pnr/6_final.odb"

# SIGN-OFF OF THE CHANGE ORDER
signoff-eco1: eco1-final eco1-views
	@failed=0; \
	signoff run signoff/dic_eco1.toml --out $(BUILD)/signoff/dic_eco1 --record || failed=$$((failed + 1)); \
	for check in $(ECO1_CHECKS); do \
	  eval $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAILED $$check"; }; \
	done; \
	echo "change order sign-off and own checks: $$failed failed"; \
	test $$failed -eq 0

.PHONY: eco1-final eco1-views eco1-check-floorplan signoff-eco1

# CONTINUOUS INTEGRATION
ci-signoff-eco1: $(ECO1_SRC)/applied
	signoff run signoff/dic_eco1.toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff/ci_eco1

.PHONY: ci-signoff-eco1
