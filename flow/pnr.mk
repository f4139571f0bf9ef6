# FLOORPLAN, POWER GRID AND PLACEMENT
PNR        := $(BUILD)/pnr
PYTHON_EXE ?= python3
OPENROAD   := openroad -no_init -no_splash -exit

VIEWS      := $(BUILD)/views

floorplan: $(PNR)/2_floorplan.odb
pdn: $(PNR)/3_pdn.odb
place: $(PNR)/4_place.odb
cts: $(PNR)/5_cts.odb
route: $(PNR)/6_2_route.odb
eco: $(PNR)/6_3_eco.odb
final: $(PNR)/6_final.gds $(PNR)/dic_routed.png
picture: $(PNR)/dic_layout.png
views: $(VIEWS)/dic.lef $(VIEWS)/pin_order.txt $(VIEWS)/kit_setup.py

$(PNR)/2_floorplan.odb: $(call content,floorplan,flow/dic/setup.tcl flow/dic/floorplan.tcl flow/dic/pin_order.txt) \
                        $(BUILD)/synth/dic.v $(BUILD)/kit/kit.tcl
	rm -f $@
	mkdir -p $(PNR)
	$(OPENROAD) flow/dic/floorplan.tcl 2>&1 | tee $(PNR)/2_floorplan.log | grep '^floorplan:'
	test -f $@

$(PNR)/3_pdn.odb: $(call content,pdn,flow/dic/setup.tcl flow/dic/pdn.tcl) $(PNR)/2_floorplan.odb
	rm -f $@
	$(OPENROAD) flow/dic/pdn.tcl > $(PNR)/3_pdn.log 2>&1
	test $$(grep -c 'PSM-0040' $(PNR)/3_pdn.log) -eq 2
	test -f $@

$(PNR)/4_place.odb: $(call content,place,flow/dic/setup.tcl flow/dic/place.tcl flow/scan_swap.tcl constraints/func.sdc \
                      $(wildcard flow/scan_stitch.tcl)) \
                    $(PNR)/3_pdn.odb
	rm -f $@
	$(OPENROAD) flow/dic/place.tcl > $(PNR)/4_place.log 2>&1
	test -f $@
	$(MAKE) --no-print-directory place-reports

# PLACED REPORTS
# Each mode is timed in a session of its own at the slow corner, as sign-off does, and a quick
# global route in the functional session gives the congestion that the router would meet.
place-reports:
	for mode in func shift; do \
	  report=$(PNR)/4_place_$${mode}_slow.rpt; \
	  printf '%s\n' 'set stage_input $(PNR)/4_place.odb' 'source flow/dic/setup.tcl' \
	    "read_sdc constraints/$$mode.sdc" 'estimate_parasitics -placement' \
	    "report_tns -max > $$report" "report_wns -max >> $$report" \
	    "report_check_types -max_slew -max_capacitance -max_fanout -violators >> $$report" \
	    "report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $$report" \
	    "report_path_groups $$report" \
	    > $(PNR)/4_place_$$mode.tcl; \
	  [ $$mode = shift ] || echo 'global_route -allow_congestion -verbose' >> $(PNR)/4_place_$$mode.tcl; \
	  $(OPENROAD) $(PNR)/4_place_$$mode.tcl > $(PNR)/4_place_$$mode.log 2>&1; \
	  echo "$$mode:" $$(head -2 $$report); \
	done
	grep -A12 'Final congestion report' $(PNR)/4_place_func.log

$(PNR)/dic_layout.png: flow/dic/picture.py $(PNR)/4_place.odb
	$(PYTHON_EXE) flow/dic/picture.py $(PNR)/4_place.def $@

# CLOCK TREE
$(PNR)/5_cts.odb: $(call content,cts,flow/dic/setup.tcl flow/dic/clock.tcl constraints/func.sdc) $(PNR)/4_place.odb
	rm -f $@
	$(OPENROAD) flow/dic/clock.tcl > $(PNR)/5_cts.log 2>&1
	test -f $@
	$(MAKE) --no-print-directory stage-reports STAGE=5_cts
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$@

# ROUTING
# Global route and its repair, then detailed route from the saved global route. The global step
# stops before detailed routing when timing is far from met, leaving 6_1_grt_stopped.odb.
$(PNR)/6_1_grt.odb: $(call content,route,flow/dic/setup.tcl flow/dic/route.tcl constraints/func.sdc) $(PNR)/5_cts.odb
	rm -f $@ $(PNR)/6_1_grt_stopped.odb
	ROUTE_STEP=global $(OPENROAD) flow/dic/route.tcl > $(PNR)/6_1_grt.log 2>&1 \
	  || { grep -E '^route:|Error' $(PNR)/6_1_grt.log; exit 1; }
	grep '^route:' $(PNR)/6_1_grt.log
	grep -A12 'GRT-0096' $(PNR)/6_1_grt.log | tail -3
	test -f $@

