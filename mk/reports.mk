REPORTS := $(BUILD)/reports
SRAM_TYP_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# the last database of each level: the ECO's, the routed one, or the placed one
TILE_REPORT_ODB = $(firstword $(wildcard $(TILE_ECO_ODB) $(TILE_FINAL_ODB)) $(TILE_PLACED_ODB))
TOP_REPORT_ODB = $(firstword $(wildcard $(TOP_ECO_ODB) $(TOP_FINAL_ODB)) $(TOP_PLACED_ODB))

.PHONY: vt-report-tile vt-report-top flat-timing clock-slew leakage-trial spare-cells spare-cells-fault

# the routed tile and, once it exists, the delivered tile after its leakage recovery
vt-report-tile:
	$(PYTHON) scripts/vt_report.py nzc_tile $(if $(wildcard $(TILE_ECO_ODB)),$(TILE_FINAL_ODB) $(TILE_ECO_ODB),$(TILE_REPORT_ODB)) \
	  --logs $(REPORTS)/logs --out $(REPORTS)/vt_nzc_tile.rst

# the routed top and, once it exists, the ECO's database after the leakage recovery
vt-report-top:
	$(PYTHON) scripts/vt_report.py nzc $(if $(wildcard $(TOP_ECO_ODB)),$(TOP_FINAL_ODB) $(TOP_ECO_ODB),$(TOP_REPORT_ODB)) \
	  --lib $(SRAM_TYP_LIB) --logs $(REPORTS)/logs --out $(REPORTS)/vt_nzc.rst

# Flat timing reads the final netlists with the SPEF of each corner and the built tree.
# FLAT_STAGE=placed writes netlists from the placed databases instead and times them
# with ideal clocks and no parasitics at all. The top's netlist is the ECO's once it exists.
FLAT_STAGE ?= final
FLAT_TOP_SPEF_DIR ?= $(BUILD)/signoff/nzc/parasitics
FLAT_TILE_SPEF_DIR ?= $(BUILD)/signoff/nzc_tile/parasitics
FLAT_DIR ?= $(REPORTS)/flat_$(FLAT_STAGE)
FLAT_TILE_VIEWS ?= $(TOP_VIEWS)

ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.v) $(TOP_RESULTS)/6_final.v)
FLAT_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_ECO_RESULTS)/6_final.v) $(TILE_RESULTS)/6_final.v)
FLAT_SETTINGS = FLAT_PARASITICS=spef FLAT_CLOCKS=propagated \
                FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$$lib_corner.spef FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_DIR)/$$lib_corner.spef
else ifeq ($(FLAT_STAGE),placed)
FLAT_TOP_NETLIST := $(FLAT_DIR)/nzc.v
FLAT_TILE_NETLIST := $(FLAT_DIR)/nzc_tile.v
FLAT_SETTINGS = FLAT_PARASITICS=none FLAT_CLOCKS=ideal
else
$(error FLAT_STAGE is final or placed)
endif

$(FLAT_DIR)/nzc.v: $(TOP_PLACED_ODB)
	@mkdir -p $(@D)
	echo 'read_db $(abspath $<); write_verilog $(abspath $@)' | openroad -no_init -exit > $@.log 2>&1

$(FLAT_DIR)/nzc_tile.v: $(TILE_PLACED_ODB)
	@mkdir -p $(@D)
	echo 'read_db $(abspath $<); write_verilog $(abspath $@)' | openroad -no_init -exit > $@.log 2>&1

