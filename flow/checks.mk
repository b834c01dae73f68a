# the project's own sign-off scripts, for what the signoff command does not measure
FOUR_STATE = scripts/four_state.sh tests/four_state/fmi_four_state_tb.sv $(wildcard rtl/macro_models/*.sv rtl/cell_models/*.sv)
OWN_CHECKS = check-cells check-routed four-state four-state-final check-chains scan-shift check-cases scan-shift-cases check-own-cases check-bench-cases
SIGNOFF_OUT ?= build/signoff

.PHONY: check-cells check-routed four-state four-state-final four-state-eco check-own-cases check-bench-cases signoff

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

# The command's verdict SIGNOFF OPEN exits 0 and counts as run. Both configurations are judged, the
# frozen database and the ECO database with the kit update, and every own check runs whatever the
# command or an earlier check gives; the target fails if any of them failed.
ECO_CHECKS = check-kit-cases check-eco-cases check-banned check-frozen-grid four-state-eco
signoff: route views eco
	@mkdir -p $(LOGS)
	signoff run signoff/fmi.toml --out $(SIGNOFF_OUT) -D flow=$(OUT) 2>&1 | tee $(LOGS)/signoff.log; echo $$? > $(LOGS)/signoff.status
	signoff run signoff/fmi_eco.toml --out $(SIGNOFF_OUT)-eco -D flow=$(OUT) 2>&1 | tee $(LOGS)/signoff_eco.log; echo $$? > $(LOGS)/signoff_eco.status
	@failed=""; \
	[ "$$(cat $(LOGS)/signoff.status)" = 0 ] || failed="signoff"; \
	[ "$$(cat $(LOGS)/signoff_eco.status)" = 0 ] || failed="$$failed signoff-eco"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHAINS_DB=6_final || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory check-cells CELLS_DB=eco/6_eco || failed="$$failed check-cells-eco"; \
	$(MAKE) --no-print-directory check-chains scan-shift CHAINS_DB=eco/6_eco || failed="$$failed scan-shift-eco"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: $$(tail -1 $(LOGS)/signoff.log); $$(tail -1 $(LOGS)/signoff_eco.log); every own check passed"
