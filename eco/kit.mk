.PHONY: kit-update kit-update-test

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
