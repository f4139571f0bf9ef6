# RELEASE 1.2 CHANGE ORDER ON THE ROUTED DATABASE
# The counters' next-state cones of the patched netlist replace the old ones in release 1.1's
# final database. Each step saves its database, so that a changed step starts from the last one.
ECO1_PNR       := $(ECO1)/pnr
ECO1_REGISTERS := u_counters\.(hits|misses|btb_hits|redirects|malformed)\[[0-9]+\]_reg
ECO1_OPENROAD  := ECO1_DIR=$(ECO1) THREADS=4 $(OPENROAD)

eco1-count: $(ECO1)/eco1_count.rpt
eco1-pnr: $(ECO1_PNR)/6_final.gds

# CONES OF THE CHANGED REGISTERS
$(ECO1)/eco1_cones.txt: $(call content,eco1_cones,eco/eco1_cones.py) $(ECO1)/synth/dic.v | $(KIT)/kit.tcl
	rm -f $@
	$(PYTHON) eco/eco1_cones.py --netlist $(ECO1)/synth/dic.v --registers '$(ECO1_REGISTERS)' --expect 160 --out $@

# COUNTS BEFORE ANY EDIT
$(ECO1)/eco1_count.rpt: $(call content,eco1_count,eco/eco1_common.tcl eco/eco1_count.tcl) \
                        $(ECO1)/eco1_cones.txt $(PNR)/6_final.odb
	rm -f $@
	$(ECO1_OPENROAD) eco/eco1_count.tcl > $(ECO1)/eco1_count.log 2>&1 || { grep -E '^eco1|Error' $(ECO1)/eco1_count.log; exit 1; }
	grep '^eco1_count:' $@

# The [frozen] exceptions and goals of the change order's sign-off must be those of the count.
eco1-check-frozen: $(ECO1)/eco1_count.rpt
	$(PYTHON) eco/eco1_frozen.py --config signoff/dic_eco1.toml --removed $(ECO1)/eco1_removed.txt --count $<

# A copy of the configuration without the first removed cell must fail.
test-eco1-check-frozen: $(ECO1)/eco1_count.rpt
	mkdir -p $(ECO1)/frozen_case
	first=$$(head -1 $(ECO1)/eco1_removed.txt); \
	grep -vx "  \"$$first\"," signoff/dic_eco1.toml > $(ECO1)/frozen_case/dic_eco1.toml; \
	output=$$($(PYTHON) eco/eco1_frozen.py --config $(ECO1)/frozen_case/dic_eco1.toml --removed $(ECO1)/eco1_removed.txt \
	  --count $< 2>&1) && exit 1; \
	echo "$$output"; [[ "$$output" == *"FAIL eco1_frozen: [frozen] except differs from the removed cells: 1 not listed ($$first)"* ]]

# EDIT
$(ECO1_PNR)/7_1_edit.odb: $(call content,eco1_edit,eco/eco1_common.tcl eco/eco1_edit.tcl) $(ECO1)/eco1_count.rpt
	rm -f $@
	mkdir -p $(ECO1_PNR)
	$(ECO1_OPENROAD) eco/eco1_edit.tcl > $(ECO1_PNR)/7_1_edit.log 2>&1 || { grep -E '^eco1|Error' $(ECO1_PNR)/7_1_edit.log; exit 1; }
	grep '^eco1' $(ECO1_PNR)/7_1_edit.log
	test -f $@

# PLACEMENT AND REPAIR
$(ECO1_PNR)/7_2_place.odb: $(call content,eco1_place,eco/eco1_common.tcl eco/eco1_place.tcl flow/dic/setup.tcl \
                             constraints/func.sdc) $(ECO1_PNR)/7_1_edit.odb $(PNR)/6_final.spef
	rm -f $@
	$(ECO1_OPENROAD) eco/eco1_place.tcl > $(ECO1_PNR)/7_2_place.log 2>&1 \
	  || { grep -E '^eco1|Error' $(ECO1_PNR)/7_2_place.log; exit 1; }
	grep '^eco1' $(ECO1_PNR)/7_2_place.log
	test -f $@

# ROUTING
# A route that leaves a router violation is kept aside for a look, and the stage fails.
$(ECO1_PNR)/7_3_route.odb: $(call content,eco1_route,eco/eco1_common.tcl eco/eco1_route.tcl flow/dic/setup.tcl) \
                           $(ECO1_PNR)/7_2_place.odb
	rm -f $@ $(ECO1_PNR)/7_3_route_failed.odb
	$(ECO1_OPENROAD) eco/eco1_route.tcl > $(ECO1_PNR)/7_3_route.log 2>&1 \
	  || { grep -E '^eco1|Error' $(ECO1_PNR)/7_3_route.log; exit 1; }
	grep -E '^eco1|Number of violations' $(ECO1_PNR)/7_3_route.log | tail -4
	test -f $@
	if grep -q '^violation type:' $(ECO1_PNR)/7_3_route_drc.rpt; then \
	  mv $@ $(ECO1_PNR)/7_3_route_failed.odb; \
	  echo "eco1: router violations left, see $(ECO1_PNR)/7_3_route_drc.rpt"; \
	  exit 1; \
	fi

# FILL, FINAL DATABASE AND GDS
# Release 1.1's finish script reads 6_3_eco.odb of its folder, which is the routed change
# here. The scan chains are those of release 1.1.
$(ECO1_PNR)/6_final.odb: $(call content,eco1_finish,flow/dic/setup.tcl flow/dic/finish.tcl) \
                         $(ECO1_PNR)/7_3_route.odb $(PNR)/scan_chains.txt
	rm -f $@ $(ECO1_PNR)/6_final.def $(ECO1_PNR)/6_final.spef $(ECO1_PNR)/6_3_eco.odb
	ln -s 7_3_route.odb $(ECO1_PNR)/6_3_eco.odb
	PNR_DIR=$(ECO1_PNR) THREADS=4 $(OPENROAD) flow/dic/finish.tcl > $(ECO1_PNR)/6_final.log 2>&1 \
	  || { rm -f $(ECO1_PNR)/6_3_eco.odb; grep -E 'Error' $(ECO1_PNR)/6_final.log; exit 1; }
	rm -f $(ECO1_PNR)/6_3_eco.odb
	test -f $@ && test -f $(ECO1_PNR)/6_final.def && test -f $(ECO1_PNR)/6_final.spef
	echo "eco1: fill cells added $$(sed -n 's/.*DPL-0001\] Placed \([0-9]*\) filler instances.*/\1/p' $(ECO1_PNR)/6_final.log)"
	cp $(PNR)/scan_chains.txt $(ECO1_PNR)/scan_chains.txt
	THREADS=4 $(MAKE) --no-print-directory stage-reports STAGE=6_final PNR=$(ECO1_PNR)
	CLOCK_DB=$@ CLOCK_SPEF=$(ECO1_PNR)/6_final.spef THREADS=4 $(OPENROAD) scripts/check_clocks.tcl \
	  > $(ECO1_PNR)/6_final_clocks.rpt 2>&1 || { grep -E 'check_clocks|Error' $(ECO1_PNR)/6_final_clocks.rpt; exit 1; }
	grep -A30 '^check_clocks:' $(ECO1_PNR)/6_final_clocks.rpt

$(ECO1_PNR)/6_final.gds: flow/dic/stream.py $(ECO1_PNR)/6_final.odb
	rm -f $@
	$(PYTHON_EXE) flow/dic/stream.py $(ECO1_PNR)/6_final.def $@

.PHONY: eco1-count eco1-pnr eco1-check-frozen test-eco1-check-frozen
