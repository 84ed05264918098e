SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

NUM_THREADS ?= 4
SIGNOFF_CONFIG := signoff/orizaba.toml
BUILD := build

include flow/flow.mk
include model/model.mk
include tests/checks.mk
include flow/pinout.mk
include flow/views.mk

.PHONY: help test ci-signoff decoder-bench link-layer-bench voter-check bench early floorplan-check signoff

help:
	@echo "make test            the CI set in three lanes: flow through global placement with the chains stitched, the voted-lane tests, early sign-off and floorplan check;"
	@echo "                     lock, design, bench, coverage and mutants; unit benches and the pinout check (NUM_THREADS is the whole budget, at least 4)"
	@echo "make bench           the top-level bench on the RTL (all runs)"
	@echo "make decoder-bench   the decoder's unit bench and its latency"
	@echo "make link-layer-bench  the link layer's unit bench with the directed scrub-window cases and the peer cases"
	@echo "make synth floorplan gpl place scan cts grt route final gds   the flow stages (gpl-scan: the chains on the global placement, for CI)"
	@echo "make model           the Murphi models (outside CI)"
	@echo "make signoff         every level from a clean checkout to GDS, then the sign-off and our own checks"
	@echo "make own-checks      our own checks on the final database and the sign-off's drop analysis"
	@echo "make own-checks-negative  each of our own checks on its bad input, where it must fail"
	@echo "make views           the hand-off views in build/orizaba/handoff, read back once (make views-check)"
	@echo "make views-check-negative  the read-back on damaged copies of the views, where it must fail"
	@echo "make pinout          doc/pinout.rst from the final database (PINOUT_RUN names the run)"
	@echo "make spare-table     the spare cell table of doc/physical.rst from the scan stage's database (SPARE_RUN names the run)"
	@echo "make pinout-check    the pinout against the pin table of the interface document"
	@echo "make pinout-check-negative  the pinout check on its bad inputs, where it must fail"

# FUNCTION
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

bench:
	bash tb/run.sh

decoder-bench:
	bash tests/decoder/run.sh

link-layer-bench:
	bash tests/link_layer/run.sh

# EARLY SIGN-OFF ON THE GLOBAL PLACEMENT
early: gpl-scan
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

floorplan-check: gpl-scan
	$(FLOORPLAN_CHECK)

voter-check: synth
	bash tests/voter/run.sh
	python3 tests/voter/check_lanes.py $(SYNTH_NETLIST)

test:
	bash tests/run_ci.sh

# FULL SIGN-OFF
# From a clean checkout every stage runs; otherwise the content stamps rebuild what changed.
# Our own checks run after the sign-off command, whatever its verdict, and make fails if either does.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out $(BUILD)/signoff/orizaba || status=$$?; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_OUT=$(BUILD)/signoff/orizaba || status=1; \
	exit $$status
