include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP := row_encoder
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml
PYTHON ?= python3
LANES ?=

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export DESIGN_TOP := $(TOP)
export RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CONSTRAINTS := constraints/ports.sdc constraints/func.sdc constraints/shift.sdc
LAYOUT_SCRIPTS := $(sort $(wildcard flow/*.tcl)) $(LAYOUT_HOOKS)

.PHONY: all synth floorplan power-sources power-sources-check place floorplan-check picture picture-large equiv early bench ci signoff release own-checks versions clean FORCE

all: place

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs, its settings or the tool version changes, so a
# stage reruns on edits and not on touched files.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,LANES=$(LANES) "$$($(SYNTH_VERSION))")

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(SYNTH_THREADS) LANES=$(LANES) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"
	@cat $(SYNTH_DIR)/cell_counts.rpt

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP).odb
LAYOUT_ENV = BUILD_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(NETLIST)) THREADS=$(PNR_THREADS) \
	SDC_FILES=$(abspath constraints/func.sdc)

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) tools/tools.mk,"$$($(PNR_VERSION))")

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	@echo "floorplan: $(FLOORPLAN_DIR)/floorplan.log"
	@$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DB)

# BUMP MODEL
# The drop analysis feeds each rail at its bumps. The committed table is written from the floorplan's
# straps, and the sign-off target stops when the floorplan no longer gives the same table.
POWER_SOURCES := signoff/$(TOP).power.toml

power-sources: $(FLOORPLAN_DB)
	$(PYTHON) scripts/power_sources.py $(FLOORPLAN_DIR)/$(TOP).def --toml $(POWER_SOURCES)

power-sources-check: $(FLOORPLAN_DB)
	@$(PYTHON) scripts/power_sources.py $(FLOORPLAN_DIR)/$(TOP).def --toml $(FLOORPLAN_DIR)/power_sources.toml
	@cmp -s $(FLOORPLAN_DIR)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "$(POWER_SOURCES) does not match the floorplan: run make power-sources"; exit 1; }
	@echo "bump model: $(POWER_SOURCES) matches the floorplan"

# PLACEMENT
PLACE_DIR := $(BUILD)/place
PLACED_DEF := $(PLACE_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) tools/tools.mk,"$$($(PNR_VERSION))")

$(PLACED_DEF): $(PLACE_DIR)/inputs.sha256
	@echo "placement: $(PLACE_DIR)/place.log"
	@$(LAYOUT_ENV) $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/place.log; exit 1; }

$(PLACED_NETLIST): $(PLACED_DEF)

place: $(PLACED_DEF)

# Utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design.
floorplan-check: $(PLACED_DEF)
	@echo "floorplan check: $(PLACE_DIR)/check_floorplan.log"
	@$(LAYOUT_ENV) CHECK_DEF=$(abspath $(PLACED_DEF)) $(PNR_RUN) scripts/check_floorplan.tcl \
		> $(PLACE_DIR)/check_floorplan.log 2>&1 || { grep FAIL $(PLACE_DIR)/check_floorplan.log; exit 1; }

# The README's layout picture, drawn from the final layout and shrunk to a small size.
picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(abspath $(BUILD)) STAGE=final openroad -exit flow/picture.tcl \
		> $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	convert $(FINAL_DIR)/$(TOP).png -resize 320x -colors 32 doc/layout.png

# A larger picture with the placement density and the macros named. The GUI waits for input after a
# failed command, so the session has a time limit.
PICTURE_DIR := $(BUILD)/picture

picture-large: $(FINAL_DEF)
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(abspath $(BUILD)) PICTURE=$(abspath $(PICTURE_DIR))/$(TOP)_large.png \
		timeout 600 openroad -gui scripts/layout_picture.tcl > $(PICTURE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PICTURE_DIR)/picture.log; exit 1; }
	convert $(PICTURE_DIR)/$(TOP)_large.png -strip -colors 128 doc/layout_large.png

.PHONY: cts route repair finish views layout-check layout-check-cases scan-sim reset-sim gatesim-cases clock-report clock-report-cases \
	workload-seeds workload-seeds-cases shape-rates shape-rates-cases string-checks-case

# CLOCK TREE
CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/$(TOP).odb

$(CTS_DIR)/inputs.sha256: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACE_DIR)/$(TOP).odb $(CONSTRAINTS) $(LAYOUT_SCRIPTS) tools/tools.mk,"$$($(PNR_VERSION))")

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	@echo "clock tree and repair: $(CTS_DIR)/cts.log"
	@$(LAYOUT_ENV) $(PNR_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
		|| { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/summary.rpt

cts: $(CTS_DB)

# ROUTING
ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/$(TOP).odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/congestion.py tools/tools.mk,"$$($(PNR_VERSION))")

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	@echo "routing: $(ROUTE_DIR)/route.log"
	@$(LAYOUT_ENV) $(PNR_RUN) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@cat $(ROUTE_DIR)/summary.rpt

route: $(ROUTE_DB)

# REPAIR ON EXTRACTED WIRES
# The last hold misses are mended on the routed database, with only the changed cells' nets routed again.
REPAIR_DIR := $(BUILD)/repair
REPAIR_DB := $(REPAIR_DIR)/$(TOP).odb

$(REPAIR_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) tools/tools.mk,"$$($(PNR_VERSION))")

$(REPAIR_DB): $(REPAIR_DIR)/inputs.sha256
	@echo "repair on extracted wires: $(REPAIR_DIR)/repair.log"
	@$(LAYOUT_ENV) $(PNR_RUN) flow/repair.tcl > $(REPAIR_DIR)/repair.log 2>&1 \
		|| { tail -20 $(REPAIR_DIR)/repair.log; exit 1; }
	@cat $(REPAIR_DIR)/summary.rpt

repair: $(REPAIR_DB)

# FILL, FINAL LAYOUT AND GDS
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def

$(FINAL_DIR)/inputs.sha256: $(REPAIR_DB) FORCE
	$(call stamp,$(REPAIR_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/gds.py tools/tools.mk,"$$($(PNR_VERSION))")

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha256
	@echo "fill, views and GDS: $(FINAL_DIR)/finish.log"
	@$(LAYOUT_ENV) $(PNR_RUN) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	@cat $(FINAL_DIR)/summary.rpt

finish: $(FINAL_DEF)

# TIMING VIEWS
# Each corner's Liberty comes from a session of its own.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(CONSTRAINTS) flow/config.tcl flow/views.tcl flow/reports.tcl tools/tools.mk,"$$($(PNR_VERSION))")

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs.sha256
	@echo "timing view at $*: $(VIEWS_DIR)/views_$*.log"
	@$(LAYOUT_ENV) CORNER=$* $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

views: $(VIEW_LIBS)

# Floorplan, scan, SLVT share and reserved-track checks of the routed layout.
layout-check: $(FINAL_DEF)
	@echo "layout check: $(FINAL_DIR)/check_layout.log"
	@$(LAYOUT_ENV) CHECK_DEF=$(abspath $(FINAL_DEF)) CHECK_STAGE=routed $(PNR_RUN) scripts/check_floorplan.tcl \
		> $(FINAL_DIR)/check_layout.log 2>&1 || { grep FAIL $(FINAL_DIR)/check_layout.log; exit 1; }

# Each verdict must fail on a copy of the final DEF damaged on purpose.
layout-check-cases: $(FINAL_DEF)
	$(LAYOUT_ENV) PNR_RUN="$(PNR_RUN)" tests/cases/layout_check/bad_inputs.py $(abspath $(FINAL_DEF)) $(BUILD)/layout_check_cases

# CLOCK TREE REPORT
# Insertion delay and skew of each clock on the final layout, one corner a session. The limits bound the
# spread of each clock's register arrivals, in ps, at every corner.
CLOCK_REPORT_DIR := $(BUILD)/clock_report
CLOCK_CORNERS := SS FF
CLOCK_SKEW_LIMITS := core_clk 75 hclk 30
CLOCK_ENV = $(LAYOUT_ENV) CLOCK_SKEW_LIMITS="$(CLOCK_SKEW_LIMITS)" CLOCK_REPORT_DIR=$(abspath $(CLOCK_REPORT_DIR))

clock-report: $(FINAL_DEF)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_REPORT_DIR)/clock_report_$$corner.log; \
		echo "clock report at $$corner: $$log"; \
		$(CLOCK_ENV) CORNER=$$corner $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
		grep -q '^clock report:' $$log || { tail -20 $$log; status=1; }; \
		sed -n '/^clock  *pins/,/^clock report:/p' $$log | grep -v '^clock report:' || true; \
		grep '^FAIL' $$log || true; \
	done; \
	exit $$status

# Each verdict must fail on a damaged copy of the final layout or on inputs that can't be read.
clock-report-cases: $(FINAL_DEF)
	$(CLOCK_ENV) PNR_RUN="$(PNR_RUN)" tests/cases/clock_report/run.sh $(abspath $(FINAL_DIR)/$(TOP).odb) \
		$(BUILD)/clock_report_cases

# GATE-LEVEL SIMULATION
# Scan shift and power-up reset of the routed netlist, without timing.
GATESIM_DIR := $(BUILD)/gatesim
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
GATESIM_MODELS := $(GATESIM_DIR)/cells.v $(wildcard tb/macros/*.v)

$(GATESIM_DIR)/cells.v: tb/gate/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) tb/gate/cell_models.py --out $@

scan-sim: $(FINAL_DEF) $(GATESIM_DIR)/cells.v
	@echo "scan chains: $(GATESIM_DIR)/scan_chains.log"
	@$(PYTHON) scripts/scan_chains.py $(FINAL_NETLIST) --params $(GATESIM_DIR)/scan_chains.svh \
		--json $(GATESIM_DIR)/scan_chains.json > $(GATESIM_DIR)/scan_chains.log 2>&1 \
		|| { grep -E 'FAIL|Error' $(GATESIM_DIR)/scan_chains.log; exit 1; }
	@echo "scan shift: $(GATESIM_DIR)/scan_shift.log"
	@$(GATESIM_RUN) -I $(GATESIM_DIR) tb_scan_shift tb/gate/tb_scan_shift.sv $(FINAL_NETLIST) $(GATESIM_MODELS) \
		> $(GATESIM_DIR)/scan_shift.log 2>&1 || { tail -20 $(GATESIM_DIR)/scan_shift.log; exit 1; }
	@grep '^scan shift: PASS' $(GATESIM_DIR)/scan_shift.log

reset-sim: $(FINAL_DEF) $(GATESIM_DIR)/cells.v
	@echo "power-up reset: $(GATESIM_DIR)/reset.log"
	@$(GATESIM_RUN) tb_reset tb/gate/tb_reset.sv $(FINAL_NETLIST) $(GATESIM_MODELS) \
		> $(GATESIM_DIR)/reset.log 2>&1 || { tail -20 $(GATESIM_DIR)/reset.log; exit 1; }
	@grep '^reset: PASS' $(GATESIM_DIR)/reset.log

# Each check must fail on a netlist damaged on purpose.
gatesim-cases: $(FINAL_DEF)
	GATESIM_RUN="$(GATESIM_RUN)" tests/cases/gatesim/run.sh $(FINAL_NETLIST) $(GATESIM_DIR)/cases

# WORKLOAD SEEDS
# The workload, string-rows and row-shape runs at seeds 1 to 64 on the RTL, each figure held to its
# sign-off goal.
SEEDS_DIR := $(BUILD)/workload_seeds
SEEDS_JOBS ?= 6

workload-seeds: $(GATESIM_DIR)/cells.v
	@rm -rf $(SEEDS_DIR)
	@BENCH_RUN="$(BENCH_RUN)" $(PYTHON) scripts/workload_seeds.py --seeds 64 --jobs $(SEEDS_JOBS) --out $(SEEDS_DIR) \
		$(GATESIM_MODELS)

# The check must fail on each kind of bad run.
workload-seeds-cases:
	tests/cases/workload_seeds/run.sh $(BUILD)/workload_seeds_cases

# SHAPE RATES
# The long-string shapes of the string_fetch run over sustained traffic in the project's bench, at seeds 1
# to 8. The figures are reported and not judged, so only a failed or unparsed run fails.
SHAPES_DIR := $(BUILD)/shape_rates

shape-rates: $(GATESIM_DIR)/cells.v
	@rm -rf $(SHAPES_DIR)
	@BENCH_RUN="$(BENCH_RUN)" $(PYTHON) scripts/shape_rates.py --seeds 8 --jobs $(SEEDS_JOBS) --out $(SHAPES_DIR) \
		$(GATESIM_MODELS)

shape-rates-cases:
	tests/cases/shape_rates/run.sh $(BUILD)/shape_rates_cases

# LANE COUNTS
# The slot ring of the project's bench at the plan's other lane counts, whose 12 and 20 slots are no power
# of two. The mutant check builds the design at four lanes only, so these runs stay out of the sign-off.
LANE_COUNTS_DIR := $(BUILD)/lane_counts

lane-counts: $(GATESIM_DIR)/cells.v
	@rm -rf $(LANE_COUNTS_DIR) && mkdir -p $(LANE_COUNTS_DIR)
	@status=0; for lanes in 3 5; do \
		log=$(LANE_COUNTS_DIR)/lanes_$$lanes.log; \
		if BENCH_DEFINES=LANES=$$lanes $(BENCH_RUN) tb_string_cases $(RTL_FILES) model/row_encoder_model.sv \
			tests/bench/tb_string_cases.sv $(GATESIM_MODELS) +test=slot_ring +seed=1 > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log; then \
			echo "slot ring at LANES $$lanes: pass"; \
		else \
			echo "slot ring at LANES $$lanes: FAIL ($$log)"; status=1; \
		fi; \
	done; exit $$status

# GRANT ORDER CASE
# The string fetch's assertions in dispatch, fetch, ingest and the packet buffers must fail on copies of
# the RTL damaged on purpose.
string-checks-case: $(GATESIM_DIR)/cells.v
	BENCH_RUN="$(BENCH_RUN)" tests/cases/string_checks/run.sh $(BUILD)/string_checks_case $(GATESIM_MODELS)

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/inputs.sha256: $(PLACED_NETLIST) FORCE
	$(call stamp,$(PLACED_NETLIST) design.json $(RTL_FILES) tools/equiv.sh scripts/netlist_without_port.py tools/tools.mk,LANES=$(LANES) "$$($(EQUIV_VERSION))")

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@echo "equivalence of $(PLACED_NETLIST) and the RTL: $(EQUIV_DIR)/equiv.log"
	@LANES=$(LANES) $(EQUIV_RUN) $(PLACED_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages > $(EQUIV_DIR)/equiv.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log

equiv: $(EQUIV_DIR)/passed

# KIT UPDATE AND ECO
include eco/kit.mk
include eco/eco.mk
include tools/area.mk

# SIGN-OFF CHECKS
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/bench

# CI
# MUTANT PROOFS
# Survivors of the mutant check that no test can catch, proven to change nothing at the unit's ports and
# registers (scripts/mutant_proofs.toml); the case target gives the proof a damaged copy that must differ.
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof
MUTANT_PROOF_JOBS ?= 4

.PHONY: mutant-proof mutant-proof-case
mutant-proof:
	@rm -rf $(MUTANT_PROOF_DIR)/equal
	@$(PYTHON) scripts/mutant_proof.py scripts/mutant_proofs.toml --expect equal --jobs $(MUTANT_PROOF_JOBS) \
		--out $(MUTANT_PROOF_DIR)/equal

mutant-proof-case:
	@rm -rf $(MUTANT_PROOF_DIR)/differ
	@$(PYTHON) scripts/mutant_proof.py scripts/mutant_proofs.toml --expect differ --jobs $(MUTANT_PROOF_JOBS) \
		--out $(MUTANT_PROOF_DIR)/differ

ci:
	$(MAKE) versions
	$(MAKE) bench
	$(MAKE) lane-counts
	$(MAKE) mutant-proof
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) early
	$(MAKE) equiv

# The whole flow to GDS and the views, then the whole sign-off and the project's own checks of what the
# sign-off does not measure. Every check runs even when one before it fails.
OWN_CHECKS := power-sources-check layout-check clock-report scan-sim reset-sim workload-seeds lane-counts \
	mutant-proof

# Both levels are built first: the base to GDS and views, then the ECO of the kit update on the base's
# routed database. The two sign-off runs follow one after the other.
signoff: finish views eco eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --record --out $(BUILD)/signoff || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -D build=$(BUILD) --record --out $(BUILD)/signoff_eco || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(ECO_CHECKS) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS) $(ECO_CHECKS)

# The release runs: the whole sign-off of each level again, with the release bars, on the layouts that
# make signoff built. With --release an open item fails the run, so the ECO's run fails while its frozen
# check stays open as a tool item (tb/pending). Both runs are made, one after the other.
release: finish views eco eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --release --out $(BUILD)/release || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -D build=$(BUILD) --release --out $(BUILD)/release_eco || status=1; \
	exit $$status

versions:
	@$(TOOL_VERSIONS)
	@yosys -V

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(REPAIR_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(EQUIV_DIR) $(GATESIM_DIR) $(BUILD)/early $(BUILD)/bench $(BUILD)/signoff $(BUILD)/release $(BUILD)/release_eco $(BUILD)/layout_check_cases \
		$(CLOCK_REPORT_DIR) $(BUILD)/clock_report_cases $(PICTURE_DIR) \
		$(SEEDS_DIR) $(BUILD)/workload_seeds_cases $(SHAPES_DIR) $(BUILD)/shape_rates_cases $(BUILD)/string_checks_case

FORCE:

