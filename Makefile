# ============================================================================
# Makefile : build, check and release targets of the board
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:
MAKEFLAGS   += --no-builtin-rules --no-print-directory

# abc inside Yosys can hang when TMPDIR is long or unset, so it is pinned.
export TMPDIR := /tmp

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Build folder
# ----------------------------------------------------------------------------
# build is normally a link to a cache outside the checkout. A fresh clone has
# none, so a plain folder is made, and a link whose cache is gone gets it back.
BUILD := build
BUILD_READY := $(shell \
    if [ -L $(BUILD) ] && [ ! -d $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; \
    elif [ ! -e $(BUILD) ]; then mkdir -p $(BUILD); fi; \
    [ -d $(BUILD) ] && echo yes)
ifneq ($(BUILD_READY),yes)
$(error cannot create the build folder $(BUILD))
endif

RUN  := tools/run_with_check.sh
need  = command -v $(1) >/dev/null || { echo "error: $(1) is not installed" >&2; exit 1; }
input = test -e $(1) || { echo "error: $(1) does not exist yet, so '$@' cannot run" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Device and design
# ----------------------------------------------------------------------------
TOP         := orangery_top
DEVICE      := --85k --package CABGA554 --speed 8
LPF         := constraints/orangery.lpf
RTL_SOURCES  = $(wildcard rtl/*/*.sv rtl/*/*.svh)
SYNTH_JSON  := $(BUILD)/synth/orangery.json

# ----------------------------------------------------------------------------
# CI set
# ----------------------------------------------------------------------------
# Listed by hand, never by looking for files. A target whose inputs are
# missing fails with a message.
CI_TARGETS := flow-test lint model-cpp sim synth pack check-constraints check-crossings faults

.PHONY: help ci release flow-test lint model-cpp model sim sim-long synth pack check-constraints check-crossings \
        ooc pnr placement-png bitstream faults

help:
	@echo "CI set:      make ci       ($(CI_TARGETS))"
	echo "Release:     make release  (ci, long simulations, pnr at seeds $(RELEASE_SEEDS), bitstream)"
	echo "One unit:    make ooc UNIT=<module> FREQ=<MHz> [SEED=n]"
	echo "Full device: make pnr SEED=n, make placement-png SEED=n, make bitstream SEED=n"

# The CI targets run side by side, and each leaves a verdict file. Pack reads
# the netlist that synth writes, so it waits for it.
CI_JOBS := 4

ci:
	@mkdir -p $(BUILD)/ci
	rm -f $(BUILD)/ci/*.verdict
	$(MAKE) -k -j $(CI_JOBS) $(addprefix ci-,$(CI_TARGETS)) || true
	passed=0
	failed=0
	failures=""
	for target in $(CI_TARGETS); do
	    if [ "$$(cat $(BUILD)/ci/$$target.verdict 2>/dev/null)" = pass ]; then
	        passed=$$((passed + 1))
	    else
	        failed=$$((failed + 1))
	        failures="$$failures $$target"
	    fi
	done
	echo "=== failed:$${failures:- none}"
	echo "ci: $$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

ci-pack: ci-synth
ci-check-crossings: ci-synth

ci-%:
	@echo "=== $*"
	if $(MAKE) $*; then echo pass > $(BUILD)/ci/$*.verdict; else echo fail > $(BUILD)/ci/$*.verdict; fi

# ----------------------------------------------------------------------------
# Tests of the flow scripts
# ----------------------------------------------------------------------------
flow-test:
	@$(call need,python3)
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s tests/flow -v

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Rows are folder:module. While the board top is incomplete each unit is
# linted on its own top. A run reads every package and its own folder, and
# finds modules of other folders by file name.
LINT_TOPS    := top:orangery_top host:eth_host
LINT_TIMEOUT := 900

# The primitive models carry a timescale and the RTL does not, so Verilator
# is given a default to avoid TIMESCALEMOD on every RTL module.
lint:
	@$(call need,verilator); $(call need,yosys); $(call need,yosys-config); $(call need,python3)
	mkdir -p $(BUILD)/lint
	python3 flow/files.py prims > $(BUILD)/lint/prims.f
	cells=$$(yosys-config --datdir)/ecp5/cells_bb.v
	$(call input,$$cells)
	failed=0
	for row in $(LINT_TOPS); do
	    folder=$${row%%:*}
	    module=$${row#*:}
	    python3 flow/files.py where $$module $$folder || { failed=1; continue; }
	    python3 flow/files.py rtl --folder $$folder > $(BUILD)/lint/$$folder.f
	    $(RUN) -t $(LINT_TIMEOUT) $(BUILD)/lint/$$module.verilator.log -- \
	        verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $$module \
	        flow/verilator_waivers.vlt -f $(BUILD)/lint/$$folder.f -f $(BUILD)/lint/prims.f || failed=1
	    $(RUN) -t $(LINT_TIMEOUT) -e '^End of script' $(BUILD)/lint/$$module.yosys.log -- \
	        yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	                  read_slang -v $$cells --empty-blackboxes -f $(BUILD)/lint/$$folder.f --top $$module; \
	                  hierarchy -check -top $$module; check -assert" || failed=1
	done
	exit $$failed

# ----------------------------------------------------------------------------
# Model and simulation
# ----------------------------------------------------------------------------
# model/Makefile builds into the folder given as BUILD.
model-cpp:
	@$(call input,model/Makefile)
	$(MAKE) -C model all BUILD=$(abspath $(BUILD))/model
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

# Protocol models of the host (Murphi, rumur), run outside CI
model:
	@$(call input,model/protocol/run.sh); $(call need,rumur); $(call need,cc)
	$(RUN) -t 1800 $(BUILD)/protocol/run.log -- bash model/protocol/run.sh $(abspath $(BUILD))/protocol

# Every testbench has tb/<name>/run.sh, called as
#   tb/<name>/run.sh short|long <build folder>
# It writes only below the build folder and exits non-zero on any mismatch,
# timeout or missing input. Short runs are the CI set, long runs the release.
SIM_SHORT_TIMEOUT := 1200
SIM_LONG_TIMEOUT  := 14400

# The CI set runs the benches listed in SIM_BENCHES, the board testbench
# (top) among them.
SIM_BENCHES := primitives engine rx back host top top_icarus

sim: $(addprefix tb-,$(SIM_BENCHES))
sim-long: $(addprefix tb-long-,$(SIM_BENCHES))

tb-primitives tb-long-primitives:
	@$(call input,tests/primitives/run.sh)
	BUILD_DIR=$(abspath $(BUILD))/tb $(RUN) -t $(SIM_SHORT_TIMEOUT) $(BUILD)/tb/primitives.log -- \
	    bash tests/primitives/run.sh

# $(call bench,<name>,<mode>,<timeout>)
bench = $(call input,tb/$(1)/run.sh); \
	$(RUN) -t $(3) $(BUILD)/tb/$(1)/$(2).log -- bash tb/$(1)/run.sh $(2) $(abspath $(BUILD))/tb/$(1)

tb-%:
	@$(call bench,$*,short,$(SIM_SHORT_TIMEOUT))

tb-long-%:
	@$(call bench,$*,long,$(SIM_LONG_TIMEOUT))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The hierarchy is kept through mapping, and the per-unit table is counted
# from the instance paths of the mapped cells.
SYNTH_TIMEOUT := 5400

synth: $(SYNTH_JSON)

$(SYNTH_JSON): $(RTL_SOURCES) flow/synth.tcl flow/files.py flow/unit_utilization.py
	@$(call need,yosys); $(call need,yosys-config); $(call need,python3)
	mkdir -p $(BUILD)/synth
	python3 flow/files.py rtl > $(BUILD)/synth/rtl.f
	SYNTH_TOP=$(TOP) SYNTH_FILES=$(BUILD)/synth/rtl.f SYNTH_JSON=$@ SYNTH_STAT=$(BUILD)/synth/stat.txt \
	    $(RUN) -t $(SYNTH_TIMEOUT) -e '^End of script' $(BUILD)/synth/log -- yosys -c flow/synth.tcl
	grep -q 'cells' $(BUILD)/synth/stat.txt || { echo "error: $(BUILD)/synth/stat.txt has no cell count" >&2; exit 1; }
	python3 flow/unit_utilization.py $@ > $(BUILD)/synth/units.txt
	cat $(BUILD)/synth/units.txt

# ----------------------------------------------------------------------------
# Pack and constraints
# ----------------------------------------------------------------------------
PACK_TIMEOUT := 1800

pack: $(SYNTH_JSON)
	@$(call need,nextpnr-ecp5); $(call need,python3); $(call input,$(LPF))
	mkdir -p $(BUILD)/pack
	$(RUN) -t $(PACK_TIMEOUT) -e 'Device utilisation' -e 'Program finished normally' $(BUILD)/pack/log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only --report $(BUILD)/pack/report.json
	# nextpnr packs above 100 % and exits 0, so the table is checked here. A
	# resource over capacity or a table that cannot be read fails the target.
	python3 flow/pack_fit.py $(BUILD)/pack/log | tee $(BUILD)/pack/fit.txt

check-constraints:
	@$(call need,python3); $(call input,tools/check_constraints.py); $(call input,$(LPF))
	python3 tools/check_constraints.py

# Every crossing between clock domains in the netlist against the table of
# the interface document (section 3.6)
check-crossings: $(SYNTH_JSON)
	@$(call need,python3); $(call input,tools/check_crossings.py); $(call input,doc/interface.rst)
	python3 tools/check_crossings.py --netlist $(SYNTH_JSON) --document doc/interface.rst

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# nextpnr times a clock that has no FREQUENCY line at its 12 MHz default, so
# report_pnr.py fails any clock at that target. Timing is never allowed to
# fail: nextpnr still writes the report and exits non-zero, and the target
# keeps that status after the summary.
SEED        ?= 1
PNR_TIMEOUT := 21600
PNR_DIR      = $(BUILD)/pnr/seed$(SEED)

# Neither router finished on a placement that filled 96 % of the logic slices,
# so a placement above SLICE_LIMIT percent stops the run before routing.
# Placements of 85 to 89 % slowed the router only where an engine had been
# scattered over a region with no room to spare.
SLICE_LIMIT := 90

pnr: $(SYNTH_JSON)
	@$(call need,nextpnr-ecp5); $(call input,$(LPF))
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/result $(PNR_DIR)/route_delays.txt
	status=0
	# route_delays.py stops nextpnr before it writes its outputs when a pin of
	# the interface budgets is missing. flow-test runs it on the I/O ring of
	# the same top, so a renamed pin fails there first.
	PLACEMENT_DUMP=$(PNR_DIR)/placed.json SLICE_LIMIT=$(SLICE_LIMIT) ROUTE_DELAYS=$(PNR_DIR)/route_delays.txt \
	$(RUN) -t $(PNR_TIMEOUT) -e 'Device utilisation' $(PNR_DIR)/log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --placer static --threads 1 --seed $(SEED) \
	    --pre-place flow/floorplan.py --pre-route flow/dump_placement.py --post-route flow/route_delays.py \
	    --report $(PNR_DIR)/report.json --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/orangery.config \
	    || status=$$?
	python3 tools/slice_fill.py --limit $(SLICE_LIMIT) $(PNR_DIR)/placed.json | tee $(PNR_DIR)/slices.txt || status=1
	python3 tools/report_pnr.py --log $(PNR_DIR)/log --default-mhz 12 $(PNR_DIR)/report.json \
	    | tee $(PNR_DIR)/summary.txt || status=1
	[ $$status -eq 0 ] && echo pass > $(PNR_DIR)/result || echo fail > $(PNR_DIR)/result
	exit $$status

# Out of context, one module at FREQ on every clock
UNIT ?=
FREQ ?=
OOC_DIR = $(BUILD)/ooc/$(UNIT)

ooc:
	@[ -n "$(UNIT)" ] && [ -n "$(FREQ)" ] || { echo "error: give UNIT=<module> FREQ=<MHz>" >&2; exit 1; }
	$(call need,yosys); $(call need,yosys-config); $(call need,nextpnr-ecp5); $(call need,python3)
	mkdir -p $(OOC_DIR)
	python3 flow/files.py rtl > $(OOC_DIR)/rtl.f
	SYNTH_TOP=$(UNIT) SYNTH_FILES=$(OOC_DIR)/rtl.f SYNTH_JSON=$(OOC_DIR)/synth.json SYNTH_STAT=$(OOC_DIR)/stat.txt \
	    $(RUN) -t $(SYNTH_TIMEOUT) -e '^End of script' $(OOC_DIR)/synth.log -- yosys -c flow/synth.tcl
	status=0
	$(RUN) -t $(PNR_TIMEOUT) -e 'Device utilisation' $(OOC_DIR)/log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(OOC_DIR)/synth.json --out-of-context --placer static --threads 1 \
	    --freq $(FREQ) --seed $(SEED) --report $(OOC_DIR)/report.json --write $(OOC_DIR)/routed.json \
	    || status=$$?
	python3 tools/report_pnr.py --log $(OOC_DIR)/log $(OOC_DIR)/report.json | tee $(OOC_DIR)/summary.txt || status=1
	exit $$status

# The placement written before routing serves when the router has not ended
placement-png:
	@$(call need,python3); $(call input,$(PNR_DIR)/placed.json)
	netlist=$(PNR_DIR)/routed.json
	[ -e $$netlist ] || netlist=$(PNR_DIR)/placed.json
	python3 tools/placement_png.py --depth 2 $$netlist -o $(PNR_DIR)/placement.png | tee $(PNR_DIR)/placement.txt

bitstream:
	@$(call need,ecppack); $(call input,$(PNR_DIR)/orangery.config)
	grep -qx pass $(PNR_DIR)/result || { echo "error: seed $(SEED) did not meet timing, see $(PNR_DIR)/summary.txt" >&2; exit 1; }
	mkdir -p $(BUILD)/bitstream
	ecppack --compress $(PNR_DIR)/orangery.config $(BUILD)/bitstream/orangery.bit
	ls -l $(BUILD)/bitstream/orangery.bit

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
faults:
	@$(call need,python3); $(call need,git)
	python3 tools/faults.py run

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# The committed seed must meet every clock, and at least one of the others.
# The four runs go side by side on one core each.
PNR_SEED      := 2
RELEASE_SEEDS := 1 2 3 4

release:
	@git diff --quiet HEAD -- || { echo "error: a release needs a clean checkout, git diff HEAD is not empty" >&2; exit 1; }
	$(MAKE) ci
	$(MAKE) sim-long
	pids=()
	for seed in $(RELEASE_SEEDS); do
	    mkdir -p $(BUILD)/pnr/seed$$seed
	    $(MAKE) pnr SEED=$$seed > $(BUILD)/pnr/seed$$seed/make.log 2>&1 &
	    pids+=($$!)
	done
	for pid in "$${pids[@]}"; do wait $$pid || true; done
	for seed in $(RELEASE_SEEDS); do
	    echo "seed $$seed: $$(cat $(BUILD)/pnr/seed$$seed/result 2>/dev/null || echo did not finish)"
	done | tee $(BUILD)/pnr/seeds.txt
	grep -qx "seed $(PNR_SEED): pass" $(BUILD)/pnr/seeds.txt || { echo "error: committed seed $(PNR_SEED) fails" >&2; exit 1; }
	[ $$(grep -c ': pass$$' $(BUILD)/pnr/seeds.txt) -ge 2 ] || { echo "error: no other seed meets timing" >&2; exit 1; }
	$(MAKE) placement-png SEED=$(PNR_SEED)
	$(MAKE) bitstream SEED=$(PNR_SEED)