$(PNR)/6_2_route.odb: $(call content,route,flow/dic/setup.tcl flow/dic/route.tcl constraints/func.sdc) $(PNR)/6_1_grt.odb
	rm -f $@
	ROUTE_STEP=detail $(OPENROAD) flow/dic/route.tcl > $(PNR)/6_2_route.log 2>&1 \
	  || { grep -E 'Error' $(PNR)/6_2_route.log; exit 1; }
	grep 'Number of violations' $(PNR)/6_2_route.log | tail -1
	test -f $@

# ECO ON THE ROUTED DATABASE
# The wires are extracted in a session of their own, since extraction drops the router's patches
# from the database in memory. Timing is then read on that SPEF, and setup is mended, in a
# session with the slow corner alone as sign-off times it, by threshold-voltage swaps that leave
# every wire in place. Before them (ECO_REPAIR=route, the default), slow clock loads, bare input
# ports, slew, setup and hold are repaired with new cells and the changes are routed again, and
# the swaps then read the wires extracted afresh. ECO_REPAIR=swap runs the swaps alone, and
# ECO_REPAIR=0 passes the database through unchanged. When the routed repair leaves any
# violation, a second round (ECO_STEP=reroute) moves the cells beside the supply via stacks
# among them and routes the nets of every violation again.
ECO_REPAIR ?= route
$(PNR)/6_3_eco.odb: $(call content,eco,flow/dic/setup.tcl flow/dic/clock_arrivals.tcl flow/dic/eco.tcl flow/pnr.mk \
                      constraints/func.sdc) $(PNR)/6_2_route.odb
	rm -f $@ $(PNR)/6_2_route.spef $(PNR)/6_3_eco.spef $(PNR)/6_3_eco_drc.rpt $(PNR)/6_3_reroute_drc.rpt
	ECO_STEP=extract $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_extract.log 2>&1 \
	  || { grep -E 'Error' $(PNR)/6_3_extract.log; exit 1; }
	test -s $(PNR)/6_2_route.spef
	ECO_STEP=repair ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_eco.log 2>&1 \
	  || { grep -E '^eco:|Error' $(PNR)/6_3_eco.log; exit 1; }
	grep -E '^eco:|Number of violations' $(PNR)/6_3_eco.log | tail -3
	if [ "$(ECO_REPAIR)" = route ] && grep -q '^violation type:' $(PNR)/6_3_eco_drc.rpt; then \
	  ECO_STEP=reroute $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_reroute.log 2>&1 \
	    || { grep -E '^eco:|Error' $(PNR)/6_3_reroute.log; exit 1; }; \
	  grep -E '^eco:|Number of violations' $(PNR)/6_3_reroute.log | tail -3; \
	fi
	if [ "$(ECO_REPAIR)" = route ]; then \
	  ECO_STEP=extract_repaired $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_extract_repaired.log 2>&1 \
	    || { grep -E 'Error' $(PNR)/6_3_extract_repaired.log; exit 1; }; \
	else cp $(PNR)/6_2_route.spef $(PNR)/6_3_eco.spef; fi
	test -s $(PNR)/6_3_eco.spef
	[ "$(ECO_REPAIR)" = 0 ] || ECO_STEP=swap $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_swap.log 2>&1 \
	  || { grep -E '^eco:|Error' $(PNR)/6_3_swap.log; exit 1; }
	[ "$(ECO_REPAIR)" = 0 ] || grep '^eco:' $(PNR)/6_3_swap.log
	test -f $@

# FILL, FINAL DATABASE AND GDS
$(PNR)/6_final.odb: $(call content,finish,flow/dic/setup.tcl flow/dic/finish.tcl) $(PNR)/6_3_eco.odb
	rm -f $@ $(PNR)/6_final.def $(PNR)/6_final.spef
	$(OPENROAD) flow/dic/finish.tcl > $(PNR)/6_final.log 2>&1
	test -f $@ && test -f $(PNR)/6_final.def && test -f $(PNR)/6_final.spef
	$(MAKE) --no-print-directory stage-reports STAGE=6_final
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$@

$(PNR)/6_final.gds: flow/dic/stream.py $(PNR)/6_final.odb
	rm -f $@
	$(PYTHON_EXE) flow/dic/stream.py $(PNR)/6_final.def $@

$(PNR)/dic_routed.png: flow/dic/picture.py $(PNR)/6_final.odb
	$(PYTHON_EXE) flow/dic/picture.py $(PNR)/6_final.def $@

