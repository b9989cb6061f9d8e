CI_JOBS ?= 4
CI_LOGS := $(BUILD)/ci/logs
CI_TIMES := $(CI_LOGS)/times.txt

CI_CHECKS := model-test handoff-docs-test unclocked-pins-test xcheck function-top function-tile \
             tile-place early-tile tile-floorplan-check top-place early-top top-floorplan-check \
             spare-cells spare-cells-fault

.PHONY: ci-checks ci-verdict $(CI_CHECKS:%=ci-%)

ci-checks: $(CI_CHECKS:%=ci-%)

# Each check runs in a make of its own with one job that stops at the first error, as it
# would alone, and writes its own log and exit status. Its job always succeeds, so that
# the order below never keeps a later check from running. A check that needs a level that
# failed to place is skipped. A failing check prints the end of its log.
$(CI_CHECKS:%=ci-%): ci-%:
	@mkdir -p $(CI_LOGS)
	@for need in $(CI_NEEDS); do \
	  if [ "$$(cat $(CI_LOGS)/$$need.status 2> /dev/null)" != 0 ]; then \
	    echo "ci: $* skipped, as $$need failed"; \
	    echo "$* skipped, as $$need failed" >> $(CI_TIMES); \
	    echo skipped > $(CI_LOGS)/$*.status; \
	    exit 0; \
	  fi; \
	done; \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j1 -S $(CI_FLAGS) $* > $(CI_LOGS)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo $$status > $(CI_LOGS)/$*.status; \
	echo "$* $$seconds s, exit $$status" >> $(CI_TIMES); \
	if [ $$status = 0 ]; then \
	  echo "ci: $* passed in $$seconds s"; \
	else \
	  echo "ci: $* FAILED after $$seconds s, the end of $(CI_LOGS)/$*.log:"; \
	  tail -n 60 $(CI_LOGS)/$*.log; \
	fi

# A check without an exit status of 0 fails CI, whether it failed, was skipped or never ran.
ci-verdict:
	@echo "ci: times, in the order the checks ended"
	@cat $(CI_TIMES)
	@failed=""; \
	for check in $(CI_CHECKS); do \
	  [ "$$(cat $(CI_LOGS)/$$check.status 2> /dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS, $(words $(CI_CHECKS)) checks"

# levels in order, the top on the placed tile's views
ci-top-place ci-early-tile ci-tile-floorplan-check: ci-tile-place
ci-early-top ci-top-floorplan-check ci-spare-cells ci-spare-cells-fault: ci-top-place

# The settings of each check are private, or a check that make starts for a later one
# would take over that one's settings.
ci-top-place ci-early-tile ci-tile-floorplan-check: private CI_NEEDS = tile-place
ci-early-top ci-top-floorplan-check ci-spare-cells ci-spare-cells-fault: private CI_NEEDS = top-place
ci-top-place: private CI_FLAGS = TILE_VIEW_ODB=$(TILE_PLACED_ODB)

# Every make that checks a level's stages rewrites its hash files, and two of them at once
# could see a half-written one and start the stage again. The checks on a placed level
# therefore take its place stage as done (-o), and its own job alone keys it.
ci-early-tile ci-tile-floorplan-check: private CI_FLAGS = -o $(TILE_STAMPS)/place.done
ci-early-top ci-top-floorplan-check: private CI_FLAGS = TILE_VIEW_ODB=$(TILE_PLACED_ODB) -o $(TOP_STAMPS)/place.done
ci-spare-cells ci-spare-cells-fault: private CI_FLAGS = TILE_VIEW_ODB=$(TILE_PLACED_ODB) -o $(TOP_STAMPS)/place.done \
                                                       SPARE_ODB=$(TOP_PLACED_ODB)

# Four jobs and this order hold CI to 15 threads: the tile's flow (6) with both function
# runs (4 each) and one simulation, then the top's flow (8) with the tile's function run
# or checks (4, 2 and 1), then the top's checks (8, 1 and the spare checks' 1 each).
ci-top-place: ci-function-top
