FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN ?= design.json
OUT ?= build/flow
READ_TAGS ?=
PYTHON ?= python3
YOSYS ?= yosys
THREADS ?= 12
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON ?= openroad -no_splash -threads $(THREADS) -python -exit
export FLOW_OUT := $(OUT)
export FLOW_THREADS := $(THREADS)

STAMPS = $(OUT)/stamps
LOGS = $(OUT)/logs
COMMON = flow/platform.tcl flow/settings/common.tcl flow/settings.py
TIMED = /usr/bin/env TIMEFORMAT="$@: %R s elapsed" bash -c 'time "$$@"' --
SDC = constraints/fmi_func.sdc constraints/fmi_shift.sdc

.PHONY: all synth floorplan place ci-flow check-flow check-floorplan check-chains scan-shift check-cases scan-shift-cases model bench-rate-twice-tags clean FORCE
all: place

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb

# A stage reruns when the content of its inputs changes: each stamp holds a hash of
# them and is rewritten only when that hash moves.
define stamp
@mkdir -p $(STAMPS) $(LOGS)
@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(1)
endef

# synthesis
$(STAMPS)/synth: flow/synth.tcl flow/settings/synth.tcl $(COMMON) FORCE
	@mkdir -p $(OUT)
	@$(PYTHON) scripts/design_files.py $(DESIGN) > $(OUT)/rtl.list
	$(call stamp,$(OUT)/rtl.list $$(cat $(OUT)/rtl.list) --value READ_TAGS=$(READ_TAGS))

$(OUT)/1_synth.v: $(STAMPS)/synth
	RTL_LIST=$(OUT)/rtl.list READ_TAGS=$(READ_TAGS) $(TIMED) $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) scripts/cell_count.py $(OUT)/1_synth_stat.json | tee $(OUT)/1_synth_cells.txt

# scan flops, outline with macros and pins, power grid
$(STAMPS)/scan: $(OUT)/1_synth.v flow/scan.py flow/settings/synth.tcl $(COMMON) FORCE
	$(stamp)

$(OUT)/2_1_scan.odb: $(STAMPS)/scan
	$(TIMED) $(OPENROAD_PYTHON) flow/scan.py 2>&1 | tee $(LOGS)/2_1_scan.log

$(STAMPS)/outline: $(OUT)/2_1_scan.odb flow/floorplan.py flow/settings/floorplan.tcl $(COMMON) FORCE
	$(stamp)

$(OUT)/2_2_outline.odb: $(STAMPS)/outline
	$(TIMED) $(OPENROAD_PYTHON) flow/floorplan.py 2>&1 | tee $(LOGS)/2_2_outline.log

$(STAMPS)/pdn: $(OUT)/2_2_outline.odb flow/pdn.tcl flow/settings/floorplan.tcl $(COMMON) FORCE
	$(stamp)

