# clock and hold buffer summary of a database after the tree, and the small layout picture
SUMMARY_DB ?= 6_final
SUMMARY_REPORTS ?= $(OUT)
SUMMARY_IMAGE ?= $(OUT)/$(SUMMARY_DB)_summary.png
SUMMARY_PARASITICS = $(if $(filter 6_final,$(SUMMARY_DB)),extracted,placement)

.PHONY: clock-summary summary-image

# Both run on the database as it stands and never rebuild it.
clock-summary:
	@test -f $(OUT)/$(SUMMARY_DB).odb || { echo "clock-summary: $(OUT)/$(SUMMARY_DB).odb is missing"; exit 1; }
	@mkdir -p $(SUMMARY_REPORTS)
	for corner in SS FF; do \
	  report=$(SUMMARY_REPORTS)/$(SUMMARY_DB)_clock_$$corner.txt; \
	  rm -f $$report; \
	  FLOW_INPUT=$(SUMMARY_DB).odb FLOW_CORNERS=$$corner FLOW_PARASITICS=$(SUMMARY_PARASITICS) FLOW_REPORT=$$report \
	    $(OPENROAD) flow/clock_summary.tcl || exit 1; \
	  test -s $$report || { echo "clock-summary: $$report was not written"; exit 1; }; \
	done

# The cell counts by unit go next to the picture, in a text file of the same name.
summary-image:
	@test -f $(OUT)/$(SUMMARY_DB).odb || { echo "summary-image: $(OUT)/$(SUMMARY_DB).odb is missing"; exit 1; }
	@mkdir -p $(dir $(SUMMARY_IMAGE))
	rm -f $(SUMMARY_IMAGE) $(basename $(SUMMARY_IMAGE)).txt
	FLOW_INPUT=$(SUMMARY_DB).odb FLOW_IMAGE=$(SUMMARY_IMAGE) $(OPENROAD_GUI) -exit flow/summary_image.tcl
	@test -s $(SUMMARY_IMAGE)
	@test -s $(basename $(SUMMARY_IMAGE)).txt
