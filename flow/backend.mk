# clock tree, routing, fill, GDS and hand-off views
BACKEND = flow/load_corners.tcl flow/clock_report.tcl flow/settings/cts.tcl $(SDC) $(COMMON)
CTS_INPUT ?= 3_place.odb
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD_GUI ?= openroad -no_init -no_splash -threads $(THREADS) -gui

.PHONY: cts global-route detail-route final route views
cts: $(OUT)/4_cts_report.txt
global-route: $(OUT)/5_1_grt.png $(OUT)/5_1_grt_m6_columns.txt
detail-route: $(OUT)/5_4_shift.odb
final: $(OUT)/6_final_func.txt
route: $(OUT)/6_final.gds $(OUT)/6_final_func.txt
views: $(OUT)/views/stamp

# clock tree
$(STAMPS)/tree: $(OUT)/$(CTS_INPUT) flow/cts.tcl flow/clock_gates.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/4_1_tree.odb: $(STAMPS)/tree
	FLOW_INPUT=$(CTS_INPUT) $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# scan chains reordered by clock leaf
$(STAMPS)/reorder: $(OUT)/4_1_tree.odb $(OUT)/3_2_chains.odb flow/scan_reorder.py FORCE
	$(call stamp,$(OUT)/3_2_chains.json)

$(OUT)/4_2_chains.odb: $(STAMPS)/reorder
	FLOW_INPUT=4_1_tree.odb $(TIMED) $(OPENROAD_PYTHON) flow/scan_reorder.py 2>&1 | tee $(LOGS)/4_2_reorder.log

# repair at both corners, then hold in shift mode in a session of its own
$(STAMPS)/cts: $(OUT)/4_2_chains.odb flow/cts_repair.tcl flow/shift_hold.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/4_cts.odb: $(STAMPS)/cts
	FLOW_INPUT=4_2_chains.odb $(TIMED) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_3_repair.log
	FLOW_INPUT=4_3_repair.odb FLOW_OUTPUT=4_cts.odb $(TIMED) $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/4_4_shift_hold.log

$(OUT)/4_cts_report.txt: $(OUT)/4_cts.odb flow/report.tcl $(BACKEND)
	FLOW_INPUT=4_cts.odb FLOW_PARASITICS=placement FLOW_REPORT=$@ $(TIMED) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/4_4_cts_report.log

