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
views: $(VIEWS)/dic.sha256

$(PNR)/2_floorplan.odb: $(call content,floorplan,flow/dic/setup.tcl flow/dic/floorplan.tcl flow/dic/pin_order.txt) \
                        $(BUILD)/synth/dic.v $(BUILD)/kit/kit.tcl
	rm -f $@
	mkdir -p $(PNR)
	$(OPENROAD) flow/dic/floorplan.tcl 2>&1 | tee $(PNR)/2_floorplan.log | grep '^floorplan:'
	test -f $@

# A stack that pdngen removes (PDN-0195) or a rail left unconnected (PDN-0178) fails the stage.
$(PNR)/3_pdn.odb: $(call content,pdn,flow/dic/setup.tcl flow/dic/pdn.tcl) $(PNR)/2_floorplan.odb
	rm -f $@
	$(OPENROAD) flow/dic/pdn.tcl > $(PNR)/3_pdn.log 2>&1
	test $$(grep -c 'PSM-0040' $(PNR)/3_pdn.log) -eq 2
	! grep -E 'PDN-0(178|179|195)' $(PNR)/3_pdn.log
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
$(PNR)/5_cts.odb: $(call content,cts,flow/dic/setup.tcl flow/dic/clock.tcl flow/dic/clock_arrivals.tcl flow/dic/repairs.tcl \
                      constraints/func.sdc) $(PNR)/4_place.odb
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
# every wire in place. Before them (ECO_REPAIR=route, the default), where the routed wires leave
# a router violation, a hold miss, a port register off the mean, a slow clock load, a bare input
# port or a slew or load violation, these are repaired with new cells and the changes are routed
# again, and the swaps then read the wires extracted afresh. ECO_REPAIR=swap runs the swaps alone, and
# ECO_REPAIR=0 passes the database through unchanged. When a routed repair leaves any router
# violation, a reroute (ECO_STEP=reroute) moves the cells beside the supply via stacks among
# them and routes the nets of every violation again. A second routed repair (ECO_ROUND=2) reads
# the fresh extraction and mends what the first one's new wires left, and its changes are
# extracted again before the swaps.
ECO_REPAIR ?= route
ECO_ROUTED := $(PNR)/6_3_eco_drc.rpt $(PNR)/6_3_reroute_drc.rpt $(PNR)/6_3_eco2_drc.rpt $(PNR)/6_3_reroute2_drc.rpt

# $(call eco_round,ROUND,DRC_IN,SUFFIX): a routed repair, a reroute when it leaves router
# violations, and the extraction of the result
define eco_round
	ECO_STEP=repair ECO_ROUND=$(1) ECO_REPAIR=route ECO_DRC_IN=$(2) ECO_DRC_OUT=$(PNR)/6_3_eco$(3)_drc.rpt \
	  $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_eco$(3).log 2>&1 \
	  || { grep -E '^eco:|Error' $(PNR)/6_3_eco$(3).log; exit 1; }
	grep -E '^eco:|Number of violations' $(PNR)/6_3_eco$(3).log | tail -3
	if grep -q '^eco: routed repair for nothing' $(PNR)/6_3_eco$(3).log; then \
	  echo "eco: round $(1) repairs nothing"; \
	else \
	  if grep -q '^violation type:' $(PNR)/6_3_eco$(3)_drc.rpt; then \
	    ECO_STEP=reroute ECO_DRC_IN=$(PNR)/6_3_eco$(3)_drc.rpt ECO_DRC_OUT=$(PNR)/6_3_reroute$(3)_drc.rpt \
	      $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_reroute$(3).log 2>&1 \
	      || { grep -E '^eco:|Error' $(PNR)/6_3_reroute$(3).log; exit 1; }; \
	    grep -E '^eco:|Number of violations' $(PNR)/6_3_reroute$(3).log | tail -3; \
	  fi; \
	  ECO_STEP=extract_repaired $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_extract_repaired$(3).log 2>&1 \
	    || { grep -E 'Error' $(PNR)/6_3_extract_repaired$(3).log; exit 1; }; \
	fi
endef

$(PNR)/6_3_eco.odb: $(call content,eco,flow/dic/setup.tcl flow/dic/clock_arrivals.tcl flow/dic/repairs.tcl flow/dic/eco.tcl flow/pnr.mk \
                      constraints/func.sdc) $(PNR)/6_2_route.odb
	rm -f $@ $(PNR)/6_2_route.spef $(PNR)/6_3_eco.spef $(ECO_ROUTED)
	ECO_STEP=extract $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_extract.log 2>&1 \
	  || { grep -E 'Error' $(PNR)/6_3_extract.log; exit 1; }
	test -s $(PNR)/6_2_route.spef
ifeq ($(ECO_REPAIR),route)
	cp $(PNR)/6_2_route.odb $@
	cp $(PNR)/6_2_route.spef $(PNR)/6_3_eco.spef
	$(call eco_round,1,$(PNR)/6_2_route_drc.rpt,)
	$(call eco_round,2,$$(ls -t $(PNR)/6_2_route_drc.rpt $(PNR)/6_3_eco_drc.rpt $(PNR)/6_3_reroute_drc.rpt 2>/dev/null | head -1),2)
