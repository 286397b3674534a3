# ---------------------------------------------------------------
# kit_update.mk  updated kit copy and its check
# ---------------------------------------------------------------
# The script writes the GDS through the klayout Python module, so
# PYTHON_EXE must name an interpreter that has it (/opt/eda/bin/python).
KIT_UPDATE_DIR ?= build/kit_update
PYTHON_EXE     ?= python3

.PHONY: kit-update kit-update-check

$(KIT_UPDATE_DIR)/kit_update.json: flow/kit_update.py
	$(PYTHON_EXE) flow/kit_update.py --out $(KIT_UPDATE_DIR)

kit-update: $(KIT_UPDATE_DIR)/kit_update.json

kit-update-check: $(KIT_UPDATE_DIR)/kit_update.json
	KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) python3 -m pytest tests/kit_update -q
