# the kit update: the installed ASAP7 views with the late rule release applied, under $(OUT)/kit
KIT = $(OUT)/kit
KIT_UPDATE = $(PYTHON) eco/kit_update.py
ECO_DB ?= $(OUT)/eco/6_eco.odb
FROZEN_DB ?= $(OUT)/6_final.odb

.PHONY: kit check-kit-cases check-banned check-frozen-grid check-eco-cases
kit: $(KIT)/stamp

# every Liberty file, the rules, the layer RC and the technology LEF that the update reads
$(STAMPS)/kit: eco/kit_update.py flow/platform.tcl FORCE
	@mkdir -p $(OUT)
	@$(KIT_UPDATE) --inputs > $(OUT)/kit_inputs.list
	$(call stamp,$$(cat $(OUT)/kit_inputs.list))

$(KIT)/stamp: $(STAMPS)/kit
	@mkdir -p $(LOGS)
	$(TIMED) $(KIT_UPDATE) --out $(KIT) 2>&1 | tee $(LOGS)/kit.log

# each bad kit input must stop the update, with its own message
check-kit-cases:
	@mkdir -p $(LOGS)
	@for case in tests/cases/kit/*.args; do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  arguments=$$(grep -v '^#' $$case); \
	  if [ -z "$$expected" ]; then echo "check-kit-cases: $$case states no expected message"; exit 1; fi; \
	  if $(KIT_UPDATE) --out $(OUT)/kit_case $$arguments > $(LOGS)/kit_case.log 2>&1; then \
	    cat $(LOGS)/kit_case.log; echo "check-kit-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -qF -- "$$expected" $(LOGS)/kit_case.log || { cat $(LOGS)/kit_case.log; echo "check-kit-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-kit-cases: $$case failed as it must: $$expected"; \
	done

# the ECO database against the kit update and the frozen database
check-banned: $(ECO_DB) $(KIT)/stamp
	@mkdir -p $(LOGS)
	$(OPENROAD_PYTHON) scripts/check_banned_cells.py $(ECO_DB) --banned $(KIT)/banned.txt 2>&1 | tee $(LOGS)/check_banned.log

check-frozen-grid: $(ECO_DB) $(FROZEN_DB)
	@mkdir -p $(LOGS)
	$(OPENROAD_PYTHON) scripts/check_frozen_grid.py $(FROZEN_DB) $(ECO_DB) 2>&1 | tee $(LOGS)/check_frozen_grid.log

# Each case edits a copy of the frozen database in memory, which then stands for the ECO
# database, so the frozen database itself must pass both checks.
ECO_CASES = $(wildcard tests/cases/eco/*.py)

check-eco-cases: $(FROZEN_DB) $(KIT)/stamp
	@mkdir -p $(LOGS)
	@for case in $(ECO_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  check=$$(sed -n 's/^# check: //p' $$case); \
	  case $$check in \
	    banned_cells) command="scripts/check_banned_cells.py $(FROZEN_DB) --banned $(KIT)/banned.txt --edit $$case" ;; \
	    frozen_grid) command="scripts/check_frozen_grid.py $(FROZEN_DB) $(FROZEN_DB) --edit $$case" ;; \
	    *) echo "check-eco-cases: $$case names no check"; exit 1 ;; \
	  esac; \
	  if [ -z "$$expected" ]; then echo "check-eco-cases: $$case states no expected message"; exit 1; fi; \
	  if $(OPENROAD_PYTHON) $$command > $(LOGS)/eco_case.log 2>&1; then \
	    cat $(LOGS)/eco_case.log; echo "check-eco-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -qF -- "$$expected" $(LOGS)/eco_case.log || { tail -20 $(LOGS)/eco_case.log; echo "check-eco-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-eco-cases: $$case failed as it must: $$expected"; \
	done