else
	ECO_STEP=repair ECO_REPAIR=$(ECO_REPAIR) ECO_DRC_IN=$(PNR)/6_2_route_drc.rpt ECO_DRC_OUT=$(PNR)/6_3_eco_drc.rpt \
	  $(OPENROAD) flow/dic/eco.tcl > $(PNR)/6_3_eco.log 2>&1 \
	  || { grep -E '^eco:|Error' $(PNR)/6_3_eco.log; exit 1; }
	cp $(PNR)/6_2_route.spef $(PNR)/6_3_eco.spef
endif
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

# With no allowance left for the clock arrivals, the rst_n budget must fail on the final database.
test-check-clocks-budget: $(PNR)/6_final.odb
	output=$$(CLOCK_DB=$(PNR)/6_final.odb CLOCK_SPEF=$(PNR)/6_final.spef CLOCK_RESET_ALLOWANCE=-1000 \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1) && exit 1; \
	echo "$$output" | grep 'rst_n budget'; \
	[[ "$$output" == *"FAIL check_clocks: rst_n budget at slow: clock arrivals take "*" ps, allowed -1000.00"* ]]

# HAND-OFF VIEWS
# One session for each corner's timing model of each mode, with the SS session of func also
# writing the abstract, the netlist and the SRAM list, then one for each mode's constraints. The
# set is then checked, and the checksum list is written last, so that it only ever stands for a
# checked set. VIEWS_FINAL names the final database, whose GDS and SPEF sit beside it and the
# scan chain list in its folder.
#
# The shift model is written with scan_en free and test_mode held at 1. A port held by case
# analysis gets no arc, and the core needs the setup and hold of scan_en to time the change
# between shift and capture. With scan_en free the D inputs of the scan flip-flops are timed
# beside their scan inputs, so the functional ports keep arcs in this model that belong to
# capture rather than shift.
VIEWS_FINAL ?= $(PNR)/6_final
VIEWS_SET   := dic.gds dic_srams.txt dic.lef dic.v scan_chains.txt dic_SS.lib dic_TT.lib dic_FF.lib \
               dic_shift_SS.lib dic_shift_TT.lib dic_shift_FF.lib dic_SS.spef dic_TT.spef dic_FF.spef \
               dic_func.sdc dic_shift.sdc clock_latency_SS.txt clock_latency_TT.txt clock_latency_FF.txt \
               pin_order.txt kit_setup.py
VIEWS_TCL   := VIEWS_DIR=$(VIEWS) VIEWS_FINAL=$(VIEWS_FINAL) $(OPENROAD) flow/dic/views.tcl

