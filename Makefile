CONFIG := signoff/harq_combiner.toml
THREADS ?= 8
FUNCTIONAL_JOBS ?= $(THREADS)
# Parallel sessions of the own clock script, and of the frozen block's sign-off while the ECO's
# flow runs beside it in make signoff (THREADS for the ECO, these on the remaining cores).
OWN_JOBS ?= 4
SIGNOFF_SIDE_JOBS ?= 3
NUM_BANKS ?= 4

.PHONY: all test bench functional early model model-tests check-floorplan own-checks signoff handoff picture clean

all: gds

include flow/flow.mk
-include flow/handoff.mk eco/eco.mk

# FUNCTIONAL CHECKS
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

functional:
	signoff run $(CONFIG) -j $(FUNCTIONAL_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/functional

model-tests:
	/usr/bin/python3 -m pytest -q tests/model

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run_models.sh

# PLACED DESIGN
early: ci-place
	signoff run $(CONFIG) -j $(THREADS) --early build/flow/3_2_scan_stitch.odb --out build/signoff/early

check-floorplan: ci-place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py build/flow/3_2_scan_stitch.odb

# CI
test: model-tests eco-model-tests functional early check-floorplan

# OWN CHECKS
# Targets that the sign-off command does not measure, and the power by group and kind from the
# sign-off's power run. Every check runs, and the target fails at the end if any of them failed.
# The ECO runs the same checks on its own sources, database and parasitics (eco-own-checks).
OWN_DIR = build/own
OWN_SOURCES = .
OWN_DB = $(FLOW_DIR)/6_final.odb
SIGNOFF_DIR = build/signoff/harq_combiner
own-checks:
	@mkdir -p $(OWN_DIR); failed=""; \
	scripts/reset_xcheck.sh --design $(OWN_SOURCES) $(OWN_DIR)/reset || failed="$$failed reset"; \
	scripts/latency_check.sh --design $(OWN_SOURCES) $(OWN_DIR)/latency || failed="$$failed latency"; \
	$(PYTHON) scripts/scan_shift.py $(OWN_DB) $(OWN_DIR)/scan || failed="$$failed scan"; \
	$(OPENROAD) -no_init -no_splash -exit -python scripts/design_figures.py $(OWN_DB) \
	  || failed="$$failed figures"; \
	THREADS=2 JOBS=$(OWN_JOBS) SEQ_LIB_DIR=$(abspath $(TIMING_LIB_DIR)) scripts/clock_tree.sh $(OWN_DB) $(OWN_DIR)/clock $(SIGNOFF_DIR)/parasitics \
	  || failed="$$failed clock"; \
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_DIR) --odb $(OWN_DB) --limits signoff/harq_combiner.limits.toml \
	  > $(OWN_DIR)/power.txt 2>&1 && cat $(OWN_DIR)/power.txt || { cat $(OWN_DIR)/power.txt; failed="$$failed power"; }; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# SIGN-OFF
# make signoff signs off the frozen block and builds the ECO from the frozen block's final database
# side by side: the ECO's flow takes THREADS, and the frozen block's sign-off and own checks the
# remaining cores (SIGNOFF_SIDE_JOBS, one clock session at a time). The ECO is then signed off
# and its own checks run. Each part runs even when another failed, except that the ECO needs its
# GDS, and the target fails at the end if any failed. The own checks read the parasitics that
# the sign-off wrote. The ECO's flow log is build/eco/gds.log.
signoff: gds
	@mkdir -p $(ECO_DIR); failed=""; \
	$(MAKE) --no-print-directory eco-gds > $(ECO_DIR)/gds.log 2>&1 & eco=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks OWN_JOBS=1 || failed="$$failed own-checks"; \
	echo "waiting for the ECO's flow (build/eco/gds.log)"; \
	if wait $$eco; then \
	  tail -3 $(ECO_DIR)/gds.log; \
	  $(MAKE) --no-print-directory eco-signoff || failed="$$failed eco-signoff"; \
	  $(MAKE) --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	else tail -40 $(ECO_DIR)/gds.log; failed="$$failed eco-gds"; fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "frozen block and ECO signed off"

# README PICTURE
# The final database with the cells coloured by unit and the clock nets drawn over them. The
# target reads the database and never builds it.
PICTURE_DB ?= $(FLOW_DIR)/6_final.odb
PICTURE_OUT ?= build/picture/layout.png
picture:
	@mkdir -p $(dir $(PICTURE_OUT))
	$(OPENROAD) -no_init -no_splash -threads 2 -exit -python scripts/layout_picture.py $(PICTURE_DB) $(PICTURE_OUT)

# HAND-OFF
# The views of both configurations (flow/handoff.mk). Each reads its final database and GDS.
handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory eco-handoff

clean: clean-flow
	rm -rf build/signoff