$(OUT)/2_floorplan.odb: $(STAMPS)/pdn
	$(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

# placement
$(STAMPS)/global: $(OUT)/2_floorplan.odb flow/global_place.tcl flow/load.tcl flow/settings/place.tcl $(SDC) $(COMMON) FORCE
	$(stamp)

$(OUT)/3_1_global.odb: $(STAMPS)/global
	FLOW_INPUT=2_floorplan.odb $(TIMED) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log

# scan chains, stitched by location after global placement
$(STAMPS)/chains: $(OUT)/3_1_global.odb flow/scan_chains.py $(COMMON) FORCE
	$(stamp)

$(OUT)/3_2_chains.odb: $(STAMPS)/chains
	FLOW_INPUT=3_1_global.odb $(TIMED) $(OPENROAD_PYTHON) flow/scan_chains.py 2>&1 | tee $(LOGS)/3_2_chains.log

$(STAMPS)/place: $(OUT)/3_2_chains.odb flow/place.tcl flow/place_report.py flow/image.tcl flow/load.tcl flow/settings/place.tcl $(SDC) $(COMMON) FORCE
	$(stamp)

$(OUT)/3_place.odb: $(STAMPS)/place
	FLOW_INPUT=3_2_chains.odb $(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_3_place.log
	$(OPENROAD_PYTHON) flow/place_report.py 2>&1 | tee $(LOGS)/3_4_report.log
	FLOW_INPUT=3_place.odb FLOW_IMAGE=$(OUT)/3_place.png openroad -no_init -no_splash -gui flow/image.tcl > $(LOGS)/3_5_image.log 2>&1
	@test -s $(OUT)/3_place.png

# checks that CI runs on the globally placed database and its scan chains
ci-flow: check-flow check-floorplan check-chains

# scan chains of any stage's database against the chains as stitched, or as reordered
# after the clock tree from 4_2_chains on
CHAINS_DB ?= 3_2_chains
CHAINS_JSON = $(if $(filter 3_%,$(CHAINS_DB)),3_2_chains,4_2_chains)
check-chains: $(OUT)/$(CHAINS_DB).odb $(OUT)/$(CHAINS_JSON).odb
	$(OPENROAD_PYTHON) scripts/check_chains.py $(OUT)/$(CHAINS_DB).odb --chains $(OUT)/$(CHAINS_JSON).json --write $(OUT)/$(CHAINS_DB)_chains.json 2>&1 | tee $(LOGS)/check_chains_$(subst /,_,$(CHAINS_DB)).log

# a pattern flushed through every chain of the netlist written from that database
scan-shift: check-chains
	$(PYTHON) scripts/scan_shift.py --database $(OUT)/$(CHAINS_DB).odb --chains $(OUT)/$(CHAINS_DB)_chains.json --work $(OUT)/scan_shift_$(subst /,_,$(CHAINS_DB)) --threads $(THREADS) 2>&1 | tee $(LOGS)/scan_shift_$(subst /,_,$(CHAINS_DB)).log

check-flow: $(OUT)/3_1_global.odb
	FLOW_INPUT=3_1_global.odb CHECK_MODE=func $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_func.log
	FLOW_INPUT=3_1_global.odb CHECK_MODE=shift $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_shift.log
	$(PYTHON) scripts/check_log.py $(LOGS)/3_1_global.log $(LOGS)/check_flow_func.log $(LOGS)/check_flow_shift.log

check-floorplan: $(OUT)/3_1_global.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(OUT)/3_1_global.odb 2>&1 | tee $(LOGS)/check_floorplan.log

# each bad input must be caught, with its own message
check-cases: $(OUT)/3_1_global.odb $(OUT)/3_2_chains.odb
	@for case in tests/cases/floorplan/*.json; do \
	  expected=$$(sed -n 's/.*"expected": *"\([^"]*\)".*/\1/p' $$case); \
	  if $(OPENROAD_PYTHON) scripts/check_floorplan.py --case $$case > $(LOGS)/case.log 2>&1; then \
	    echo "check-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -q -- "$$expected" $(LOGS)/case.log || { cat $(LOGS)/case.log; echo "check-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-cases: $$case failed as it must: $$expected"; \
	done
	@for case in tests/cases/floorplan/*.sdc; do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  FLOW_INPUT=3_1_global.odb CHECK_SDC=$$case $(OPENROAD) scripts/check_flow.tcl > $(LOGS)/case.log 2>&1 && \
	    $(PYTHON) scripts/check_log.py $(LOGS)/case.log > $(LOGS)/case_log.log 2>&1 && \
	    { echo "check-cases: $$case passed, but it must fail"; exit 1; }; \
	  grep -q -- "$$expected" $(LOGS)/case.log $(LOGS)/case_log.log || { tail $(LOGS)/case.log; echo "check-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-cases: $$case failed as it must: $$expected"; \
	done
	@for case in tests/cases/scan/*.py tests/cases/scan/*.tcl; do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  if $(OPENROAD_PYTHON) scripts/check_chains.py $(OUT)/3_2_chains.odb --edit $$case > $(LOGS)/case.log 2>&1; then \
	    echo "check-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -q -- "$$expected" $(LOGS)/case.log || { tail $(LOGS)/case.log; echo "check-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-cases: $$case failed as it must: $$expected"; \
	done
	@for case in tests/cases/floorplan/*.tcl; do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  FLOW_INPUT=3_1_global.odb CHECK_EDIT=$$case $(OPENROAD) scripts/check_flow.tcl > $(LOGS)/case.log 2>&1 && \
	    { echo "check-cases: $$case passed, but it must fail"; exit 1; }; \
	  grep -q -- "$$expected" $(LOGS)/case.log || { tail $(LOGS)/case.log; echo "check-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "check-cases: $$case failed as it must: $$expected"; \
	done

# a broken chain must fail the shift simulation
scan-shift-cases: $(OUT)/3_2_chains.odb
	@for case in $$(grep -l '^# simulation: ' tests/cases/scan/*); do \
	  expected=$$(sed -n 's/^# simulation: //p' $$case); \
	  if $(PYTHON) scripts/scan_shift.py --database $(OUT)/3_2_chains.odb --chains $(OUT)/3_2_chains.json --work $(OUT)/scan_shift_case --edit $$case --threads $(THREADS) > $(LOGS)/shift_case.log 2>&1; then \
	    cat $(LOGS)/shift_case.log; echo "scan-shift-cases: $$case passed, but it must fail"; exit 1; fi; \
	  grep -q -- "scan_shift: $$expected" $(LOGS)/shift_case.log || { cat $(LOGS)/shift_case.log; echo "scan-shift-cases: $$case did not say '$$expected'"; exit 1; }; \
	  echo "scan-shift-cases: $$case failed as it must: $$expected"; \
	done

clean:
	rm -rf $(OUT)

FORCE:

.DELETE_ON_ERROR:

# protocol models, outside CI
model:
	bash model/run.sh

# full rate at fabric round trips of twice the tag counts, a measuring run outside the sign-off's bench. The
# test process is one large coroutine, so it is compiled without optimization to build in minutes
BENCH_RATE = $(OUT)/bench_rate
BENCH_FILES = tb/fmi_tb_pkg.sv $(filter-out tb/fmi_tb_pkg.sv tb/fmi_tb.sv,$(wildcard tb/*.sv)) tb/fmi_tb.sv
bench-rate-twice-tags:
	@mkdir -p $(BENCH_RATE) $(LOGS)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --cc --main --exe --top-module fmi_tb -o bench --Mdir $(BENCH_RATE) -Irtl -Itb rtl/cell_models/*.sv rtl/macro_models/*.sv \
	  $$($(PYTHON) scripts/design_files.py $(DESIGN)) $(BENCH_FILES) > $(LOGS)/bench_rate_build.log 2>&1 || { tail -20 $(LOGS)/bench_rate_build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_RATE) -f Vfmi_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> $(LOGS)/bench_rate_build.log 2>&1 || { tail -20 $(LOGS)/bench_rate_build.log; exit 1; }
	$(BENCH_RATE)/bench +test=rate_twice_tags 2>&1 | tee $(LOGS)/bench_rate_twice_tags.log
	@grep -q "^BENCH PASS" $(LOGS)/bench_rate_twice_tags.log || { echo "bench-rate-twice-tags: the run did not pass, see $(LOGS)/bench_rate_twice_tags.log"; exit 1; }

# clock tree, routing, GDS and views; the project's own sign-off scripts
include flow/backend.mk
include flow/checks.mk
include flow/summary.mk
include eco/kit.mk
include eco/eco.mk
