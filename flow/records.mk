# ---------------------------------------------------------------
# records.mk  run records drawn from sign-off reports
# ---------------------------------------------------------------
# Included by the Makefile, which sets PYTHON.

# make worst-paths [WORST_FROM=FOLDER WORST_OUT=FILE] writes the worst
# setup and hold paths of a sign-off folder as an .rst fragment.
WORST_FROM ?= build/signoff/pdsch_jd
WORST_OUT  ?= build/records/worst-paths.rst

.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(WORST_FROM) --out $(WORST_OUT)
