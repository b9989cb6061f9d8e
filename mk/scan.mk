# Each level's final database is simulated once it exists, and the placed one before.
# The top takes the tile's netlist from the database that its tile views came from.
SCAN_TILE_ODB ?= $(if $(wildcard $(TILE_RESULTS)/6_final.odb),$(TILE_RESULTS)/6_final.odb,$(TILE_PLACED_ODB))
SCAN_TOP_ODB ?= $(if $(wildcard $(TOP_RESULTS)/6_final.odb),$(TOP_RESULTS)/6_final.odb,$(TOP_PLACED_ODB))
SCAN_TOP_TILE_ODB ?= $(TILE_VIEW_ODB)

.PHONY: scan-sim-tile scan-sim-top

scan-sim-tile:
	bash scripts/scan_sim.sh tile $(SCAN_TILE_ODB) $(BUILD)/scan/tile

scan-sim-top:
	bash scripts/scan_sim.sh top $(SCAN_TOP_ODB) $(SCAN_TOP_TILE_ODB) $(BUILD)/scan/top
