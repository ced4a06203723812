.PHONY: kit-update kit-update-test eco-banned-check eco-frozen-check eco-checks-cases eco-frozen-except \
	eco-frozen-except-check

# KIT UPDATE
# The updated platform links every file of the kit but the layer RC, the extraction rules and the cell lists.
ECO_BUILD := $(BUILD)/eco
KIT_DIR := $(FLOW_HOME)/platforms/asap7
ECO_PLATFORM := $(ECO_BUILD)/platform
KIT_UPDATE_DIR := $(ECO_BUILD)/kit_update

$(KIT_UPDATE_DIR)/inputs.sha256: FORCE
	$(call stamp,eco/kit_update.py flow/config.tcl $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules,"$$(ls -lL $(KIT_DIR) $(KIT_DIR)/lib/NLDM $(KIT_DIR)/lef | sha256sum)")

$(ECO_PLATFORM)/setRC.tcl: $(KIT_UPDATE_DIR)/inputs.sha256
	@echo "kit update: $(KIT_UPDATE_DIR)/kit_update.log"
	@$(PYTHON) eco/kit_update.py $(ECO_PLATFORM) --kit $(KIT_DIR) > $(KIT_UPDATE_DIR)/kit_update.log 2>&1 \
		|| { tail -20 $(KIT_UPDATE_DIR)/kit_update.log; exit 1; }
	@tail -1 $(KIT_UPDATE_DIR)/kit_update.log

$(ECO_PLATFORM)/rcx_patterns.rules $(ECO_PLATFORM)/banned_cells.txt $(ECO_PLATFORM)/dont_use.txt: $(ECO_PLATFORM)/setRC.tcl

kit-update: $(ECO_PLATFORM)/setRC.tcl

# The check of the written platform must fail on copies with one layer left unscaled.
kit-update-test:
	$(PYTHON) tests/cases/kit_update/bad_platforms.py $(ECO_BUILD)/kit_update_cases

# ECO CHECKS
# Both compare the ECO's final layout with the frozen base, which is read as it stands and never rebuilt here.
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/$(TOP).v
BASE_DEF := $(BUILD)/final/$(TOP).def
BASE_NETLIST := $(BUILD)/final/$(TOP).v

eco-banned-check: $(ECO_FINAL_DEF) $(ECO_PLATFORM)/banned_cells.txt
	@$(PYTHON) eco/banned_check.py --banned $(ECO_PLATFORM)/banned_cells.txt --netlist $(ECO_FINAL_NETLIST) \
		--def $(ECO_FINAL_DEF)

eco-frozen-check: $(ECO_FINAL_DEF)
	@$(PYTHON) eco/frozen_check.py --base $(BASE_DEF) --eco $(ECO_FINAL_DEF) --lef-dir $(KIT_DIR)/lef

# Each check must fail on a copy of the base damaged on purpose. The copies with banned masters stay in
# $(ECO_BUILD)/check_cases/banned for the ECO's own replacement test.
eco-checks-cases: $(ECO_PLATFORM)/banned_cells.txt
	$(PYTHON) tests/cases/eco_banned/swapped_masters.py --banned $(ECO_PLATFORM)/banned_cells.txt \
		--netlist $(BASE_NETLIST) --def $(BASE_DEF) $(ECO_BUILD)/check_cases/banned
	$(PYTHON) tests/cases/eco_frozen/moved.py --def $(BASE_DEF) $(ECO_BUILD)/check_cases/frozen
	PYTHON=$(PYTHON) tests/cases/eco_frozen/except_lists.sh $(BASE_DEF) $(ECO_BUILD)/check_cases/except

# SIGN-OFF EXCEPTIONS
# Every cell that the ECO resizes, replaces, moves or removes needs an exception from the sign-off's frozen
# placement. The list is written from the ECO's change log, and the check stops when the committed list
# no longer matches it.
ECO_CHANGES := $(ECO_BUILD)/final/changes.tsv
FROZEN_EXCEPT := signoff/$(TOP)_eco.except.toml

eco-frozen-except: $(ECO_FINAL_DEF)
	$(PYTHON) eco/frozen_except.py $(ECO_CHANGES) --base-def $(BASE_DEF) --out $(FROZEN_EXCEPT)

eco-frozen-except-check: $(ECO_FINAL_DEF)
	@$(PYTHON) eco/frozen_except.py $(ECO_CHANGES) --base-def $(BASE_DEF) --out $(ECO_BUILD)/frozen_except.toml
	@cmp -s $(ECO_BUILD)/frozen_except.toml $(FROZEN_EXCEPT) \
		|| { echo "$(FROZEN_EXCEPT) does not match the ECO's change log: run make eco-frozen-except"; exit 1; }
	@echo "frozen except: $(FROZEN_EXCEPT) matches the ECO's change log"

ECO_CHECKS := eco-banned-check eco-frozen-check eco-frozen-except-check
