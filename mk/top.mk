# Each stage reruns when the content of the files that it reads changes, and every
# later stage follows it.

TOP_WORK := $(BUILD)/nzc
TOP_RESULTS := $(TOP_WORK)/results/asap7/nzc/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/nzc/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOORPLAN_DIR := $(TOP_WORK)/floorplan
TOP_VIEWS := $(TOP_WORK)/views
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v
TOP_FLOORPLAN_ODB := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/nzc/eco
TOP_ECO_ODB := $(TOP_ECO_RESULTS)/6_final.odb
TOP_CORES ?= 8

# The platform sets DONT_USE_CELLS with '=', so the additions only hold from the
# command line. DFFHQx4 has no scan twin, and the flops stay RVT.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(abspath flow/nzc/config.mk) \
           WORK_HOME=$(abspath $(TOP_WORK)) \
           TOP_FLOORPLAN=$(abspath $(TOP_FLOORPLAN_DIR)) \
           TILE_VIEWS=$(abspath $(TOP_VIEWS)) \
           NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS='$(TOP_DONT_USE)'

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TILE_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,nzc_tile.lef nzc_tile_slow.lib nzc_tile_typ.lib nzc_tile_fast.lib)

# The tile's views and GDS come from one run of the tile's flow. The routed tile after its
# leakage recovery is the default, and a run may name a database after the tile's clock tree instead, together
# with the folder that holds it, to start the top before the tile is routed.
TILE_SOURCE ?= $(TILE_ECO_RESULTS)
TILE_VIEW_ODB ?= $(TILE_SOURCE)/6_final.odb
TILE_GDS ?= $(TILE_SOURCE)/6_final.gds

# The slowest edge, in ps, that the top may bring to a data pin of a tile: the tile's views
# are written at it, and give it to each data pin as its max_transition. The routed top
# of route 3, which had no such limit, brought 213 ps (median) and up to 706 ps at SS.
TILE_PIN_EDGE ?= 80

# The flow repairs the drivers of tile data pins to a faster edge than the views allow,
# from copies of the slow and fast views with that max_transition. Release 1.0 repaired
# them to 64 ps on global-route estimates (80 ps less the 20% slew margin) and read up to
# 82.8 ps after detailed routing (u_tile3/feed_data[19], 88 um of M4 and M5 from its
# repeater), 1.29 times the target. At 60 ps the repairs aim at 48 ps, which the same
# ratio puts at 62 ps routed, under the 70 ps that leaves a margin to the views' 80 ps.
# The route stage's 30% margin (below) aims at 42 ps.
TILE_PIN_REPAIR_EDGE ?= 60
TILE_FLOW_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,nzc_tile_flow_slow.lib nzc_tile_flow_fast.lib)

# inputs of each stage
TOP_RTL := $(filter-out rtl/nzc_tile.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/nzc.json"))["files"]))'))
TOP_SYNTH_INPUTS := $(TOP_RTL) designs/nzc.json constraints/nzc_func.sdc flow/nzc/flow.sdc \
                    flow/nzc/config.mk flow/nzc/layer_rc.tcl flow/scripts/scan_swap.tcl $(TILE_VIEW_FILES) $(TILE_FLOW_VIEW_FILES)
TOP_FLOORPLAN_INPUTS := flow/floorplan/top_floorplan.py flow/nzc/floorplan.tcl flow/nzc/macros.tcl flow/nzc/blockages.tcl \
                        flow/nzc/pdn.tcl flow/nzc/post_pdn.tcl flow/scripts/check_grid.tcl
TOP_PLACE_INPUTS := flow/nzc/spares.tcl flow/nzc/global_place.tcl flow/scripts/scan_stitch.tcl
TOP_CTS_INPUTS := flow/nzc/cts_pre.tcl flow/nzc/cts_post.tcl flow/nzc/clock_stages.tcl flow/scripts/post_cts.tcl
TOP_ROUTE_INPUTS := flow/nzc/config.mk flow/nzc/clock_trim.tcl flow/nzc/clock_stages.tcl
TOP_FINAL_INPUTS := $(TOP_VIEWS)/nzc_tile.gds flow/nzc/final_report.tcl
TOP_ECO_INPUTS := flow/nzc/eco.tcl flow/scripts/recover_leakage.tcl constraints/nzc_func.sdc

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final top-eco \
        top-floorplan-check top-picture top-spares-picture top-routed-picture top-handoff

top-views: $(TILE_VIEW_FILES)
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
top-eco: $(TOP_STAMPS)/eco.done

# A hash file is rewritten only when its content changes, so its date moves
# with the content of the inputs and never with their own dates.
define top_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The tile's flow owns its build folder, so the top only reads the tile's results there.
# The delivered tile is built by tile-eco, and any other source must exist already.
$(TOP_STAMPS)/views.hash: FORCE $(if $(filter $(TILE_ECO_RESULTS)/6_final.odb,$(TILE_VIEW_ODB)),tile-eco)
	@test -f $(TILE_VIEW_ODB) || { echo "$(TILE_VIEW_ODB) is missing"; exit 1; }
	$(call top_hash,$(TILE_VIEW_ODB) flow/nzc/tile_views.tcl flow/scripts/merge_view_edges.py,$(TILE_PIN_EDGE))

$(TOP_STAMPS)/synth.hash: FORCE $(TILE_VIEW_FILES) $(TILE_FLOW_VIEW_FILES)
	$(call top_hash,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE))

