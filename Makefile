# Kalyke-DIC build. Stages are redone when the content of their inputs changes.
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
STAMPS      := $(BUILD)/stamps
THREADS     ?= 4
PYTHON      ?= python3
export TMPDIR := /tmp

.DEFAULT_GOAL := help

# CONTENT STAMPS
# $(call content,NAME,FILES) gives a stamp that changes only when the content of FILES changes.
define content
$(shell mkdir -p $(STAMPS); f=$(STAMPS)/$(1).sha; n=$$(cat $(sort $(2)) /dev/null 2>/dev/null | sha256sum | cut -d' ' -f1); \
  [ -f $$f ] && [ "$$(cat $$f)" = "$$n" ] || echo $$n > $$f; echo $$f)
endef

RTL := $(sort $(wildcard rtl/*.v))

help:
	@echo "make test | ci | kit | synth | floorplan | pdn | place | cts | route | final | views | signoff | model"

include $(wildcard flow/*.mk tb/*.mk model/*.mk scripts/*.mk eco/*.mk)

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
SIGNOFF_CI := lock,design,bench,coverage,mutants
CI_STEPS   := ci-signoff ci-signoff-eco1 eco1-bench eco1-bench-release11 ci-place ci-early ci-floorplan test-check-floorplan test-check-clocks test-check-vt test-check-size \
              bench-cases bench bench-open

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci

ci-signoff:
	signoff run signoff/dic.toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff/ci

ci-place: place
	grep -q 'Final congestion report' $(BUILD)/pnr/4_place_func.log

ci-early: place
	signoff run signoff/dic.toml --early $(BUILD)/pnr/4_place.odb --out $(BUILD)/signoff/early

ci-floorplan: check-floorplan

# SIGN-OFF
# Rebuilds every result from the sources, then runs the sign-off command and the project's own
# checks on release 1.1, and then the change order of release 1.2 with its own sign-off.
OWN_CHECKS := check-floorplan check-clocks check-vt \
              "scan-sim SCAN=$(BUILD)/scan_final SCAN_NETLIST=$(BUILD)/pnr/6_final.v SCAN_CHAINS=$(BUILD)/pnr/scan_chains.txt" \
              xprop-sim check-size test-check-clocks-budget

signoff: signoff-base
	$(MAKE) --no-print-directory signoff-eco1

signoff-base: final views
	@failed=0; \
	signoff run signoff/dic.toml --out $(BUILD)/signoff/dic --record || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	  eval $(MAKE) --no-print-directory $$check NETLIST=$(BUILD)/pnr/6_final.v || { failed=$$((failed + 1)); echo "FAILED $$check"; }; \
	done; \
	echo "sign-off and own checks: $$failed failed"; \
	test $$failed -eq 0

# RELEASE CHECK
# The sign-off command's release bars on both builds, after make signoff.
release-check:
	@failed=0; \
	signoff run signoff/dic.toml --release --out $(BUILD)/signoff/release || failed=$$((failed + 1)); \
	signoff run signoff/dic_eco1.toml --release --out $(BUILD)/signoff/release_eco1 || failed=$$((failed + 1)); \
	echo "release checks: $$failed failed"; \
	test $$failed -eq 0

.PHONY: help ci test ci-signoff ci-place ci-early ci-floorplan signoff signoff-base release-check
