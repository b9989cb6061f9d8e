PYTHON ?= python3
BUILD ?= build

ECO_WORK := $(BUILD)/nzc_eco
ECO_SOURCE := $(ECO_WORK)/source
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb doc tests designs constraints scripts
ECO_INPUTS = mk/eco.mk $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-source eco-model-test

eco-source: $(ECO_STAMPS)/source.done

# The hash file is rewritten only when its content changes, so the copy is rebuilt
# when a patch or a released file changes and never for a date alone.
$(ECO_STAMPS)/source.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# --forward keeps patch from reversing a patch that looks applied, and --fuzz=0 lets no
# hunk land on lines that differ from the released files.
$(ECO_STAMPS)/source.done: $(ECO_STAMPS)/source.hash
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	for file in $(ECO_PATCHES); do \
	  echo "eco-source: $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 --batch -d $(ECO_SOURCE).new < $$file \
	    || { echo "eco-source: $$file does not apply"; exit 1; }; \
	done
	cd $(ECO_SOURCE).new && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	touch $@

eco-model-test: eco-source
	cd $(ECO_SOURCE) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

FORCE:

# synthesis of the patched top, by the release's flow configuration with the copy's RTL
ECO_RESULTS := $(ECO_WORK)/results/asap7/nzc/base
ECO_SYNTH_V := $(ECO_RESULTS)/1_2_yosys.v
ECO_CORES ?= 8
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_TILE_VIEW_FILES = $(TILE_VIEW_FILES) $(TILE_FLOW_VIEW_FILES)
ECO_SYNTH_INPUTS = $(ECO_TOP_RTL) constraints/nzc_func.sdc flow/nzc/flow.sdc flow/nzc/config.mk \
                   flow/nzc/layer_rc.tcl flow/scripts/scan_swap.tcl $(ECO_TILE_VIEW_FILES)

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(abspath flow/nzc/config.mk) \
           WORK_HOME=$(abspath $(ECO_WORK)) \
           TOP_FLOORPLAN=$(abspath $(TOP_FLOORPLAN_DIR)) \
           TILE_VIEWS=$(abspath $(TOP_VIEWS)) \
           NUM_CORES=$(ECO_CORES) \
           DONT_USE_CELLS='$(TOP_DONT_USE)' \
           TOP_RTL='$(abspath $(ECO_TOP_RTL))'

.PHONY: eco-synth

eco-synth: $(ECO_STAMPS)/synth.done

# The tile's views are the release's and are never rebuilt here, so they are only hashed.
$(ECO_STAMPS)/synth.hash: FORCE $(ECO_STAMPS)/source.done
	@for file in $(ECO_TILE_VIEW_FILES); do test -f $$file || { echo "eco-synth: $$file is missing"; exit 1; }; done
	@sha256sum $(ECO_SYNTH_INPUTS) > $@.new
	@echo '$(TOP_DONT_USE)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	test -f $(ECO_SYNTH_V)
	touch $@

# The ECO round starts from the released top, by default the leakage-recovery round's
# database with its SDC and SPEF, and writes the variant fmt beside the ECO's synthesis.
ECO_START_ODB ?= $(TOP_ECO_ODB)
ECO_START_SDC ?= $(ECO_START_ODB:.odb=.sdc)
ECO_START_SPEF ?= $(ECO_START_ODB:.odb=.spef)
ECO_VARIANT := fmt
ECO_TOP_RESULTS := $(ECO_WORK)/results/asap7/nzc/$(ECO_VARIANT)
ECO_TOP_LOGS := $(ECO_WORK)/logs/asap7/nzc/$(ECO_VARIANT)
ECO_TOP_ORFS = $(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT)
# Nets that an attempt of the round found without pin access (flow/nzc/eco_format_procs.tcl,
# route_eco_nets): each failed attempt adds one, and the round is made again from the start
# with them, at most eight attempts.
ECO_ACCESS_NETS = $(ECO_TOP_RESULTS)/eco_access_nets.txt
ECO_TOP_INPUTS = $(ECO_START_ODB) $(ECO_START_SDC) $(ECO_START_SPEF) constraints/nzc_func.sdc flow/nzc/eco_format.tcl \
                 flow/nzc/eco_format_procs.tcl flow/nzc/eco_guard.tcl scripts/eco_guard_check.py \
                 flow/nzc/final_report.tcl flow/nzc/config.mk \
                 $(TOP_VIEWS)/nzc_tile.gds $(ECO_TILE_VIEW_FILES)