$(TOP_STAMPS)/floorplan.hash: FORCE
	$(call top_hash,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.hash: FORCE
	$(call top_hash,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/cts.hash: FORCE
	$(call top_hash,$(TOP_CTS_INPUTS))

# Global route's repairs work on estimates that detailed routing exceeded by 26% on a
# feeder repeater hop of route 10 (feed_data[420], a 154 um detour on M2 and M3: 253.4 ps
# estimated at SS against the 256 ps that a 20% margin allows, 320.1 ps routed against
# 320), so the route stage repairs slew with a 30% margin.
TOP_ROUTE_SLEW_MARGIN := 30

$(TOP_STAMPS)/route.hash: FORCE
	$(call top_hash,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_SLEW_MARGIN))

$(TOP_STAMPS)/final.hash: FORCE $(TOP_VIEWS)/nzc_tile.gds
	$(call top_hash,$(TOP_FINAL_INPUTS))

$(TOP_STAMPS)/eco.hash: FORCE
	$(call top_hash,$(TOP_ECO_INPUTS))

# Each Liberty view of the tile is written in a session with that corner alone, and the
# four sessions run side by side, as each writes only its own files.
$(TILE_VIEW_FILES) &: $(TOP_STAMPS)/views.hash
	@mkdir -p $(TOP_VIEWS)
	status=0; \
	for corner in slow typ fast lef; do \
	  ( VIEW=$$corner TILE_ODB=$(abspath $(TILE_VIEW_ODB)) OUT=$(abspath $(TOP_VIEWS)) \
	    ASAP7_DIR=$(ASAP7_DIR) TILE_PIN_EDGE=$(TILE_PIN_EDGE) PYTHON=$(PYTHON) PROJECT_ROOT=$(CURDIR) \
	    openroad -no_init -exit flow/nzc/tile_views.tcl > $(TOP_VIEWS)/tile_views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/tile_views_$$corner.log; exit 1; } ) & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status

$(TOP_VIEWS)/nzc_tile_flow_%.lib: $(TOP_VIEWS)/nzc_tile_%.lib
	sed -E 's/max_transition : [0-9.]+;/max_transition : $(TILE_PIN_REPAIR_EDGE).00000;/' $< > $@.tmp
	test "$$(grep -c 'max_transition : $(TILE_PIN_REPAIR_EDGE).00000;' $@.tmp)" = "$$(grep -c 'max_transition' $<)"
	test "$$(grep -c 'max_transition' $<)" -gt 100
	mv $@.tmp $@

# The GDS must come from the same tile run as the views, so it is copied only with them.
$(TOP_VIEWS)/nzc_tile.gds: $(TOP_STAMPS)/views.hash
	@test -f $(TILE_GDS) || { echo "$(TILE_GDS) is missing: the tile's GDS cannot be merged"; exit 1; }
	cp $(TILE_GDS) $@

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.hash
	$(PYTHON) flow/floorplan/top_floorplan.py --tile-lef $(TOP_VIEWS)/nzc_tile.lef \
	  --sram-lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	  --synth-stat $(TOP_REPORTS)/synth_stat.txt \
	  --seq-lib $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --buffer-lib $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --out $(TOP_FLOORPLAN_DIR)
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) do-route
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) PRE_FINAL_REPORT_TCL=$(abspath flow/nzc/final_report.tcl) do-finish
	$(TOP_ORFS) do-gds
	touch $@

