# nzc channel: model, benches, flow of both levels and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci function-tile function-top early-tile early-top floorplan-check xcheck signoff clean

all: top-place

include mk/model.mk
include mk/tile.mk
include mk/top.mk
include mk/reports.mk
include mk/scan.mk
include mk/proof.mk
include mk/handoff.mk
include mk/ci.mk

# function checks of each level
function-tile:
	signoff run signoff/nzc_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/ci/nzc_tile.function

function-top:
	signoff run signoff/nzc.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/ci/nzc.function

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

# Every level to GDS, then the sign-off of each level and the project's own checks in
# chains side by side (below). Every step runs even after a failure, and the target fails
# if any step failed or left no result.
SIGNOFF_STEPS := xcheck scan-sim-tile scan-sim-top func-proof-tile func-proof-top \
                 vt-report-tile vt-report-top flat-timing clock-slew spare-cells spare-cells-fault unclocked-pins
# the own checks that read the parasitics that the sign-off of nzc and nzc_tile extracted
SIGNOFF_SPEF_STEPS := flat-timing clock-slew
SIGNOFF_STATUS := $(BUILD)/signoff/status
# A release run gives --release, which compares each level with runs/signoff.csv of the
# commit, so that figures are recorded in a run of their own, and hands off the top.
SIGNOFF_MODE ?= --record
SIGNOFF_HANDOFF ?=
SIGNOFF_HANDOFF_RESULTS := $(if $(SIGNOFF_HANDOFF),handoff)
SIGNOFF_RESULTS := nzc_tile nzc $(SIGNOFF_STEPS) $(SIGNOFF_HANDOFF_RESULTS)

# one step of make signoff: its exit status goes to a file, and the chain goes on
define signoff_step
mkdir -p $(SIGNOFF_STATUS); \
if $(2); then echo 0 > $(SIGNOFF_STATUS)/$(1); \
else echo 1 > $(SIGNOFF_STATUS)/$(1); echo "make signoff: $(1) failed"; fi
endef
SUB_MAKE = $(MAKE) --no-print-directory -j1
# the sign-off command runs outside the chains' job server, as it did from a serial make
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS signoff run

.PHONY: release signoff-tile-run signoff-chain-top signoff-chain-own signoff-chain-handoff

# After the top is built, the sign-off of nzc and nzc_tile, the own checks and the
# hand-off do not read each other's results, except the checks that read extracted
# parasitics, which wait for them. The top's levels and power checks read the tile's own
# run, which empties its folder at the start, so the top's sign-off waits for it. Each
# flow and check keeps its own thread count, so the results are those of one chain.
signoff: tile-eco top-eco
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j 8 signoff-chain-top signoff-chain-own $(if $(SIGNOFF_HANDOFF),signoff-chain-handoff)
	status=0; \
	for name in $(SIGNOFF_RESULTS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null || echo none); \
	  case $$result in \
	    0) ;; \
	    none) echo "make signoff: $$name has no result"; status=1 ;; \
	    *) echo "make signoff: $$name failed"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

signoff-tile-run:
	$(call signoff_step,nzc_tile,$(SIGNOFF_RUN) signoff/nzc_tile.toml -j 8 $(SIGNOFF_MODE) --out $(BUILD)/signoff/nzc_tile)

signoff-chain-top: signoff-tile-run
	$(call signoff_step,nzc,$(SIGNOFF_RUN) signoff/nzc.toml -j 8 $(SIGNOFF_MODE) --out $(BUILD)/signoff/nzc)
	for step in $(SIGNOFF_SPEF_STEPS); do $(call signoff_step,$$step,$(SUB_MAKE) $$step); done

signoff-chain-own:
	for step in $(filter-out $(SIGNOFF_SPEF_STEPS),$(SIGNOFF_STEPS)); do $(call signoff_step,$$step,$(SUB_MAKE) $$step); done

# the hand-off of the top, beside the sign-off, as it reads only the built databases
signoff-chain-handoff:
	$(call signoff_step,handoff,$(SUB_MAKE) handoff)

# one make signoff of a clean clone from an empty build folder, with the release bars
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_MODE=--release SIGNOFF_HANDOFF=1

clean:
	rm -rf $(BUILD)/*
