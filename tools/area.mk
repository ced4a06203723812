# AREA BUDGET
# Synthesis with the unit borders kept, then the unit and layout tables from the netlists and stage layouts.
UNITS_DIR := $(BUILD)/units
LAYOUT_BUILD ?= $(BUILD)
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef
AREA_LIBS = $(wildcard $(foreach vt,LVT SLVT RVT,$(foreach kind,AO INVBUF OA SIMPLE,$(ASAP7_LIB)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz) $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(ASAP7_LIB)/$(macro).lib)
AREA_LEFS = $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(ASAP7_LEF)/$(macro).lef)

# The tables name the netlists they come from.
UNITS_SOURCE ?= the synthesis of the second RTL freeze with the unit borders kept and optimised across
LAYOUT_SOURCE ?= the stage layouts and routed netlist of the second RTL freeze with the layout tool at high effort

.PHONY: units-synth area-tables

units-synth:
	@mkdir -p $(UNITS_DIR)
	SYNTH_DIR=$(UNITS_DIR)/across UNIT_HIERARCHY=across SYNTH_SDC=constraints/func.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) LANES=$(LANES) gatesyn tools/synth_units.tcl > $(UNITS_DIR)/across.log 2>&1
	SYNTH_DIR=$(UNITS_DIR)/in_place UNIT_HIERARCHY=in_place SYNTH_SDC=constraints/func.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) LANES=$(LANES) gatesyn tools/synth_units.tcl > $(UNITS_DIR)/in_place.log 2>&1

area-tables:
	$(PYTHON) scripts/unit_area.py $(UNITS_DIR)/across/$(TOP).units.v --liberty $(AREA_LIBS) \
	  --expect-report $(SYNTH_DIR)/results.rpt \
	  --source "$(UNITS_SOURCE)" \
	  -o doc/area_units.rst
	$(PYTHON) scripts/layout_cells.py --synth $(LAYOUT_BUILD)/synth/$(TOP).v \
	  --stages $(foreach stage,floorplan place cts route repair,$(stage)=$(LAYOUT_BUILD)/$(stage)/$(TOP).def) \
	  --routed $(LAYOUT_BUILD)/final/$(TOP).v --liberty $(AREA_LIBS) --lef $(AREA_LEFS) \
	  --source "$(LAYOUT_SOURCE)" -o doc/area_layout.rst
