# clock and hold buffer summary of a database after the tree, and the small layout picture
SUMMARY_DB ?= 6_final
SUMMARY_REPORTS ?= $(OUT)
SUMMARY_IMAGE ?= $(OUT)/$(SUMMARY_DB)_summary.png
SUMMARY_PARASITICS = $(if $(filter 6_final,$(SUMMARY_DB)),extracted,placement)

.PHONY: clock-summary summary-image hold-probe hold-probe-cases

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

# Hold buffers that the final timing may no longer need, on the extracted parasitics of each
# corner and the sign-off SDC of each mode, one a session; the join counts them. It reads and
# reports only.
HOLD_PROBE_CORNERS ?= SS TT FF
hold-probe:
	@test -f $(OUT)/$(SUMMARY_DB).odb || { echo "hold-probe: $(OUT)/$(SUMMARY_DB).odb is missing"; exit 1; }
	@mkdir -p $(SUMMARY_REPORTS)
	for mode in func shift; do for corner in $(HOLD_PROBE_CORNERS); do \
	  report=$(SUMMARY_REPORTS)/$(SUMMARY_DB)_hold_probe_$${mode}_$$corner.txt; \
	  rm -f $$report; \
	  FLOW_INPUT=$(SUMMARY_DB).odb FLOW_MODE=$$mode FLOW_CORNERS=$$corner FLOW_REPORT=$$report \
	    $(OPENROAD) flow/hold_probe.tcl || exit 1; \
	  test -s $$report || { echo "hold-probe: $$report was not written"; exit 1; }; \
	done; done
	$(PYTHON) scripts/hold_probe.py $(foreach mode,func shift,$(foreach corner,$(HOLD_PROBE_CORNERS),$(SUMMARY_REPORTS)/$(SUMMARY_DB)_hold_probe_$(mode)_$(corner).txt)) > $(SUMMARY_REPORTS)/$(SUMMARY_DB)_hold_probe.txt
	cat $(SUMMARY_REPORTS)/$(SUMMARY_DB)_hold_probe.txt

# bad reports that the join must refuse, each case with the message that it must give
HOLD_PROBE_CASES = unparsed_line.txt:unparsed no_header.txt:no\ hold_probe\ header
hold-probe-cases:
	@mkdir -p $(OUT)/hold_probe_cases
	@for entry in $(HOLD_PROBE_CASES); do \
	  case=tests/cases/hold_probe/$${entry%%:*}; expected="$${entry#*:}"; \
	  test -f $$case || { echo "hold-probe-cases: $$case is missing"; exit 1; }; \
	  if $(PYTHON) scripts/hold_probe.py $$case > $(OUT)/hold_probe_cases/log.txt 2>&1; then \
	    cat $(OUT)/hold_probe_cases/log.txt; echo "hold-probe-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -q -- "$$expected" $(OUT)/hold_probe_cases/log.txt || { cat $(OUT)/hold_probe_cases/log.txt; echo "hold-probe-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "hold-probe-cases: $$case failed as it must: $$expected"; \
	done
