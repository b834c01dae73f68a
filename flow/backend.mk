# clock tree, routing, fill, GDS and hand-off views
BACKEND = flow/load_corners.tcl flow/clock_report.tcl $(SDC) $(COMMON)
CTS_INPUT ?= 3_place.odb

.PHONY: cts global-route detail-route final route views
cts: $(OUT)/4_cts.odb
global-route: $(OUT)/5_1_grt.odb
detail-route: $(OUT)/5_2_route.odb
final: $(OUT)/6_final.odb
route: $(OUT)/6_final.gds
views: $(OUT)/views/stamp

# clock tree and repair at both corners
$(STAMPS)/cts: $(OUT)/$(CTS_INPUT) flow/cts.tcl flow/settings/cts.tcl $(BACKEND) FORCE
	$(stamp)

$(OUT)/4_cts.odb: $(STAMPS)/cts
	FLOW_INPUT=$(CTS_INPUT) $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