.PHONY: eco-top

eco-top: $(ECO_STAMPS)/top.done

$(ECO_STAMPS)/top.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_TOP_INPUTS); do test -f $$file || { echo "eco-top: $$file is missing"; exit 1; }; done
	@sha256sum $(ECO_TOP_INPUTS) > $@.new
	@echo '$(ECO_CORES)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/top.done: $(ECO_STAMPS)/top.hash
	rm -rf $(ECO_TOP_RESULTS) $(foreach folder,logs reports objects,$(ECO_WORK)/$(folder)/asap7/nzc/$(ECO_VARIANT))
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	for attempt in 1 2 3 4 5 6 7 8; do \
	  if $(ECO_TOP_ORFS) ECO_ODB=$(abspath $(ECO_START_ODB)) ECO_SDC=$(abspath constraints/nzc_func.sdc) \
	       ECO_SPEF=$(abspath $(ECO_START_SPEF)) RUN_SCRIPT=$(abspath flow/nzc/eco_format.tcl) \
	       ECO_ACCESS_NETS=$(abspath $(ECO_ACCESS_NETS)) RUN_LOG_NAME_STEM=6_eco_format_$$attempt run > /dev/null; then \
	    break; \
	  fi; \
	  taken=$$(cat $(ECO_ACCESS_NETS) 2>/dev/null | wc -l); \
	  test "$$taken" = "$$attempt" || { echo "eco-top: the round failed, see $(ECO_TOP_LOGS)/6_eco_format_$$attempt.log"; exit 1; }; \
	  echo "eco-top: attempt $$attempt stopped at a pin without access, made again with $$taken nets taken up"; \
	done
	test -f $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory eco-guard
	for name in 5_route 6_1_fill 6_final; do cp $(ECO_START_SDC) $(ECO_TOP_RESULTS)/$$name.sdc; done
	$(ECO_TOP_ORFS) PRE_FINAL_REPORT_TCL=$(abspath flow/nzc/final_report.tcl) do-6_report
	$(ECO_TOP_ORFS) do-gds
	touch $@