# global route with repair on its parasitics
$(STAMPS)/grt: $(OUT)/4_cts.odb flow/global_route.tcl flow/clock_gates.tcl flow/clock_remove.tcl flow/settings/route.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/5_1_grt.odb: $(STAMPS)/grt
	FLOW_INPUT=4_cts.odb FLOW_GRT_PART=balance $(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt_balance.log
	FLOW_INPUT=5_1_grt_balanced.odb FLOW_GRT_PART=repair $(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(OUT)/5_1_grt.png: $(OUT)/5_1_grt.odb flow/route_image.tcl flow/settings/route.tcl
	FLOW_INPUT=5_1_grt.odb FLOW_IMAGE=$@ $(OPENROAD_GUI) flow/route_image.tcl > $(LOGS)/5_1_grt_image.log 2>&1
	@test -s $@

# M6 use across the two 64x256 macro columns, from the global route's guides
$(OUT)/5_1_grt_m6_columns.txt: $(OUT)/5_1_grt.odb flow/route_usage.py
	FLOW_INPUT=5_1_grt.odb $(OPENROAD_PYTHON) flow/route_usage.py 2>&1 | tee $(LOGS)/5_1_grt_m6_columns.log
	@test -s $@

# detailed route, after decap and filler
$(STAMPS)/route: $(OUT)/5_1_grt.odb flow/detail_route.tcl flow/settings/route.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/5_2_route.odb: $(STAMPS)/route
	FLOW_INPUT=5_1_grt.odb $(TIMED) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# repair on the routed database's extracted parasitics, with the changed nets routed again
$(STAMPS)/route_repair: $(OUT)/5_2_route.odb flow/extract.tcl flow/route_repair.tcl flow/clock_fix.tcl flow/clock_gates.tcl flow/clock_remove.tcl flow/decap.tcl flow/reroute.tcl flow/report.tcl flow/settings/route.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/5_3_repair.odb: $(STAMPS)/route_repair
	FLOW_INPUT=5_2_route.odb FLOW_SPEF=5_2_route.spef $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_3_extract.log
	FLOW_INPUT=5_2_route.odb FLOW_SPEF=5_2_route.spef FLOW_MODE=func FLOW_OUTPUT=5_3_repair.odb \
	  $(TIMED) $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_3_repair.log
	FLOW_INPUT=5_3_repair.odb FLOW_SPEF=5_3_repair.spef $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_3_extract_after.log
	FLOW_INPUT=5_3_repair.odb FLOW_PARASITICS=routed FLOW_SPEF=5_3_repair.spef FLOW_REPORT=$(OUT)/5_3_repair_func.txt \
	  $(TIMED) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/5_3_report_func.log

$(OUT)/5_3_repair.spef $(OUT)/5_3_repair_func.txt: $(OUT)/5_3_repair.odb ;

# hold in shift mode on the repaired database's own extraction
$(STAMPS)/shift_repair: $(OUT)/5_3_repair.odb $(OUT)/5_3_repair.spef flow/extract.tcl flow/route_repair.tcl flow/clock_fix.tcl flow/clock_gates.tcl flow/clock_remove.tcl flow/decap.tcl flow/reroute.tcl flow/settings/route.tcl $(BACKEND) FORCE
	$(stamp)

# the repair stage above extracted its own output, so that its figures after routing are reported
$(OUT)/5_4_shift.odb: $(STAMPS)/shift_repair
	FLOW_INPUT=5_3_repair.odb FLOW_SPEF=5_3_repair.spef FLOW_MODE=shift FLOW_OUTPUT=5_4_shift.odb \
	  $(TIMED) $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_4_shift.log

# slew and capacitance repaired on the routed extraction after the last route of the whole block,
# only where a pin is over its limit (flow/route_repair.tcl, slew pass); otherwise unchanged
$(STAMPS)/slew_repair: $(OUT)/5_4_shift.odb flow/extract.tcl flow/route_repair.tcl flow/decap.tcl flow/reroute.tcl flow/settings/route.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/5_5_slew.odb: $(STAMPS)/slew_repair
	FLOW_INPUT=5_4_shift.odb FLOW_SPEF=5_4_shift.spef $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_5_extract.log
	FLOW_INPUT=5_4_shift.odb FLOW_SPEF=5_4_shift.spef FLOW_MODE=slew FLOW_OUTPUT=5_5_slew.odb \
	  $(TIMED) $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_5_slew.log
	@test -s $(OUT)/5_5_slew_over.txt

# the last setup repair, by threshold flavour alone on the routed extraction at SS, which keeps
# every wire (flow/trim.tcl, flow/vt_trim.tcl)
$(STAMPS)/trim: $(OUT)/5_5_slew.odb flow/extract.tcl flow/trim.tcl flow/vt_trim.tcl flow/settings/route.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/5_6_trim.odb: $(STAMPS)/trim
	rm -f $(OUT)/5_6_trim_guard.txt $(OUT)/5_6_trim_swaps.txt
	FLOW_INPUT=5_5_slew.odb FLOW_SPEF=5_5_slew.spef $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_6_extract.log
	FLOW_INPUT=5_5_slew.odb FLOW_SPEF=5_5_slew.spef FLOW_CORNERS=FF FLOW_TRIM_STEP=guard FLOW_OUTPUT=5_6_trim.odb \
	  $(TIMED) $(OPENROAD) flow/trim.tcl 2>&1 | tee $(LOGS)/5_6_trim_guard.log
	@test -f $(OUT)/5_6_trim_guard.txt
	FLOW_INPUT=5_5_slew.odb FLOW_SPEF=5_5_slew.spef FLOW_CORNERS=SS FLOW_TRIM_STEP=trim FLOW_OUTPUT=5_6_trim.odb \
	  $(TIMED) $(OPENROAD) flow/trim.tcl 2>&1 | tee $(LOGS)/5_6_trim.log
	@test -s $(OUT)/5_6_trim.txt && test -f $(OUT)/5_6_trim_swaps.txt
	FLOW_INPUT=5_5_slew.odb FLOW_CORNERS=SS FLOW_TRIM_STEP=apply FLOW_OUTPUT=5_6_trim.odb \
	  $(TIMED) $(OPENROAD) flow/trim.tcl 2>&1 | tee $(LOGS)/5_6_trim_apply.log

# final database, netlist, DEF and parasitics
$(STAMPS)/final: $(OUT)/5_6_trim.odb flow/final.tcl flow/settings/route.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/6_final.odb: $(STAMPS)/final
	FLOW_INPUT=5_6_trim.odb $(TIMED) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_1_final.log

$(OUT)/6_final.v $(OUT)/6_final.def $(OUT)/6_final_SS.spef $(OUT)/6_final_FF.spef: $(OUT)/6_final.odb ;

# Timing on the extracted parasitics with the committed SDC of each mode, shift with scan_en free,
# one corner a session as sign-off times it, so that the port budgets count from the register
# nearest the mean at that corner (flow/load_corners.tcl, flow_sdc_ideal).
REPORT_CORNERS = SS TT FF
$(OUT)/6_final_func.txt: $(OUT)/6_final.odb flow/report.tcl $(BACKEND)
	@pids=""; \
	for mode in func shift; do \
	  for corner in $(REPORT_CORNERS); do \
	    free=$$([ $$mode = shift ] && echo 1); \
	    env FLOW_INPUT=6_final.odb FLOW_CORNERS=$$corner FLOW_PARASITICS=extracted FLOW_SDC=constraints/fmi_$$mode.sdc \
	      $${free:+FLOW_FREE_SCAN_EN=1} FLOW_REPORT=$(OUT)/6_final_$${mode}_$$corner.txt \
	      $(OPENROAD) flow/report.tcl > $(LOGS)/6_2_report_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ] || { tail $(LOGS)/6_2_report_*.log; echo "final report: a corner failed"; exit 1; }
	for mode in shift func; do \
	  rm -f $(OUT)/6_final_$$mode.txt; \
	  for corner in $(REPORT_CORNERS); do cat $(OUT)/6_final_$${mode}_$$corner.txt >> $(OUT)/6_final_$$mode.txt; done; \
	done

# GDS: the DEF with the kit's cell layouts
$(STAMPS)/gds: $(OUT)/6_final.odb flow/gds.py FORCE
	$(call stamp,$(OUT)/6_final.def $(OUT)/6_final.lefs)

$(OUT)/6_final.gds: $(STAMPS)/gds
	$(TIMED) $(KLAYOUT_PYTHON) flow/gds.py 2>&1 | tee $(LOGS)/6_4_gds.log
	FLOW_INPUT=6_final.odb FLOW_IMAGE=$(OUT)/6_final.png $(OPENROAD_GUI) flow/route_image.tcl > $(LOGS)/6_5_image.log 2>&1

# hand-off views: Liberty one corner a session, abstract, netlist, parasitics, GDS, SDC by mode,
# and a stand-alone SDC for each mode and corner, each in a session of its own, the corners side by side
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_THREADS ?= 4
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
$(STAMPS)/views: $(OUT)/6_final.gds flow/views.tcl flow/abstract.tcl flow/view_sdc.tcl flow/settings/floorplan.tcl $(BACKEND) FORCE
	$(call stamp,$(OUT)/6_final.odb $(OUT)/6_final.v $(OUT)/6_final_SS.spef $(OUT)/6_final_FF.spef)

$(OUT)/views/stamp: $(STAMPS)/views
	@mkdir -p $(OUT)/views
	pids=""; for corner in $(VIEW_CORNERS); do \
	  ( FLOW_INPUT=6_final.odb FLOW_CORNERS=$$corner $(TIMED) $(VIEW_OPENROAD) flow/views.tcl > $(LOGS)/7_views_$$corner.log 2>&1 || exit 1; \
	    for mode in $(VIEW_MODES); do \
	      FLOW_INPUT=6_final.odb FLOW_CORNERS=$$corner FLOW_MODE=$$mode $(TIMED) $(VIEW_OPENROAD) flow/view_sdc.tcl \
	        > $(LOGS)/7_view_sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 2 $(LOGS)/7_views_*.log $(LOGS)/7_view_sdc_*.log; exit $$status
	cp $(OUT)/6_final.gds $(OUT)/views/fmi.gds
	cp $(OUT)/6_final.v $(OUT)/views/fmi.v
	cp $(OUT)/6_final_SS.spef $(OUT)/views/fmi_SS.spef
	cp $(OUT)/6_final_FF.spef $(OUT)/views/fmi_FF.spef
	cp constraints/fmi_func.sdc constraints/fmi_shift.sdc $(OUT)/views/
	@test -s $(OUT)/views/fmi.lef
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    test -s $(OUT)/views/fmi_$${mode}_$$corner.sdc || { echo "views: fmi_$${mode}_$$corner.sdc is missing"; exit 1; }; \
	  done; \
	done
	ls $(OUT)/views/*.sdc
	@date > $@
