# kit update by ECO on the frozen routed database, into $(OUT)/eco
ECO_START ?= $(OUT)/6_final.odb
ECO = $(OUT)/eco
ECO_KIT = $(OUT)/kit
ECO_ENV = ECO_KIT=$(ECO_KIT) ECO_OUT=$(ECO)
ECO_COMMON = eco/load.tcl flow/platform.tcl flow/settings/common.tcl $(ECO_KIT)/stamp
ECO_SETTINGS = eco/settings.tcl flow/settings/cts.tcl flow/settings/route.tcl
ECO_LIBS = $$(cat $(ECO_KIT)/lib_SS.list $(ECO_KIT)/lib_TT.list $(ECO_KIT)/lib_FF.list)
ECO_KIT_FILES = $(addprefix $(ECO_KIT)/,banned.txt setRC.tcl rcx_SS.rules rcx_TT.rules rcx_FF.rules lib_SS.list lib_TT.list lib_FF.list) $(ECO_LIBS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD_GUI ?= openroad -no_init -no_splash -threads $(THREADS) -gui

.PHONY: eco eco-views eco-swap-case
eco: $(ECO)/6_eco_report.txt $(ECO)/6_eco.gds $(ECO)/views/stamp
eco-views: $(ECO)/views/stamp

# banned cells swapped for allowed cells of the same function
$(STAMPS)/eco_swap: $(ECO_START) eco/swap.tcl $(ECO_COMMON) FORCE
	$(call stamp,$(ECO_KIT_FILES))

$(ECO)/1_swap.odb: $(STAMPS)/eco_swap
	@mkdir -p $(ECO)
	$(ECO_ENV) ECO_CORNERS=SS ECO_INPUT=$(ECO_START) ECO_OUTPUT=$@ ECO_REPORT=$(ECO)/1_swap.txt \
	  $(TIMED) $(OPENROAD) eco/swap.tcl 2>&1 | tee $(LOGS)/eco_1_swap.log

# parasitics of the frozen wires on the raised capacitance, and the timing before repair
$(STAMPS)/eco_extract: $(ECO)/1_swap.odb eco/extract.tcl $(ECO_COMMON) FORCE
	$(call stamp,$(ECO_KIT_FILES))

$(ECO)/1_swap_SS.spef: $(STAMPS)/eco_extract
	$(ECO_ENV) ECO_INPUT=$(ECO)/1_swap.odb ECO_SPEF=$(ECO)/1_swap $(TIMED) $(OPENROAD) eco/extract.tcl 2>&1 | tee $(LOGS)/eco_1_extract.log

$(ECO)/1_swap_FF.spef: $(ECO)/1_swap_SS.spef ;

# one corner a session, as sign-off times it, so that the port budgets count from its reference
$(ECO)/1_swap_%.txt: $(ECO)/1_swap_SS.spef eco/report.tcl flow/clock_report.tcl constraints/fmi_%.sdc $(ECO_COMMON)
	rm -f $@
	for corner in SS FF; do \
	  $(ECO_ENV) ECO_CORNERS=$$corner ECO_INPUT=$(ECO)/1_swap.odb ECO_SPEF=$(ECO)/1_swap ECO_SDC=constraints/fmi_$*.sdc ECO_MODE=$* \
	    ECO_REPORT=$(ECO)/1_swap_$*_$$corner.txt $(OPENROAD) eco/report.tcl 2>&1 | tee $(LOGS)/eco_1_report_$*_$$corner.log || exit 1; \
	  cat $(ECO)/1_swap_$*_$$corner.txt >> $@; \
	done

# repair in functional mode at both corners, then shift-mode hold, each up to the
# incremental global route
$(STAMPS)/eco_func: $(ECO)/1_swap_SS.spef eco/eco.tcl flow/decap.tcl flow/clock_fix.tcl flow/clock_report.tcl $(ECO_SETTINGS) $(SDC) $(ECO_COMMON) FORCE
	$(call stamp,$(ECO)/1_swap.odb $(ECO)/1_swap_FF.spef $(ECO_KIT_FILES))

$(ECO)/2_1_func.odb: $(STAMPS)/eco_func
	$(ECO_ENV) ECO_MODE=func ECO_INPUT=$(ECO)/1_swap.odb ECO_SPEF=$(ECO)/1_swap ECO_OUTPUT=$@ ECO_REPORT=$(ECO)/2_1_func.txt \
	  ECO_CHANGED_CELLS=$(ECO)/1_swap_cells.txt ECO_CHANGED_NETS=$(ECO)/1_swap_nets.txt \
	  $(TIMED) $(OPENROAD) eco/eco.tcl 2>&1 | tee $(LOGS)/eco_2_1_func.log

$(STAMPS)/eco_shift: $(ECO)/2_1_func.odb eco/eco.tcl $(ECO_SETTINGS) $(SDC) $(ECO_COMMON) FORCE
	$(call stamp,$(ECO)/1_swap_SS.spef $(ECO)/1_swap_FF.spef $(ECO_KIT_FILES))

$(ECO)/2_repair.odb: $(STAMPS)/eco_shift
	$(ECO_ENV) ECO_MODE=shift ECO_INPUT=$(ECO)/2_1_func.odb ECO_SPEF=$(ECO)/1_swap ECO_OUTPUT=$@ ECO_REPORT=$(ECO)/2_repair.txt \
	  ECO_CHANGED_CELLS=$(ECO)/2_1_func_cells.txt ECO_CHANGED_NETS=$(ECO)/2_1_func_nets.txt ECO_ESTIMATED_NETS=$(ECO)/2_1_func_estimated.txt \
	  $(TIMED) $(OPENROAD) eco/eco.tcl 2>&1 | tee $(LOGS)/eco_2_2_shift.log

# fill and detailed route
$(STAMPS)/eco_route: $(ECO)/2_repair.odb eco/route.tcl flow/decap.tcl flow/reroute.tcl $(ECO_SETTINGS) $(ECO_COMMON) FORCE
	$(call stamp,$(ECO)/2_1_func_decaps.txt $(ECO_KIT_FILES))

$(ECO)/3_route.odb: $(STAMPS)/eco_route
	$(ECO_ENV) ECO_INPUT=$(ECO)/2_repair.odb ECO_DECAPS=$(ECO)/2_1_func_decaps.txt ECO_OUTPUT=$@ $(TIMED) $(OPENROAD) eco/route.tcl 2>&1 | tee $(LOGS)/eco_3_route.log

# the last setup repair, by threshold flavour alone on the routed extraction at SS, which keeps
# every wire (eco/trim.tcl, flow/vt_trim.tcl)
$(STAMPS)/eco_trim: $(ECO)/3_route.odb eco/extract.tcl eco/trim.tcl flow/vt_trim.tcl flow/clock_report.tcl $(ECO_SETTINGS) $(SDC) $(ECO_COMMON) FORCE
	$(call stamp,$(ECO_KIT_FILES))

$(ECO)/3_trim.odb: $(STAMPS)/eco_trim
	rm -f $(ECO)/3_trim_guard.txt $(ECO)/3_trim_swaps.txt
	$(ECO_ENV) ECO_CORNERS="SS FF" ECO_INPUT=$(ECO)/3_route.odb ECO_SPEF=$(ECO)/3_route $(TIMED) $(OPENROAD) eco/extract.tcl 2>&1 | tee $(LOGS)/eco_3_extract.log
	$(ECO_ENV) ECO_CORNERS=FF ECO_TRIM_STEP=guard ECO_INPUT=$(ECO)/3_route.odb ECO_SPEF=$(ECO)/3_route ECO_OUTPUT=$@ \
	  $(TIMED) $(OPENROAD) eco/trim.tcl 2>&1 | tee $(LOGS)/eco_3_trim_guard.log
	@test -f $(ECO)/3_trim_guard.txt
	$(ECO_ENV) ECO_CORNERS=SS ECO_TRIM_STEP=trim ECO_INPUT=$(ECO)/3_route.odb ECO_SPEF=$(ECO)/3_route ECO_OUTPUT=$@ \
	  $(TIMED) $(OPENROAD) eco/trim.tcl 2>&1 | tee $(LOGS)/eco_3_trim.log
	@test -s $(ECO)/3_trim.txt && test -f $(ECO)/3_trim_swaps.txt
	$(ECO_ENV) ECO_CORNERS=SS ECO_TRIM_STEP=apply ECO_INPUT=$(ECO)/3_route.odb ECO_OUTPUT=$@ \
	  $(TIMED) $(OPENROAD) eco/trim.tcl 2>&1 | tee $(LOGS)/eco_3_trim_apply.log

# database, DEF, netlist and parasitics of every corner
$(STAMPS)/eco_final: $(ECO)/3_trim.odb eco/final.tcl $(ECO_SETTINGS) $(ECO_COMMON) FORCE
	$(call stamp,$(ECO_KIT_FILES))

$(ECO)/6_eco.odb: $(STAMPS)/eco_final
	$(ECO_ENV) ECO_CORNERS="SS TT FF" ECO_INPUT=$(ECO)/3_trim.odb ECO_OUTPUT=$@ \
	  $(TIMED) $(OPENROAD) eco/final.tcl 2>&1 | tee $(LOGS)/eco_6_final.log

$(ECO)/6_eco.v $(ECO)/6_eco.def $(ECO)/6_eco.lefs $(ECO)/6_eco_SS.spef $(ECO)/6_eco_TT.spef $(ECO)/6_eco_FF.spef: $(ECO)/6_eco.odb ;

$(ECO)/6_eco_%.txt: $(ECO)/6_eco_SS.spef eco/report.tcl flow/clock_report.tcl constraints/fmi_%.sdc $(ECO_COMMON)
	rm -f $@
	for corner in SS FF; do \
	  $(ECO_ENV) ECO_CORNERS=$$corner ECO_INPUT=$(ECO)/6_eco.odb ECO_SPEF=$(ECO)/6_eco ECO_SDC=constraints/fmi_$*.sdc ECO_MODE=$* \
	    ECO_REPORT=$(ECO)/6_eco_$*_$$corner.txt $(OPENROAD) eco/report.tcl 2>&1 | tee $(LOGS)/eco_6_report_$*_$$corner.log || exit 1; \
	  cat $(ECO)/6_eco_$*_$$corner.txt >> $@; \
	done

# flow/gds.py reads fixed names in its output folder, so it runs in a folder of links
# to the ECO's DEF and LEF list
$(STAMPS)/eco_gds: $(ECO)/6_eco.odb flow/gds.py FORCE
	$(call stamp,$(ECO)/6_eco.def $(ECO)/6_eco.lefs)

$(ECO)/6_eco.gds: $(STAMPS)/eco_gds
	rm -rf $(ECO)/gds_merge && mkdir -p $(ECO)/gds_merge
	ln -s ../6_eco.def $(ECO)/gds_merge/6_final.def
	ln -s ../6_eco.lefs $(ECO)/gds_merge/6_final.lefs
	FLOW_OUT=$(ECO)/gds_merge $(TIMED) $(KLAYOUT_PYTHON) flow/gds.py 2>&1 | tee $(LOGS)/eco_6_gds.log
	mv $(ECO)/gds_merge/6_final.gds $@
	FLOW_INPUT=eco/6_eco.odb FLOW_IMAGE=$(ECO)/6_eco.png $(OPENROAD_GUI) flow/route_image.tcl > $(LOGS)/eco_6_image.log 2>&1
	@test -s $(ECO)/6_eco.png

# swaps, repairs, slack before and after, router violations and what moved
$(ECO)/6_eco_report.txt: $(ECO)/6_eco.odb $(ECO)/1_swap_func.txt $(ECO)/1_swap_shift.txt $(ECO)/6_eco_func.txt $(ECO)/6_eco_shift.txt eco/summary.py
	$(OPENROAD_PYTHON) eco/summary.py --start $(ECO_START) --eco $(ECO) 2>&1 | tee $(LOGS)/eco_summary.log
	@test -s $@

# hand-off views: Liberty one corner a session on the modified views, abstract, netlist,
# parasitics, GDS, SDC by mode, the corners side by side
$(STAMPS)/eco_views: $(ECO)/6_eco.gds eco/views.tcl flow/abstract.tcl flow/view_sdc.tcl flow/settings/cts.tcl flow/settings/floorplan.tcl $(ECO_COMMON) FORCE
	$(call stamp,$(ECO)/6_eco.odb $(ECO)/6_eco_SS.spef $(ECO)/6_eco_TT.spef $(ECO)/6_eco_FF.spef $(ECO_KIT_FILES))

$(ECO)/views/stamp: $(STAMPS)/eco_views
	@mkdir -p $(ECO)/views
	pids=""; for corner in SS TT FF; do \
	  ( $(ECO_ENV) ECO_CORNERS=$$corner ECO_INPUT=$(ECO)/6_eco.odb $(TIMED) $(VIEW_OPENROAD) eco/views.tcl \
	      > $(LOGS)/eco_7_views_$$corner.log 2>&1 || exit 1; \
	    for mode in func shift; do \
	      $(ECO_ENV) ECO_CORNERS=$$corner ECO_INPUT=$(ECO)/6_eco.odb FLOW_MODE=$$mode $(TIMED) $(VIEW_OPENROAD) flow/view_sdc.tcl \
	        > $(LOGS)/eco_7_view_sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 2 $(LOGS)/eco_7_views_*.log $(LOGS)/eco_7_view_sdc_*.log; exit $$status
	@for corner in SS TT FF; do \
	  for mode in func shift; do \
	    test -s $(ECO)/views/fmi_$${mode}_$$corner.sdc || { echo "eco views: fmi_$${mode}_$$corner.sdc is missing"; exit 1; }; \
	  done; \
	done
	cp $(ECO)/6_eco.gds $(ECO)/views/fmi.gds
	cp $(ECO)/6_eco.v $(ECO)/views/fmi.v
	for corner in SS TT FF; do cp $(ECO)/6_eco_$$corner.spef $(ECO)/views/fmi_$$corner.spef; done
	cp constraints/fmi_func.sdc constraints/fmi_shift.sdc $(ECO)/views/
	@test -s $(ECO)/views/fmi.lef
	@date > $@

# Each case makes a copy of the frozen database with banned cells planted in it, and the
# swap must give every line that the case expects, and pass or stop as it says.
eco-swap-case: $(ECO_START) $(ECO_KIT)/stamp
	@mkdir -p $(ECO)/case $(LOGS)
	@for case in tests/cases/eco/swap/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  outcome=$$(sed -n 's/^# swap: //p' $$case); \
	  if [ -z "$$outcome" ] || ! grep -q '^# expected: ' $$case; then echo "eco-swap-case: $$case states no outcome or expected line"; exit 1; fi; \
	  ECO_INPUT=$(ECO_START) ECO_OUTPUT=$(ECO)/case/$${name}_planted.odb $(OPENROAD) $$case > $(LOGS)/eco_case_$$name.log 2>&1 || \
	    { cat $(LOGS)/eco_case_$$name.log; echo "eco-swap-case: $$case made no copy"; exit 1; }; \
	  rm -f $(ECO)/case/$${name}_swap.txt; \
	  if $(ECO_ENV) ECO_CORNERS=SS ECO_INPUT=$(ECO)/case/$${name}_planted.odb ECO_OUTPUT=$(ECO)/case/$${name}_swapped.odb \
	    ECO_REPORT=$(ECO)/case/$${name}_swap.txt $(OPENROAD) eco/swap.tcl >> $(LOGS)/eco_case_$$name.log 2>&1; then result=passes; else result=fails; fi; \
	  if [ "$$result" != "$$outcome" ]; then tail $(LOGS)/eco_case_$$name.log; echo "eco-swap-case: the swap $$result on $$case, but the case says it $$outcome"; exit 1; fi; \
	  sed -n 's/^# expected: //p' $$case | while read -r line; do \
	    grep -qxF -- "$$line" $(ECO)/case/$${name}_swap.txt || { cat $(ECO)/case/$${name}_swap.txt; echo "eco-swap-case: $$case did not give '$$line'"; exit 1; }; \
	  done || exit 1; \
	  echo "eco-swap-case: the swap $$result on $$case as it must"; \
	done