$(VIEWS)/dic.sha256: $(call content,views,flow/dic/views.tcl flow/dic/clock_arrivals.tcl flow/dic/stream.py \
                       flow/dic/pin_order.txt flow/kit_setup.py constraints/func.sdc constraints/shift.sdc) \
                     $(VIEWS_FINAL).odb $(VIEWS_FINAL).gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for file in $(VIEWS_FINAL).odb $(VIEWS_FINAL).gds $(VIEWS_FINAL).spef $(dir $(VIEWS_FINAL))scan_chains.txt; do \
	  test -s $$file || { echo "views: missing $$file"; exit 1; }; \
	done
	cp $(VIEWS_FINAL).gds $(VIEWS)/dic.gds
	for corner in SS TT FF; do cp $(VIEWS_FINAL).spef $(VIEWS)/dic_$$corner.spef; done
	cp $(dir $(VIEWS_FINAL))scan_chains.txt flow/dic/pin_order.txt flow/kit_setup.py $(VIEWS)/
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS)/func_model.sdc
	! grep -q set_driving_cell $(VIEWS)/func_model.sdc
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' constraints/shift.sdc \
	  > $(VIEWS)/shift_model.sdc
	! grep -qE 'set_driving_cell|get_ports scan_en' $(VIEWS)/shift_model.sdc
	grep -qx 'set_case_analysis 1 \[get_ports test_mode\]' $(VIEWS)/shift_model.sdc
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(VIEWS)/model_$${mode}_$$corner.log; \
	    VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_TCL) > $$log 2>&1 \
	      || { grep -E 'Error' $$log; exit 1; }; \
	  done; \
	done
	for mode in func shift; do \
	  VIEW_STEP=constraints VIEW_MODE=$$mode $(VIEWS_TCL) > $(VIEWS)/constraints_$$mode.log 2>&1 \
	    || { grep -E 'Error' $(VIEWS)/constraints_$$mode.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory check-views VIEWS=$(VIEWS) VIEWS_FINAL=$(VIEWS_FINAL)
	cd $(VIEWS) && sha256sum $(VIEWS_SET) > dic.sha256

# VIEWS CHECK
# Every file of the set must be there. The GDS must hold the SRAMs as placed, the abstract every
# pin, supply strap and occupied layer of the database, and the pins on each edge in the order of
# the pin order. The timing models of each mode must hold the same arcs at every corner, with the
# fast clock to output below the slow one on every arc, and the shift models an arc from each scan
# input and scan_en to its clock and from the clock to each scan output. The netlist, the SPEF and
# each mode's SDC are read in a session of their own without any warning, and the netlist must
# hold every flip-flop of the scan chains. The technology set-up is the script that made the kit,
# and the kit holds no SLVT cell.
check-views:
	for file in $(VIEWS_SET); do test -s $(VIEWS)/$$file || { echo "views: missing $$file"; exit 1; }; done
	$(PYTHON_EXE) flow/dic/stream.py check $(VIEWS)/dic.gds $(VIEWS)/dic_srams.txt
	VIEW_STEP=check $(VIEWS_TCL) > $(VIEWS)/check.log 2>&1 || { grep -E '^FAIL|Error' $(VIEWS)/check.log; exit 1; }
	grep '^views:' $(VIEWS)/check.log
	for corner in SS TT FF; do grep -q '^\*DESIGN "dic"' $(VIEWS)/dic_$$corner.spef; done
	for mode in func shift; do \
	  log=$(VIEWS)/read_$$mode.log; \
	  VIEW_STEP=read VIEW_MODE=$$mode $(VIEWS_TCL) > $$log 2>&1 || { grep -E '^FAIL|Error' $$log; exit 1; }; \
	  ! sed -n '/^views: reading dic.v/,/^views: read dic_/p' $$log | grep -E 'WARNING|ERROR|Error'; \
	  grep -E '^views:|^worst' $$log; \
	done
	cmp flow/kit_setup.py $(VIEWS)/kit_setup.py
	$(PYTHON_EXE) -c 'import ast, sys; ast.parse(open(sys.argv[1]).read())' $(VIEWS)/kit_setup.py
	! grep -lE '^\s*cell\s*\(\s*"?\w+_SL"?\s*\)' $(BUILD)/kit/lib/*.lib
	echo "views: $(VIEWS) passes"

# Each case is a copy of the views, linked file by file, with one timing model changed, on which
# check-views must fail with the line given. The cases need the views and the final database only.
VIEWS_CASES := $(BUILD)/views_cases

# $(call untimed,PIN): a sed command that takes every timing group of PIN out of a model
untimed = sed -i '/^    pin("$(1)")/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}'

# $(call views_case,NAME,EDIT,PATTERN): the case NAME, made by the shell command EDIT in its copy,
# whose check output must match the shell pattern PATTERN
define views_case
	rm -rf $(VIEWS_CASES)/$(1)
	mkdir -p $(VIEWS_CASES)/$(1)
	for file in $(VIEWS_SET); do ln -s $(abspath $(VIEWS))/$$file $(VIEWS_CASES)/$(1)/; done
	cd $(VIEWS_CASES)/$(1) && $(2)
	output=$$($(MAKE) --no-print-directory check-views VIEWS=$(VIEWS_CASES)/$(1) 2>&1) && exit 1; \
	echo "$(1):"; echo "$$output" | grep '^FAIL'; \
	[[ "$$output" == $(3) ]]
endef

test-check-views:
	for file in $(VIEWS_SET); do test -s $(VIEWS)/$$file || { echo "views: missing $$file"; exit 1; }; done
	test -s $(VIEWS_FINAL).odb
	$(call views_case,shift_FF_from_SS,sed 's/^library (dic_shift_SS)/library (dic_shift_FF)/' dic_shift_SS.lib \
	  > FF.lib && mv FF.lib dic_shift_FF.lib,\
	  *"FAIL views: "*" clock-to-output arcs of dic_shift_FF.lib are not below dic_shift_SS.lib"*)
	$(call views_case,shift_TT_without_fill_valid,$(call untimed,fill_valid) dic_shift_TT.lib,\
	  *"FAIL views: dic_shift_TT.lib has "*" arcs"*" not those of dic_shift_SS.lib"*)
	$(call views_case,shift_without_scan_in_3,$(call untimed,scan_in\[3\]) dic_shift_??.lib,\
	  *"FAIL views: dic_shift_SS.lib has no setup arc from scan_in[3] to clk"*)
	$(call views_case,shift_without_scan_en,$(call untimed,scan_en) dic_shift_??.lib,\
	  *"FAIL views: dic_shift_FF.lib has no hold arc from scan_en to hclk"*)
	$(call views_case,shift_without_scan_out_7,$(call untimed,scan_out\[7\]) dic_shift_??.lib,\
	  *"FAIL views: dic_shift_TT.lib has no clock-to-output arc from hclk to scan_out[7]"*)
	$(call views_case,shift_with_test_mode_free,\
	  sed -i 's/^    pin("scan_en")/    pin("test_mode")/' dic_shift_??.lib,\
	  *"FAIL views: dic_shift_SS.lib has "*" arcs of test_mode"*)
	rm -rf $(VIEWS_CASES)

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
        test-check-floorplan check-clocks test-check-clocks test-check-clocks-budget check-views test-check-views
