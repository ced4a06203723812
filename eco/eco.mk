include tools/eco.mk

# ECO ON THE FROZEN LAYOUT
# The stage starts from the frozen base's final database, with the layer RC, extraction rules and
# don't-use list of the updated platform.
ECO_BUILD := $(BUILD)/eco
ECO_PLATFORM := $(ECO_BUILD)/platform
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(TOP).def
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_KIT_FILES := $(addprefix $(ECO_PLATFORM)/,setRC.tcl rcx_patterns.rules banned_cells.txt dont_use.txt)
ECO_SCRIPTS := eco/eco.tcl eco/replace.tcl eco/changes.tcl eco/groups.tcl
ECO_ENV = BUILD_DIR=$(abspath $(BUILD)) ECO_DIR=$(abspath $(ECO_BUILD)) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) \
	THREADS=$(ECO_THREADS)

.PHONY: eco eco-views eco-replace-test eco-function

# The frozen base timed with the kit's own wire values, from the SPEF of the base flow.
$(ECO_REPORTS)/base_rc.rpt: $(FINAL_DEF) eco/timing.tcl eco/groups.tcl
	@mkdir -p $(@D)
	@echo "base timing with the kit's RC: $(ECO_REPORTS)/base_rc.log"
	@BUILD_DIR=$(abspath $(BUILD)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(PNR_THREADS) \
		TIMING_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_SS.spef) TIMING_REPORT=$(abspath $@) \
		TIMING_LABEL="frozen base, kit RC" $(PNR_RUN) eco/timing.tcl > $(ECO_REPORTS)/base_rc.log 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/base_rc.log; exit 1; }

$(ECO_FINAL_DIR)/inputs.sha256: $(FINAL_DEF) $(ECO_KIT_FILES) FORCE
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(ECO_KIT_FILES) $(CONSTRAINTS) flow/config.tcl flow/load.tcl flow/reports.tcl flow/gds.py $(ECO_SCRIPTS) $(LAYOUT_HOOKS) tools/tools.mk tools/eco.mk,"$$($(PNR_VERSION))" "$(ECO_REPAIR_ARGS)" "$(ECO_HOLD_ARGS)" "ECO_THREADS=$(ECO_THREADS)")

$(ECO_FINAL_DEF): $(ECO_FINAL_DIR)/inputs.sha256 $(ECO_REPORTS)/base_rc.rpt
	@echo "ECO: $(ECO_FINAL_DIR)/eco.log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(ECO_PNR_RUN) eco/eco.tcl > $(ECO_FINAL_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_FINAL_DIR)/eco.log; exit 1; }; \
	echo "ECO took $$(( $$(date +%s) - start )) s"
	@cat $(ECO_FINAL_DIR)/summary.rpt

eco: $(ECO_FINAL_DEF)

# ECO VIEWS
# Liberty of each corner in a session of its own, and the abstract with the reserved M7 tracks free. SPEF,
# SDC, GDS and netlist come from the ECO stage.
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(TOP)_$(corner).lib)
ECO_VIEWS_ENV = BUILD_DIR=$(abspath $(ECO_BUILD)) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) THREADS=$(PNR_THREADS)

$(ECO_VIEWS_DIR)/inputs.sha256: $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(ECO_FINAL_DIR)/$(TOP).odb $(CONSTRAINTS) flow/config.tcl flow/views.tcl flow/reports.tcl eco/abstract.tcl tools/tools.mk,"$$($(PNR_VERSION))")

$(ECO_VIEWS_DIR)/$(TOP)_%.lib: $(ECO_VIEWS_DIR)/inputs.sha256
	@echo "ECO timing view at $*: $(ECO_VIEWS_DIR)/views_$*.log"
	@$(ECO_VIEWS_ENV) CORNER=$* $(PNR_RUN) flow/views.tcl > $(ECO_VIEWS_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(ECO_VIEWS_DIR)/views_$*.log; exit 1; }

$(ECO_VIEWS_DIR)/$(TOP).lef: $(ECO_VIEWS_DIR)/inputs.sha256
	@echo "ECO abstract: $(ECO_VIEWS_DIR)/abstract.log"
	@$(ECO_VIEWS_ENV) $(PNR_RUN) eco/abstract.tcl > $(ECO_VIEWS_DIR)/abstract.log 2>&1 \
		|| { tail -20 $(ECO_VIEWS_DIR)/abstract.log; exit 1; }
	@tail -1 $(ECO_VIEWS_DIR)/abstract.log

ECO_HANDOFF := $(ECO_FINAL_DIR)/$(TOP).gds $(ECO_FINAL_DIR)/$(TOP).v $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEW_LIBS) \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(ECO_VIEWS_DIR)/$(TOP)_func.sdc $(ECO_VIEWS_DIR)/$(TOP)_shift.sdc

eco-views: $(ECO_VIEW_LIBS) $(ECO_VIEWS_DIR)/$(TOP).lef
	@for file in $(ECO_HANDOFF); do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done
	@ls -l $(ECO_HANDOFF)

# The replacement of banned cells on a damaged copy of the frozen layout, without timing or routing.
eco-replace-test: $(FINAL_DEF) $(ECO_KIT_FILES)
	@BUILD_DIR=$(abspath $(BUILD)) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) THREADS=$(PNR_THREADS) PNR_RUN="$(PNR_RUN)" \
		tests/cases/eco_replace/run.sh $(ECO_BUILD)/replace_case

# Function and banned count of the ECO's netlist against the frozen one.
eco-function: $(ECO_FINAL_DEF)
	@echo "ECO function check: $(ECO_REPORTS)/function.log"
	@$(PYTHON) eco/check_function.py $(FINAL_DIR)/$(TOP).v $(ECO_FINAL_DIR)/$(TOP).v \
		--liberty '$(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*' --banned $(ECO_PLATFORM)/banned_cells.txt \
		> $(ECO_REPORTS)/function.log 2>&1 || { tail -20 $(ECO_REPORTS)/function.log; exit 1; }
	@tail -3 $(ECO_REPORTS)/function.log
