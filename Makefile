# nzc channel: model, benches, flow of both levels and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci function-tile function-top function-eco early-tile early-top floorplan-check xcheck signoff clean

all: top-place

include mk/model.mk
include mk/tile.mk
include mk/top.mk
include mk/reports.mk
include mk/scan.mk
include mk/proof.mk
include mk/handoff.mk
include mk/eco.mk
include mk/ci.mk

# function checks of each level
function-tile:
	signoff run signoff/nzc_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/ci/nzc_tile.function

function-top:
	signoff run signoff/nzc.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/ci/nzc.function

# the output-format change on a patched copy of the sources, with its own bench cases
function-eco: eco-model-test
	signoff run signoff/nzc_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/ci/nzc_eco.function

# Constraints and taps before routing. CI runs the tile's check beside the top's flow, so
# it takes two cores, and the top's check eight, one for each of its timing sessions.
early-tile: tile-ci-place
	signoff run signoff/nzc_tile.toml --early $(TILE_PLACED_ODB) -j 2 --out $(BUILD)/ci/nzc_tile.early

early-top: top-place
	signoff run signoff/nzc.toml --early $(TOP_PLACED_ODB) -j 8 --out $(BUILD)/ci/nzc.early

# floorplan, pin, layer and scan targets of both placed levels
floorplan-check: tile-floorplan-check top-floorplan-check

xcheck:
	bash scripts/xcheck.sh $(BUILD)/xcheck

# CI places the top on the placed tile's views, so that it needs no routed tile. The checks
# run side by side (mk/ci.mk), and CI fails once all have ended if any failed.
ci:
	@rm -rf $(CI_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-checks || status=1; \
	$(MAKE) --no-print-directory ci-verdict || status=1; \
	exit $$status

# Every level to GDS, the sign-off of each level, then the project's own checks. Every
# step runs even after a failure, and the target fails if any step failed.
SIGNOFF_STEPS := xcheck scan-sim-tile scan-sim-top func-proof-tile func-proof-top \
                 vt-report-tile vt-report-top flat-timing clock-slew spare-cells spare-cells-fault

# Release 1.2 adds the output-format ECO on the released top as a third level: its round,
# its sign-off and the own checks on its top.
signoff: tile-eco top-eco
	status=0; \
	signoff run signoff/nzc_tile.toml -j 8 --record --out $(BUILD)/signoff/nzc_tile || status=1; \
	signoff run signoff/nzc.toml -j 8 --record --out $(BUILD)/signoff/nzc || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	if $(MAKE) --no-print-directory eco-synth eco-top; then \
	  signoff run signoff/nzc_eco.toml -j 8 --record --out $(BUILD)/signoff/nzc_eco || status=1; \
	  $(MAKE) --no-print-directory eco-checks || status=1; \
	else \
	  echo "make signoff: the ECO round failed, so nzc_eco was not signed off"; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
