# TESTBENCH
# Verilator builds dic_tb once; every test runs from the project root.
BENCH_DIR     ?= $(BUILD)/bench
BENCH_THREADS := 4
BENCH_PERIOD  := 1.16257
# A run is a test name, with :N for a seed other than 1.
BENCH_RUNS    := workload redirect loops backpressure replace replace:2 invalidate core_reset fabric_reset malformed \
                 registers long_operations correction_hazard invalidate_during_miss redirect_edge fill_sustained \
                 request_ahead request_ahead:2 update_during_run btb_hit_at_restart
# Runs that the design does not pass yet. Each must end in its own BENCH FAIL line.
BENCH_OPEN    :=
BENCH_DUT     ?= $(RTL)
# The scenario probes name RTL signals, so they are built only against the RTL.
BENCH_DEFINES ?= $(if $(filter $(RTL),$(BENCH_DUT)),+define+DIC_PROBE)
BENCH_FILES   := $(sort $(wildcard tb/ram/*.v)) tb/dic_tb.sv
BENCH_CASES   := $(addprefix tests/cases/bench_,image.hex slots.hex meta.hex program.hex entries.hex)
BENCH_BINARY  := $(BENCH_DIR)/obj/Vdic_tb

# The C++ is compiled without optimisation: the build takes about half a minute
# instead of five, and every run still ends within two seconds.
BENCH_OPT     := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(BENCH_BINARY): $(BENCH_DUT) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --top-module dic_tb --timescale 1ns/1ps -Wno-fatal $(BENCH_OPT) $(BENCH_DEFINES) \
	  --Mdir $(BENCH_DIR)/obj -o Vdic_tb $(BENCH_DUT) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# The committed cases must equal what the generator writes.
bench-cases:
	@mkdir -p $(BENCH_DIR)/cases
	$(PYTHON) model/dic_model.py
	$(PYTHON) model/gen_cases.py --out $(BENCH_DIR)/cases
	@for f in $(notdir $(BENCH_CASES)); do \
	  cmp -s $(BENCH_DIR)/cases/$$f tests/cases/$$f || { echo "tests/cases/$$f differs from model/gen_cases.py"; exit 1; }; \
	done

# A run passes when its last line is BENCH PASS and nothing failed on the way.
bench_log  = $(BENCH_DIR)/$(subst :,_seed,$(1)).log
bench_args = +test=$(word 1,$(subst :, ,$(1)))$(if $(word 2,$(subst :, ,$(1))), +seed=$(word 2,$(subst :, ,$(1))))

define bench_run
	@start=$$(date +%s.%N); \
	timeout 300 $(BENCH_BINARY) $(call bench_args,$(1)) +period_ns=$(BENCH_PERIOD) > $(call bench_log,$(1)) 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	verdict=$$(grep -vE '^(FIGURE |- )' $(call bench_log,$(1)) | grep -v '^\s*$$' | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] \
	   && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $(call bench_log,$(1)); then \
	  echo "PASS $(1) ($$seconds s)"; grep '^FIGURE' $(call bench_log,$(1)) || true; \
	else \
	  echo "FAIL $(1) ($$seconds s, exit $$status)"; grep -m 10 -E 'BENCH FAIL|%Error|Assertion' $(call bench_log,$(1)); \
	  tail -n 3 $(call bench_log,$(1)); false; \
	fi
endef

bench: bench-cases $(BENCH_BINARY)
	@failed=0; passed=0; \
	for run in $(BENCH_RUNS); do \
	  if $(MAKE) --no-print-directory bench-one RUN=$$run BENCH_DIR=$(BENCH_DIR); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BINARY)
	@[ -n "$(RUN)" ] || { echo "give RUN=name, one of: $(BENCH_RUNS)"; exit 1; }
	$(call bench_run,$(RUN))

# An open run that passes, or that ends without its verdict, fails this target.
bench-open: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_OPEN); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr : _).log; \
	  name=$${run%%:*}; \
	  args="+test=$$name"; [ "$$name" = "$$run" ] || args="$$args +seed=$${run#*:}"; \
	  status=0; timeout 300 $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -q "^BENCH FAIL $$name: " && ! grep -qE '%Error|Assertion failed|no test named' $$log; then \
	    echo "OPEN $$run still fails:"; grep -m 3 "^BENCH FAIL $$name cycle" $$log; grep '^RATE' $$log || true; \
	  elif [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]; then \
	    echo "PASSES $$run: move it to BENCH_RUNS"; grep '^RATE' $$log || true; failed=$$((failed + 1)); \
	  else \
	    echo "BROKEN $$run (exit $$status)"; tail -n 3 $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: bench bench-one bench-cases bench-open