# Timing guard of the round: the start and the ECO's database, each timed one corner a
# session with the functional SDC; a slack that falls below both its start and zero, or
# more slew misses, remove the round's database and fail it.
ECO_GUARD := $(ECO_WORK)/guard
ECO_GUARD_RUN = $(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=2 \
                GUARD_SDC=$(abspath constraints/nzc_func.sdc) RUN_SCRIPT=$(abspath flow/nzc/eco_guard.tcl)

.PHONY: eco-guard eco-guard-test

eco-guard:
	rm -rf $(ECO_GUARD)
	mkdir -p $(ECO_GUARD)
	status=0; \
	for corner in slow fast; do \
	  $(ECO_GUARD_RUN) CORNERS=$$corner GUARD_ODB=$(abspath $(ECO_START_ODB)) GUARD_SPEF=$(abspath $(ECO_START_SPEF)) \
	    GUARD_OUT=$(abspath $(ECO_GUARD))/before_$$corner.txt RUN_LOG_NAME_STEM=6_eco_guard_before_$$corner run > /dev/null & \
	  $(ECO_GUARD_RUN) CORNERS=$$corner GUARD_ODB=$(abspath $(ECO_TOP_RESULTS))/6_1_fill.odb \
	    GUARD_SPEF=$(abspath $(ECO_TOP_RESULTS))/eco_format.spef \
	    GUARD_OUT=$(abspath $(ECO_GUARD))/after_$$corner.txt RUN_LOG_NAME_STEM=6_eco_guard_after_$$corner run > /dev/null & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status = 0 || { echo "eco-guard: a timing session failed"; exit 1; }
	$(PYTHON) scripts/eco_guard_check.py $(ECO_GUARD) | tee $(ECO_GUARD)/guard.txt \
	  || { rm -f $(ECO_TOP_RESULTS)/6_1_fill.odb; exit 1; }

# the guard's comparison on kept and lost timing and on a short line
eco-guard-test:
	$(PYTHON) scripts/eco_guard_check.py tests/cases/eco_guard/kept
	! $(PYTHON) scripts/eco_guard_check.py tests/cases/eco_guard/hold_lost
	! $(PYTHON) scripts/eco_guard_check.py tests/cases/eco_guard/short

# The project's own checks on the ECO's top. The scripts run from the patched copy, so that
# they read its bench, vectors and RTL; the tile is the released one. Flat timing and the
# clock-slew check read the SPEF that the sign-off of nzc_eco extracted.
ECO_TOP_ODB := $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_NETLIST := $(ECO_TOP_RESULTS)/6_final.v
ECO_SIGNOFF_SPEF_DIR := $(BUILD)/signoff/nzc_eco/parasitics
ECO_SIGNOFF_STEPS := eco-fill-check eco-spare-cells eco-xcheck eco-scan-sim eco-func-proof eco-vt-report eco-flat-timing \
                     eco-clock-slew

.PHONY: eco-checks $(ECO_SIGNOFF_STEPS)

eco-checks:
	status=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "eco-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

# four-state run of the patched RTL
eco-xcheck: eco-source
	bash $(ECO_SOURCE)/scripts/xcheck.sh $(abspath $(BUILD))/xcheck_eco

eco-scan-sim: eco-source
	bash $(ECO_SOURCE)/scripts/scan_sim.sh top $(abspath $(ECO_TOP_ODB)) $(abspath $(TILE_VIEW_ODB)) $(abspath $(BUILD))/scan/eco

eco-func-proof: eco-source
	bash $(ECO_SOURCE)/scripts/func_scan_proof.sh top $(abspath $(ECO_TOP_NETLIST)) $(abspath $(TILE_VIEW_ODB:.odb=.v)) \
	  $(abspath $(BUILD))/proof/eco

# the released top against the ECO's
eco-vt-report:
	$(PYTHON) scripts/vt_report.py nzc $(TOP_ECO_ODB) $(ECO_TOP_ODB) \
	  --lib $(SRAM_TYP_LIB) --stages 'release 1.1,after ECO 1' --logs $(REPORTS)/logs_eco --out $(REPORTS)/vt_nzc_eco.rst

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  FLAT_TOP_SPEF_DIR=$(ECO_SIGNOFF_SPEF_DIR) FLAT_DIR=$(REPORTS)/flat_eco

eco-clock-slew:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_NETLIST=$(ECO_TOP_NETLIST) \
	  CLOCK_SLEW_SPEF_DIR=$(ECO_SIGNOFF_SPEF_DIR) CLOCK_SLEW_DIR=$(REPORTS)/clock_slew_eco

# Fill taken out only under new cells, and no other start cell changed. Sign-off's frozen
# placement does not count fill cells, so this stands beside it.
eco-fill-check:
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/eco_fill_check.py $(TOP_ECO_ODB) $(ECO_TOP_ODB) --out $(REPORTS)/eco_fill.txt

# The round adds cells on fill sites only, so the spares keep the places and connections
# that the place stage gave them.
eco-spare-cells:
	$(MAKE) --no-print-directory spare-cells SPARE_ODB=$(ECO_TOP_ODB) SPARE_TABLE=$(REPORTS)/spare_cells_eco.rst

# picture of the ECO's routed top
.PHONY: eco-picture
eco-picture:
	openroad -python -exit flow/nzc/layout_image.py $(ECO_TOP_ODB) runs/nzc_eco_routed.png --width 600