# One session for each corner and mode; every session runs, and any failure fails the target.
# The sign-off extraction names its SPEF files by corner (SS, FF). After each flat session
# the top is timed on the tile's views, and its slack at the tile pins is set against the
# flat slack; the comparison reports the difference and fails only if it cannot be made.
flat-timing: $(if $(filter placed,$(FLAT_STAGE)),$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST))
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.flat_pins.tsv $(FLAT_DIR)/*.tile_pins.tsv $(FLAT_DIR)/tile_pins.txt
	status=0; \
	for pair in slow:SS fast:FF; do corner=$${pair%:*}; lib_corner=$${pair#*:}; for mode in func shift; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode $(FLAT_SETTINGS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TILE_PIN_SLACKS=$(FLAT_DIR)/$${mode}_$$corner.flat_pins.tsv FLAT_DIR=$(FLAT_DIR) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^flat_timing:' $(FLAT_DIR)/$${mode}_$$corner.log || tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode $(FLAT_SETTINGS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TILE_VIEW=$(FLAT_TILE_VIEWS)/nzc_tile_$$corner.lib \
	  FLAT_TILE_PIN_SLACKS=$(FLAT_DIR)/$${mode}_$$corner.flat_pins.tsv \
	  FLAT_TILE_PIN_TABLE=$(FLAT_DIR)/$${mode}_$$corner.tile_pins.tsv FLAT_TILE_PIN_SUMMARY=$(FLAT_DIR)/tile_pins.txt \
	  sta -no_init -exit scripts/tile_pin_compare.tcl > $(FLAT_DIR)/$${mode}_$${corner}_tile_pins.log 2>&1 || status=1; \
	  grep '^flat_timing:' $(FLAT_DIR)/$${mode}_$${corner}_tile_pins.log || tail -5 $(FLAT_DIR)/$${mode}_$${corner}_tile_pins.log; \
	done; done; \
	exit $$status

# Slew at every pin of the top's clock trees on the final netlist and the sign-off's SPEF
# of each corner, judged at TT. The SRAM has a typical view only, which the SS and FF
# sessions use as well. CLOCK_SLEW_PLANT names a Tcl fragment that every session sources
# after the constraints, to see the check fail.
CLOCK_SLEW_DIR ?= $(REPORTS)/clock_slew
CLOCK_SLEW_NETLIST ?= $(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.v) $(TOP_RESULTS)/6_final.v)
CLOCK_SLEW_SPEF_DIR ?= $(BUILD)/signoff/nzc/parasitics
CLOCK_SLEW_VIEWS ?= $(TOP_VIEWS)

clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR)
	rm -f $(CLOCK_SLEW_DIR)/*.tsv
	status=0; \
	for pair in SS:slow FF:fast TT:typ; do corner=$${pair%:*}; view=$${pair#*:}; \
	  CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR) CLOCK_SLEW_NETLIST=$(CLOCK_SLEW_NETLIST) \
	  CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF_DIR)/$$corner.spef CLOCK_SLEW_TILE_VIEW=$(CLOCK_SLEW_VIEWS)/nzc_tile_$$view.lib \
	  CLOCK_SLEW_PLANT=$(CLOCK_SLEW_PLANT) \
	  sta -no_init -exit scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$$corner.log 2>&1 || status=1; \
	  grep '^clock_slew:' $(CLOCK_SLEW_DIR)/$$corner.log || tail -5 $(CLOCK_SLEW_DIR)/$$corner.log; \
	done; \
	exit $$status

# The top's spare cells on its last database, held to the places and masters that the
# place stage gave them, with the cluster table for the integration notes.
SPARE_ODB ?= $(TOP_REPORT_ODB)
SPARE_PLACES ?= $(TOP_REPORTS)/spares.rpt
SPARE_TABLE ?= $(REPORTS)/spare_cells.rst

spare-cells:
	@mkdir -p $(dir $(SPARE_TABLE))
	openroad -python -exit scripts/spare_cells.py $(SPARE_ODB) --placed $(SPARE_PLACES) --table $(SPARE_TABLE)

# The check must fail on a copy of the placed top with one spare moved onto its
# neighbour, one flop freed, one tie net buffered, one flop's clock cut and one gate's
# ground pin left unconnected.
SPARE_FAULTS := 'spare_out0_2: overlaps' 'spare_regs1_14: placement status PLACED' \
                'spare_delay0_low: reaches fault_tie_buffer' 'spare_out5_14: CLK reaches no port' \
                'spare_regs2_5/VSS: on no ground net'

spare-cells-fault:
	@mkdir -p $(REPORTS)
	SPARE_FAULT_ODB=$(abspath $(TOP_PLACED_ODB)) SPARE_FAULT_OUT=$(abspath $(REPORTS)/spare_cells_fault.odb) \
	  openroad -no_init -exit tests/cases/spare_cells_faults.tcl > $(REPORTS)/spare_cells_fault.log 2>&1
	! openroad -python -exit scripts/spare_cells.py $(REPORTS)/spare_cells_fault.odb --placed $(SPARE_PLACES) \
	  > $(REPORTS)/spare_cells_fault.txt 2>&1
	for fault in $(SPARE_FAULTS); do \
	  grep -q "FAIL $$fault" $(REPORTS)/spare_cells_fault.txt || { echo "spare-cells-fault: '$$fault' not reported"; exit 1; }; \
	done
	@echo "spare-cells-fault: every planted fault reported"

# trial of the leakage recovery on the placed databases, with the functional constraints
RECOVER_SETTINGS = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RECOVER_CLOCKS=ideal RECOVER_PARASITICS=placement

leakage-trial:
	@mkdir -p $(REPORTS)/logs
	$(RECOVER_SETTINGS) RECOVER_ODB=$(TILE_PLACED_ODB) RECOVER_OUT=$(REPORTS)/nzc_tile_recovered.odb \
	  RECOVER_SDC=constraints/nzc_tile_func.sdc RECOVER_LAYER_RC=flow/nzc_tile/layer_rc.tcl \
	  openroad -no_init -threads 4 -exit flow/scripts/recover_leakage.tcl > $(REPORTS)/logs/recover_nzc_tile.log 2>&1
	$(RECOVER_SETTINGS) RECOVER_ODB=$(TOP_PLACED_ODB) RECOVER_OUT=$(REPORTS)/nzc_recovered.odb \
	  RECOVER_SDC=constraints/nzc_func.sdc RECOVER_LAYER_RC=flow/nzc/layer_rc.tcl \
	  RECOVER_SLOW_MACRO_LIBS="$(SRAM_TYP_LIB) $(TOP_VIEWS)/nzc_tile_slow.lib" \
	  RECOVER_FAST_MACRO_LIBS="$(SRAM_TYP_LIB) $(TOP_VIEWS)/nzc_tile_fast.lib" \
	  openroad -no_init -threads 4 -exit flow/scripts/recover_leakage.tcl > $(REPORTS)/logs/recover_nzc.log 2>&1
	$(PYTHON) scripts/vt_report.py nzc_tile $(TILE_PLACED_ODB) $(REPORTS)/nzc_tile_recovered.odb \
	  --logs $(REPORTS)/logs --out $(REPORTS)/vt_nzc_tile_recovery.rst
	$(PYTHON) scripts/vt_report.py nzc $(TOP_PLACED_ODB) $(REPORTS)/nzc_recovered.odb --lib $(SRAM_TYP_LIB) \
	  --logs $(REPORTS)/logs --out $(REPORTS)/vt_nzc_recovery.rst

# Every register clock pin of each level's delivered netlist sees a rising clock edge under
# each mode's SDC, spare flops with a tied clock aside. The test runs the script on a scan
# chain through a clock gate, with the shift constant on scan_en (must fail) and on the
# flops' SE pins (must pass).
UNCLOCKED_DIR ?= $(REPORTS)/unclocked
UNCLOCKED_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
UNCLOCKED_TILE_NETLIST ?= $(TILE_VIEW_ODB:.odb=.v)
UNCLOCKED_CASES := tests/cases/unclocked_pins
UNCLOCKED_RUN = sta -no_init -exit scripts/unclocked_pins.tcl

.PHONY: unclocked-pins unclocked-pins-test

unclocked-pins:
	@mkdir -p $(UNCLOCKED_DIR)
	status=0; \
	for mode in func shift; do \
	  UNCLOCKED_NETLIST=$(UNCLOCKED_TILE_NETLIST) UNCLOCKED_TOP=nzc_tile UNCLOCKED_MACRO_LIBS= \
	  UNCLOCKED_SDC=constraints/nzc_tile_$$mode.sdc $(UNCLOCKED_RUN) > $(UNCLOCKED_DIR)/nzc_tile_$$mode.log 2>&1 || status=1; \
	  grep '^unclocked_pins:' $(UNCLOCKED_DIR)/nzc_tile_$$mode.log || tail -5 $(UNCLOCKED_DIR)/nzc_tile_$$mode.log; \
	  UNCLOCKED_NETLIST=$(UNCLOCKED_TOP_NETLIST) UNCLOCKED_TOP=nzc UNCLOCKED_MACRO_LIBS=$(TOP_VIEWS)/nzc_tile_slow.lib \
	  UNCLOCKED_SDC=constraints/nzc_$$mode.sdc $(UNCLOCKED_RUN) > $(UNCLOCKED_DIR)/nzc_$$mode.log 2>&1 || status=1; \
	  grep '^unclocked_pins:' $(UNCLOCKED_DIR)/nzc_$$mode.log || tail -5 $(UNCLOCKED_DIR)/nzc_$$mode.log; \
	done; \
	exit $$status

unclocked-pins-test:
	UNCLOCKED_NETLIST=$(UNCLOCKED_CASES)/gated_chain.v UNCLOCKED_TOP=gated_chain UNCLOCKED_MACRO_LIBS= \
	  UNCLOCKED_SDC=$(UNCLOCKED_CASES)/pins_held.sdc $(UNCLOCKED_RUN)
	! UNCLOCKED_NETLIST=$(UNCLOCKED_CASES)/gated_chain.v UNCLOCKED_TOP=gated_chain UNCLOCKED_MACRO_LIBS= \
	  UNCLOCKED_SDC=$(UNCLOCKED_CASES)/port_held.sdc $(UNCLOCKED_RUN)
