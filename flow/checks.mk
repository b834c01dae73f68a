# the project's own sign-off scripts, for what the signoff command does not measure
FOUR_STATE = scripts/four_state.sh tests/four_state/fmi_four_state_tb.sv $(wildcard rtl/macro_models/*.sv rtl/cell_models/*.sv)
OWN_CHECKS = check-cells check-routed four-state four-state-final check-chains scan-shift check-cases scan-shift-cases check-own-cases check-bench-cases check-view-sdc-cases check-decap-cases check-abstract check-abstract-cases
SIGNOFF_OUT ?= build/signoff

.PHONY: check-cells check-routed four-state four-state-final four-state-eco check-own-cases check-bench-cases check-view-sdc-cases \
  check-abstract check-abstract-eco check-abstract-cases signoff

# placed cells and the Vt mix of the final database, or of another one such as eco/6_eco
CELLS_DB ?= 6_final
check-cells: $(OUT)/$(CELLS_DB).odb
	$(OPENROAD_PYTHON) scripts/check_cells.py $(OUT)/$(CELLS_DB).odb 2>&1 | tee $(LOGS)/check_cells_$(subst /,_,$(CELLS_DB)).log

# outline, pins, macros, layers and the M7 reservation after routing, with pins and macros as placed
check-routed: $(OUT)/6_final.odb $(OUT)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(OUT)/6_final.odb --placed $(OUT)/3_place.odb 2>&1 | tee $(LOGS)/check_routed.log

# four-state reset simulation of the synthesized netlist and of the RTL, redone when their content changes
four-state: $(OUT)/four_state_netlist.log $(OUT)/four_state_rtl.log

$(STAMPS)/four_state_netlist: $(OUT)/1_synth.v $(FOUR_STATE) FORCE
	$(stamp)

$(OUT)/four_state_netlist.log: $(STAMPS)/four_state_netlist
	$(TIMED) scripts/four_state.sh netlist $(OUT)/1_synth.v $(OUT)/four_state/netlist 2>&1 | tee $@

$(STAMPS)/four_state_rtl: $(DESIGN) $(FOUR_STATE) FORCE
	$(call stamp,$$($(PYTHON) scripts/design_files.py $(DESIGN)))

$(OUT)/four_state_rtl.log: $(STAMPS)/four_state_rtl
	$(TIMED) scripts/four_state.sh rtl $(OUT)/four_state/rtl 2>&1 | tee $@

# the same simulation on the final netlist, with its repair buffers and clock tree
four-state-final: $(OUT)/four_state_final.log

$(STAMPS)/four_state_final: $(OUT)/6_final.v $(FOUR_STATE) FORCE
	$(stamp)

$(OUT)/four_state_final.log: $(STAMPS)/four_state_final
	$(TIMED) scripts/four_state.sh netlist $(OUT)/6_final.v $(OUT)/four_state/final 2>&1 | tee $@

# the same simulation on the ECO database's netlist
four-state-eco: $(OUT)/four_state_eco.log

$(STAMPS)/four_state_eco: $(OUT)/eco/6_eco.v $(FOUR_STATE) FORCE
	$(stamp)

$(OUT)/four_state_eco.log: $(STAMPS)/four_state_eco
	$(TIMED) scripts/four_state.sh netlist $(OUT)/eco/6_eco.v $(OUT)/four_state/eco 2>&1 | tee $@

# every bad input of these scripts must be caught, with its own message; a database case edits the
# placed database in memory, and a four-state case patches a copy of the RTL, which is simulated
# as it is and once synthesized
OWN_CASES = $(wildcard tests/cases/cells/*.json tests/cases/cells/*.py tests/cases/floorplan/*.py) tests/cases/floorplan/die_not_frozen.json
FOUR_STATE_CASES = $(wildcard tests/cases/four_state/*.patch)

check-own-cases: $(OUT)/3_place.odb
	@mkdir -p $(LOGS) $(OUT)/four_state
	@for case in $(OWN_CASES); do \
	  case $$case in \
	    *.json) expected=$$(sed -n 's/.*"expected": *"\([^"]*\)".*/\1/p' $$case) ;; \
	    *) expected=$$(sed -n 's/^# expected: //p' $$case) ;; \
	  esac; \
	  case $$case in \
	    tests/cases/cells/*.json) command="scripts/check_cells.py --case $$case" ;; \
	    tests/cases/cells/*.py) command="scripts/check_cells.py $(OUT)/3_place.odb --edit $$case" ;; \
	    tests/cases/floorplan/*.json) command="scripts/check_floorplan.py --case $$case" ;; \
	    tests/cases/floorplan/*.py) command="scripts/check_floorplan.py $(OUT)/3_place.odb --edit $$case --placed $(OUT)/3_place.odb" ;; \
	  esac; \
	  if [ -z "$$expected" ]; then echo "check-own-cases: $$case states no expected message"; exit 1; fi; \
	  if $(OPENROAD_PYTHON) $$command > $(LOGS)/own_case.log 2>&1; then \
	    cat $(LOGS)/own_case.log; echo "check-own-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -q -- "$$expected" $(LOGS)/own_case.log || { cat $(LOGS)/own_case.log; echo "check-own-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-own-cases: $$case failed as it must: $$expected"; \
	done
	@for case in $(FOUR_STATE_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "check-own-cases: $$case states no expected message"; exit 1; fi; \
	  for kind in rtl synth; do \
	    if scripts/four_state.sh $$kind $(OUT)/four_state/case_$$kind $$case > $(LOGS)/own_case.log 2>&1; then \
	      cat $(LOGS)/own_case.log; echo "check-own-cases: $$case ($$kind) passed, but it must fail"; exit 1; fi; \
	    grep -q -- "$$expected" $(LOGS)/own_case.log || { cat $(LOGS)/own_case.log; echo "check-own-cases: $$case ($$kind) did not say '$$expected'"; exit 1; }; \
	    echo "check-own-cases: $$case ($$kind) failed as it must: $$expected"; \
	  done; \
	done

# Each bad RTL copy must fail the bench with its expected line. The copy holds the checkout's tracked
# files as they stand, with the patch applied, and is judged by the sign-off command's bench check.
BENCH_CASES = $(wildcard tests/cases/bench/*.patch)
check-bench-cases:
	@mkdir -p $(LOGS)
	@for case in $(BENCH_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  name=$$(basename $$case .patch); \
	  copy=$(OUT)/bench_case/$$name; \
	  if [ -z "$$expected" ]; then echo "check-bench-cases: $$case states no expected message"; exit 1; fi; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  git ls-files -z | xargs -0 cp --parents -t $$copy; \
	  patch -s -d $$copy -p1 < $$case || { echo "check-bench-cases: $$case does not apply"; exit 1; }; \
	  ( cd $$copy && signoff run signoff/fmi.toml --only design,bench -j $(THREADS) --out build/signoff-case ) > $(LOGS)/bench_case_$$name.log 2>&1; \
	  if grep -q "^SIGNOFF PASS\|^SIGNOFF PARTIAL" $(LOGS)/bench_case_$$name.log && ! grep -q "FAIL  bench" $(LOGS)/bench_case_$$name.log; then \
	    echo "check-bench-cases: $$case passed the bench, but it must fail"; exit 1; fi; \
	  grep -rqF -- "$$expected" $$copy/build/signoff-case || { tail -20 $(LOGS)/bench_case_$$name.log; echo "check-bench-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-bench-cases: $$case failed as it must: $$expected"; \
	done

# Each bad case edits the stand-alone SDC's text or its clock arrivals in memory, and the session
# that writes the SDC must stop on it with the expected line. The cases run in the functional mode
# at SS on the final database, and write to view_cases/ in place of views/.
VIEW_SDC_CASES = $(wildcard tests/cases/views/*.tcl)
check-view-sdc-cases: $(OUT)/6_final.odb $(OUT)/6_final_SS.spef
	@mkdir -p $(LOGS)
	@[ -n "$(VIEW_SDC_CASES)" ] || { echo "check-view-sdc-cases: no case in tests/cases/views"; exit 1; }
	@for case in $(VIEW_SDC_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "check-view-sdc-cases: $$case states no expected message"; exit 1; fi; \
	  if FLOW_INPUT=6_final.odb FLOW_CORNERS=SS FLOW_MODE=func FLOW_VIEW_CASE=$$case \
	    $(OPENROAD) flow/view_sdc.tcl > $(LOGS)/view_sdc_case.log 2>&1; then \
	    tail -20 $(LOGS)/view_sdc_case.log; echo "check-view-sdc-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -q -- "$$expected" $(LOGS)/view_sdc_case.log || { tail -20 $(LOGS)/view_sdc_case.log; echo "check-view-sdc-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-view-sdc-cases: $$case failed as it must: $$expected"; \
	done

# The abstract must leave open the pins and the reserved M7 tracks alone, each track with the wire
# width and the minimum spacing on both sides, on the track grid and reservation of the floorplan,
# and mark the M7 cover with the wire width as its rule width.
ABSTRACT_CHECK = $(KLAYOUT_PYTHON) scripts/check_abstract.py --track-offset 0.016 --track-pitch 0.064 --every 3 --clearance 0.048 \
  --rule-width 0.032
check-abstract: $(OUT)/views/stamp
	@mkdir -p $(LOGS)
	$(ABSTRACT_CHECK) $(OUT)/views/fmi.lef 2>&1 | tee $(LOGS)/check_abstract.log

check-abstract-eco: $(OUT)/eco/views/stamp
	@mkdir -p $(LOGS)
	$(ABSTRACT_CHECK) $(OUT)/eco/views/fmi.lef 2>&1 | tee $(LOGS)/check_abstract_eco.log

# A small block on the design's grids takes the views' abstract cover. Its abstract must pass, and
# each bad case, which edits the block or the written text, must fail with its expected line.
ABSTRACT_CASES = $(filter-out %/block.tcl,$(wildcard tests/cases/abstract/*.tcl))
check-abstract-cases:
	@mkdir -p $(LOGS) $(OUT)/abstract_cases
	@[ -n "$(ABSTRACT_CASES)" ] || { echo "check-abstract-cases: no case in tests/cases/abstract"; exit 1; }
	@ABSTRACT_CASE_OUT=$(OUT)/abstract_cases $(OPENROAD) tests/cases/abstract/block.tcl > $(LOGS)/abstract_case_block.log 2>&1 || \
	  { tail -20 $(LOGS)/abstract_case_block.log; echo "check-abstract-cases: the small block's abstract was not written"; exit 1; }
	@$(ABSTRACT_CHECK) --macro abstract_block $(OUT)/abstract_cases/good.lef > $(LOGS)/abstract_case.log 2>&1 || \
	  { cat $(LOGS)/abstract_case.log; echo "check-abstract-cases: the small block's abstract failed"; exit 1; }
	@cat $(LOGS)/abstract_case.log
	@for case in $(ABSTRACT_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  name=$$(basename $$case .tcl); \
	  if [ -z "$$expected" ]; then echo "check-abstract-cases: $$case states no expected message"; exit 1; fi; \
	  rm -f $(OUT)/abstract_cases/$$name.lef; \
	  ABSTRACT_CASE_OUT=$(OUT)/abstract_cases ABSTRACT_CASE=$$case $(OPENROAD) tests/cases/abstract/block.tcl > $(LOGS)/abstract_case_block.log 2>&1 || \
	    { tail -20 $(LOGS)/abstract_case_block.log; echo "check-abstract-cases: $$case wrote no abstract"; exit 1; }; \
	  if $(ABSTRACT_CHECK) --macro abstract_block $(OUT)/abstract_cases/$$name.lef > $(LOGS)/abstract_case.log 2>&1; then \
	    cat $(LOGS)/abstract_case.log; echo "check-abstract-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -qF -- "$$expected" $(LOGS)/abstract_case.log || { cat $(LOGS)/abstract_case.log; echo "check-abstract-cases: $$case did not say '$$expected'"; exit 1; }; \
	  grep -F -- "$$expected" $(LOGS)/abstract_case.log | head -1; \
	  echo "check-abstract-cases: $$case failed as it must: $$expected"; \
	done

# The command's verdict SIGNOFF OPEN exits 0 and counts as run. Both configurations are judged, the
# frozen database and the ECO database with the kit update. Each item writes its exit status and
# never stops the run, so that every item runs whatever another gives, side by side under make -j,
# and the target fails if any of them failed.
SIGNOFF_STATUS = $(OUT)/signoff_status
SIGNOFF_CORES ?= 6
ECO_CHECKS = check-kit-cases check-eco-cases check-banned check-frozen-grid four-state-eco eco-swap-case check-abstract-eco
SIGNOFF_ITEMS = signoff-frozen signoff-eco $(filter-out check-chains scan-shift,$(OWN_CHECKS)) chains-final \
  $(ECO_CHECKS) check-cells-eco chains-eco

SIGNOFF_ECO_ITEMS = signoff-eco $(ECO_CHECKS) check-cells-eco chains-eco

.PHONY: signoff-inputs signoff-frozen signoff-eco chains-final check-cells-eco chains-eco
signoff-inputs: route views eco

# The frozen database's items start once it and its views are built, beside the ECO; the ECO's
# items wait for the ECO.
$(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_ECO_ITEMS)): | eco
$(SIGNOFF_STATUS)/%: FORCE | route views
	@mkdir -p $(SIGNOFF_STATUS) $(LOGS)
	@echo "signoff: $* started"
	@$(MAKE) --no-print-directory $* > $(LOGS)/signoff_item_$*.log 2>&1; status=$$?; echo $$status > $@; \
	  echo "signoff: $* ended with status $$status"

signoff-frozen:
	signoff run signoff/fmi.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) -D flow=$(OUT) 2>&1 | tee $(LOGS)/signoff.log

signoff-eco:
	signoff run signoff/fmi_eco.toml --out $(SIGNOFF_OUT)-eco -j $(SIGNOFF_CORES) -D flow=$(OUT) 2>&1 | tee $(LOGS)/signoff_eco.log

chains-final:
	$(MAKE) --no-print-directory check-chains scan-shift CHAINS_DB=6_final

check-cells-eco:
	$(MAKE) --no-print-directory check-cells CELLS_DB=eco/6_eco

chains-eco:
	$(MAKE) --no-print-directory check-chains scan-shift CHAINS_DB=eco/6_eco

signoff: $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_ITEMS))
	@failed=""; \
	for item in $(SIGNOFF_ITEMS); do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$item)" = 0 ] || failed="$$failed $$item"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed (logs: $(LOGS)/signoff_item_NAME.log)"; exit 1; fi; \
	echo "signoff: $$(tail -1 $(LOGS)/signoff.log); $$(tail -1 $(LOGS)/signoff_eco.log); every own check passed"

# Decoupling capacitance of each decap cell at TT, from the kit's cell netlists, and the total of a
# count of them when DECAP_COUNTS names a file of lines 'MASTER COUNT'.
DECAP_COUNTS ?=
.PHONY: decap-capacitance check-decap-cases decap-final
decap-capacitance:
	@mkdir -p $(OUT)
	$(TIMED) $(PYTHON) scripts/decap_capacitance.py --work $(OUT)/decap $(if $(DECAP_COUNTS),--cells-from $(DECAP_COUNTS)) 2>&1 | tee $(OUT)/decap_capacitance.txt

# decap of the final and the ECO database, by master, and its capacitance
DECAP_DB ?= 6_final
decap-final: $(OUT)/$(DECAP_DB).odb
	@mkdir -p $(LOGS)
	$(OPENROAD_PYTHON) scripts/decap_counts.py $(OUT)/$(DECAP_DB).odb | grep -v '^\[' > $(OUT)/$(subst /,_,$(DECAP_DB))_decaps.txt
	$(MAKE) --no-print-directory decap-capacitance DECAP_COUNTS=$(OUT)/$(subst /,_,$(DECAP_DB))_decaps.txt

# each bad decap count must be refused, with its own message
DECAP_CASES = $(wildcard tests/cases/decap/*.counts)
check-decap-cases:
	@mkdir -p $(LOGS)
	@[ -n "$(DECAP_CASES)" ] || { echo "check-decap-cases: no case in tests/cases/decap"; exit 1; }
	@for case in $(DECAP_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "check-decap-cases: $$case states no expected message"; exit 1; fi; \
	  if $(PYTHON) scripts/decap_capacitance.py --work $(OUT)/decap_case --cells-from $$case > $(LOGS)/decap_case.log 2>&1; then \
	    cat $(LOGS)/decap_case.log; echo "check-decap-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -qF -- "$$expected" $(LOGS)/decap_case.log || { cat $(LOGS)/decap_case.log; echo "check-decap-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-decap-cases: $$case failed as it must: $$expected"; \
	done