# STAGE REPORTS
# From 5_cts on, each mode is timed with propagated clocks at both corners, on placement
# estimates or, for 6_final, on the extracted wires. The SPEF is read before the SDC, since the
# SDC picks the reference register of the port budgets by its clock arrival when it is read.
stage-reports:
	for mode in func shift; do \
	  report=$(PNR)/$(STAGE)_$$mode.rpt; \
	  rm -f $$report; \
	  printf '%s\n' 'set stage_input $(PNR)/$(STAGE).odb' 'source flow/dic/setup.tcl' 'set ::clock_tree_built 1' \
	    'if {[file exists $(PNR)/$(STAGE).spef]} {foreach c {slow fast} {read_spef -corner $$c $(PNR)/$(STAGE).spef}}' \
	    "read_sdc constraints/$$mode.sdc" \
	    'if {![file exists $(PNR)/$(STAGE).spef]} {estimate_parasitics -placement}' \
	    "report_corner_slacks $$report" \
	    "report_check_types -max_slew -max_capacitance -max_fanout -violators >> $$report" \
	    "report_clock_skew >> $$report" \
	    "report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $$report" \
	    "report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $$report" \
	    "report_path_groups $$report max" "report_path_groups $$report min" \
	    'report_design_area' \
	    > $(PNR)/$(STAGE)_$$mode.tcl; \
	  $(OPENROAD) $(PNR)/$(STAGE)_$$mode.tcl > $(PNR)/$(STAGE)_$$mode.log 2>&1; \
	  echo "$(STAGE) $$mode:"; grep '^slack' $$report; \
	done

# CLOCK CHECK
# Without arguments it checks the final database on its extracted wires.
CLOCK_DB   ?= $(PNR)/6_final.odb
CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_DB)),$(PNR)/6_final.spef)

check-clocks: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/check_clocks.tcl > $(basename $(CLOCK_DB))_clocks.rpt 2>&1 \
	  || { grep -E 'check_clocks|Error' $(basename $(CLOCK_DB))_clocks.rpt; exit 1; }
	grep -A30 '^check_clocks:' $(basename $(CLOCK_DB))_clocks.rpt

# The power-grid database has no clock tree, so the check must fail on it and say why.
test-check-clocks: $(PNR)/3_pdn.odb
	output=$$(CLOCK_DB=$(PNR)/3_pdn.odb $(OPENROAD) scripts/check_clocks.tcl 2>&1) && exit 1; \
	echo "$$output" | grep 'check_clocks'; \
	[[ "$$output" == *"FAIL check_clocks: clk drives "*" without a clock tree"* ]]

# HAND-OFF VIEWS
# One session for each corner's timing model and SPEF, with the SS session also writing the
# abstract and the netlist, then one for each mode's constraints.
$(VIEWS)/dic.lef: $(call content,views,flow/dic/views.tcl constraints/func.sdc constraints/shift.sdc) $(PNR)/6_final.odb \
                  $(PNR)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS)/func_undriven.sdc
	! grep -q set_driving_cell $(VIEWS)/func_undriven.sdc
	for corner in SS TT FF; do \
	  VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_MODE=model $(OPENROAD) flow/dic/views.tcl > $(VIEWS)/$${corner}_model.log 2>&1; \
	  test -s $(VIEWS)/dic_$$corner.lib && test -s $(VIEWS)/dic_$$corner.spef; \
	done
	for mode in func shift; do \
	  VIEWS_DIR=$(VIEWS) VIEW_CORNER=SS VIEW_MODE=$$mode $(OPENROAD) flow/dic/views.tcl > $(VIEWS)/$${mode}_sdc.log 2>&1; \
	  test -s $(VIEWS)/dic_$$mode.sdc; \
	done
	cp $(PNR)/6_final.gds $(VIEWS)/dic.gds
	test -s $(VIEWS)/dic.v && test -s $@
	ls $(VIEWS)

# The pin order and the technology set-up travel with the views.
$(VIEWS)/pin_order.txt: flow/dic/pin_order.txt $(VIEWS)/dic.lef
	cp $< $@

$(VIEWS)/kit_setup.py: flow/kit_setup.py $(VIEWS)/dic.lef
	cp $< $@

# FLOORPLAN AND SCAN CHECK
# Rows of signoff/pending that name an item let it fail while the work is open.
check-floorplan: $(PNR)/4_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --floorplan $(PNR)/2_floorplan.odb --placed $(PNR)/4_place.odb \
	  --pending signoff/pending

# The case holds the macros alone, with slot bank (1, 4) turned from MY to R0. The check must
# report that bank, and pass the macros once the bank is turned back.
test-check-floorplan: $(BUILD)/kit/kit.tcl
	mkdir -p $(PNR)
	output=$$($(OPENROAD) -python scripts/check_floorplan.py --floorplan tests/cases/check_floorplan_turned.def \
	  --placed tests/cases/check_floorplan_turned.def 2>&1) && exit 1; \
	echo "$$output" | grep 'check_floorplan'; \
	[[ "$$output" == *"FAIL check_floorplan.macros: u_slot_w1_s4.u_ram is R0, planned MY"* ]]
	sed 's/^\(- u_slot_w1_s4\.u_ram .*\) N ;$$/\1 FN ;/' tests/cases/check_floorplan_turned.def > $(PNR)/check_floorplan_restored.def
	output=$$($(OPENROAD) -python scripts/check_floorplan.py --floorplan $(PNR)/check_floorplan_restored.def \
	  --placed $(PNR)/check_floorplan_restored.def 2>&1) || true; \
	echo "$$output" | grep -x 'PASS check_floorplan.macros: 21 macros .*'

.PHONY: floorplan pdn place cts route eco final views place-reports stage-reports picture check-floorplan \
        test-check-floorplan check-clocks test-check-clocks