# The ECO round works on the routed top in place: the leakage recovery swaps cells to
# slower flavours by slack, then flow/nzc/eco.tcl swaps the drivers of pins over their
# slew limit to faster ones, both keeping every footprint and wire, and draws again the
# wire of the one net that route 13's detailed router left shorted. The variant eco is
# finished by the stock final report and GDS steps.
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/nzc/eco
RECOVER_TOP = PLATFORM_DIR=$(ASAP7_DIR) RECOVER_CLOCKS=propagated RECOVER_PARASITICS=spef \
              RECOVER_ODB=$(TOP_FINAL_ODB) RECOVER_OUT=$(TOP_ECO_RESULTS)/6_eco_recovered.odb \
              RECOVER_SDC=constraints/nzc_func.sdc \
              RECOVER_SPEF_SLOW=$(TOP_RESULTS)/6_final.spef RECOVER_SPEF_FAST=$(TOP_RESULTS)/6_final.spef \
              RECOVER_SLOW_MACRO_LIBS="$(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/nzc_tile_slow.lib" \
              RECOVER_FAST_MACRO_LIBS="$(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/nzc_tile_fast.lib"

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/eco.hash
	rm -rf $(TOP_ECO_RESULTS) $(foreach folder,logs reports objects,$(TOP_WORK)/$(folder)/asap7/nzc/eco)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	$(RECOVER_TOP) openroad -no_init -threads $(TOP_CORES) -exit flow/scripts/recover_leakage.tcl \
	  > $(TOP_ECO_LOGS)/6_eco_recover.log 2>&1 || { tail -20 $(TOP_ECO_LOGS)/6_eco_recover.log; exit 1; }
	$(TOP_ECO_ORFS) ECO_ODB=$(abspath $(TOP_ECO_RESULTS)/6_eco_recovered.odb) ECO_SDC=$(abspath $(TOP_RESULTS)/6_final.sdc) \
	  ECO_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) ECO_ROUTE_DRC=$(abspath $(TOP_REPORTS)/5_route_drc.rpt) \
	  RUN_SCRIPT=$(abspath flow/nzc/eco.tcl) RUN_LOG_NAME_STEM=6_eco run > /dev/null
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	for name in 5_route 6_1_fill 6_final; do cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/$$name.sdc; done
	$(TOP_ECO_ORFS) PRE_FINAL_REPORT_TCL=$(abspath flow/nzc/final_report.tcl) do-6_report
	$(TOP_ECO_ORFS) do-gds
	touch $@

# hand-off views of the top from the ECO's database, each Liberty view and its SPEF in a
# session with that corner alone
TOP_HANDOFF := $(TOP_WORK)/handoff

top-handoff: $(TOP_STAMPS)/eco.done constraints/nzc_views.sdc flow/nzc/views.tcl
	@mkdir -p $(TOP_HANDOFF)
	for view in lef slow typ fast; do \
	  VIEW=$$view TOP_ODB=$(abspath $(TOP_ECO_ODB)) VIEWS_DIR=$(abspath $(TOP_HANDOFF)) \
	  VIEWS_SDC=$(abspath constraints/nzc_views.sdc) TILE_VIEWS=$(abspath $(TOP_VIEWS)) PLATFORM_DIR=$(ASAP7_DIR) \
	  openroad -no_init -exit flow/nzc/views.tcl > $(TOP_HANDOFF)/views_$$view.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF)/views_$$view.log; exit 1; }; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_HANDOFF)/nzc.v
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_HANDOFF)/nzc.gds
	cp constraints/nzc_func.sdc constraints/nzc_shift.sdc $(TOP_HANDOFF)/

top-floorplan-check: top-place
	openroad -python -exit scripts/check_floorplan.py top \
	  --floorplan $(TOP_FLOORPLAN_ODB) --placed $(TOP_PLACED_ODB) --config flow/nzc/config.mk

top-picture: top-place
	openroad -python -exit flow/nzc/layout_image.py $(TOP_PLACED_ODB) runs/nzc_placed.png --width 600

# the placed top with every spare cell marked, grown by 1.5 um so that the clusters show
top-spares-picture: top-place
	openroad -python -exit flow/nzc/layout_image.py $(TOP_PLACED_ODB) runs/nzc_spares.png --width 600 --spares

top-routed-picture: top-eco
	openroad -python -exit flow/nzc/layout_image.py $(TOP_ECO_ODB) runs/nzc_routed.png --width 600

FORCE:
