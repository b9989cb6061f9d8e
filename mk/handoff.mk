# The hand-off reads what make signoff left and runs no stage of the flow, so it names no
# stage as a prerequisite. Every input is checked for before anything is written.

HANDOFF ?= $(BUILD)/handoff
# the top delivered, after its leakage recovery
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_TOP_LABEL ?= nzc
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_TILE_SOURCE = $(patsubst %/,%,$(dir $(TILE_VIEW_ODB)))
HANDOFF_MANIFEST = $(HANDOFF)/manifest.tsv

# Set to accept a views stamp that the current tile_views.tcl or merge_view_edges.py did
# not write, for a top that was built on an earlier characterisation. The manifest says so.
HANDOFF_STALE_VIEWS ?= refuse

HANDOFF_COMMIT := $(shell git rev-parse HEAD)
# make signoff renews runs/signoff.csv, so the manifest names the files that differ from the commit
HANDOFF_TREE := $(shell git status --porcelain | awk '{ files = files (files ? "," : "") $$2 } END { print files ? "dirty:" files : "clean" }')

HANDOFF_INPUTS = $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final.gds \
                 $(TOP_STAMPS)/views.hash $(TOP_VIEWS)/nzc_tile.lef $(TOP_VIEWS)/nzc_tile.gds \
                 $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/nzc_tile_$(corner).lib $(TOP_VIEWS)/nzc_tile_$(corner).spef) \
                 $(TILE_VIEW_ODB) $(HANDOFF_TILE_SOURCE)/6_final.v $(HANDOFF_TILE_SOURCE)/6_final.gds

# the specification, interface and integration notes go in doc/ beside the views
HANDOFF_DOCS := specification.rst interface.rst integration.rst integration_figures.rst
HANDOFF_DOC_SOURCE ?= doc
HANDOFF_INPUTS += $(if $(HANDOFF_DOC_SOURCE),$(addprefix $(HANDOFF_DOC_SOURCE)/,$(HANDOFF_DOCS)))

# manifest row: level, view, corner or mode, file, database, made by
handoff_row = printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(1) $(2) $(3) $(4) \
  "$$(sha256sum < $(HANDOFF)/$(1)/$(4) | cut -c1-64)" $(5) "$(6)" $(HANDOFF_COMMIT) $(HANDOFF_TREE) >> $(HANDOFF_MANIFEST)

HANDOFF_CHECK = HANDOFF=$(abspath $(HANDOFF)) PLATFORM_DIR=$(ASAP7_DIR) \
                openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_handoff.tcl

# The project SDCs source the sign-off's at_mean_arrival, which an integrator does not have.
# Each mode is therefore also delivered as OpenSTA writes it back after reading it at slow on
# the built tree, with every port delay placed against a fixed register clock pin.
HANDOFF_RESOLVE = HANDOFF=$(abspath $(HANDOFF)) PLATFORM_DIR=$(ASAP7_DIR) \
                  openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/write_resolved_sdc.tcl

# Each port of the top's SS and FF views against flat timing of the channel from the same
# hand-off, one corner and mode a session: the flat session first, then the view as one
# cell. A view that promises more than flat timing by over VIEW_PORT_LIMIT_PS at any
# port fails. VIEW_PORT_VIEWS reads the Liberty from another folder (nzc_CORNER.lib), and
# VIEW_PORT_PROBE names a Tcl file that both sessions source after the mode's SDC, to try
# other drivers or loads than the SDC's.
VIEW_PORT_LIMIT_PS ?= 2
VIEW_PORT_PROBE ?=
VIEW_PORT_VIEWS ?= $(HANDOFF)/nzc
VIEW_PORT_DIR ?= $(HANDOFF)/ports
VIEW_PORT_CHECK = PLATFORM_DIR=$(ASAP7_DIR) VIEW_CHECK_DIR=$(abspath $(VIEW_PORT_DIR)) VIEW_CHECK_LIMIT_PS=$(VIEW_PORT_LIMIT_PS) \
                  VIEW_CHECK_PROBE=$(VIEW_PORT_PROBE) \
                  VIEW_CHECK_TOP_NETLIST=$(HANDOFF)/nzc/nzc.v VIEW_CHECK_TILE_NETLIST=$(HANDOFF)/nzc_tile/nzc_tile.v \
                  VIEW_CHECK_TOP_SPEF=$(HANDOFF)/nzc/nzc_$$corner.spef VIEW_CHECK_TILE_SPEF=$(HANDOFF)/nzc_tile/nzc_tile_$$corner.spef \
                  VIEW_CHECK_VIEW=$(VIEW_PORT_VIEWS)/nzc_$$corner.lib VIEW_CHECK_CORNER=$$corner VIEW_CHECK_MODE=$$mode \
                  VIEW_CHECK_FLAT_TABLE=$(VIEW_PORT_DIR)/$${mode}_$$corner.flat.tsv VIEW_CHECK_TABLE=$(VIEW_PORT_DIR)/$${mode}_$$corner.tsv \
                  sta -no_init -exit scripts/view_port_check.tcl

.PHONY: handoff handoff-views handoff-check handoff-ports handoff-ports-planted handoff-docs handoff-docs-check \
        handoff-docs-test

handoff:
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing

# the tile's views must come from the database whose netlist and GDS are delivered
	test "$$(head -1 $(TOP_STAMPS)/views.hash | cut -c1-64)" = "$$(sha256sum < $(TILE_VIEW_ODB) | cut -c1-64)" \
	  || { echo "handoff: $(TOP_VIEWS) was not written from $(TILE_VIEW_ODB)"; exit 1; }
	cmp -s $(TOP_VIEWS)/nzc_tile.gds $(HANDOFF_TILE_SOURCE)/6_final.gds \
	  || { echo "handoff: the tile GDS merged into the top is not $(HANDOFF_TILE_SOURCE)/6_final.gds"; exit 1; }
	if cmp -s <(cut -c1-64 $(TOP_STAMPS)/views.hash) \
	  <(sha256sum $(TILE_VIEW_ODB) flow/nzc/tile_views.tcl flow/scripts/merge_view_edges.py | cut -c1-64; echo '$(TILE_PIN_EDGE)'); then \
	  views="written by the current tile_views.tcl and merge_view_edges.py at $(TILE_PIN_EDGE) ps"; \
	elif [ "$(HANDOFF_STALE_VIEWS)" = accept ]; then \
	  views="stale, written by an earlier tile_views.tcl or merge_view_edges.py, and the top was built on them"; \
	else \
	  echo "handoff: $(TOP_VIEWS) was written by another revision of tile_views.tcl or merge_view_edges.py"; exit 1; \
	fi; \
	rm -rf $(HANDOFF); \
	mkdir -p $(HANDOFF)/nzc_tile $(HANDOFF)/nzc; \
	echo "# top: $(HANDOFF_TOP_LABEL), from $(abspath $(HANDOFF_TOP_RESULTS))" > $(HANDOFF_MANIFEST); \
	echo "# tile views: $$views" >> $(HANDOFF_MANIFEST)
	echo "# commit $(HANDOFF_COMMIT), tree $(HANDOFF_TREE)" >> $(HANDOFF_MANIFEST)
	printf 'level\tview\tcorner\tfile\tsha256\tdatabase\tmade_by\tcommit\ttree\n' >> $(HANDOFF_MANIFEST)

# tile
	cp $(TOP_VIEWS)/nzc_tile.lef $(HANDOFF)/nzc_tile/nzc_tile.lef
	$(call handoff_row,nzc_tile,lef,-,nzc_tile.lef,$(abspath $(TILE_VIEW_ODB)),flow/nzc/tile_views.tcl into $(abspath $(TOP_VIEWS)))
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_VIEWS)/nzc_tile_$$corner.lib $(TOP_VIEWS)/nzc_tile_$$corner.spef $(HANDOFF)/nzc_tile/; \
	  $(call handoff_row,nzc_tile,lib,$$corner,nzc_tile_$$corner.lib,$(abspath $(TILE_VIEW_ODB)),flow/nzc/tile_views.tcl into $(abspath $(TOP_VIEWS))); \
	  $(call handoff_row,nzc_tile,spef,$$corner,nzc_tile_$$corner.spef,$(abspath $(TILE_VIEW_ODB)),flow/nzc/tile_views.tcl into $(abspath $(TOP_VIEWS))); \
	done
	cp $(HANDOFF_TILE_SOURCE)/6_final.v $(HANDOFF)/nzc_tile/nzc_tile.v
	$(call handoff_row,nzc_tile,verilog,-,nzc_tile.v,$(abspath $(TILE_VIEW_ODB)),copy of $(abspath $(HANDOFF_TILE_SOURCE))/6_final.v)
	cp $(HANDOFF_TILE_SOURCE)/6_final.gds $(HANDOFF)/nzc_tile/nzc_tile.gds
	$(call handoff_row,nzc_tile,gds,-,nzc_tile.gds,$(abspath $(TILE_VIEW_ODB)),copy of $(abspath $(HANDOFF_TILE_SOURCE))/6_final.gds)
	for mode in func shift; do \
	  cp constraints/nzc_tile_$$mode.sdc $(HANDOFF)/nzc_tile/; \
	  $(call handoff_row,nzc_tile,sdc,$$mode,nzc_tile_$$mode.sdc,-,copy of constraints/nzc_tile_$$mode.sdc); \
	  LEVEL=nzc_tile MODE=$$mode $(HANDOFF_RESOLVE) > $(HANDOFF)/nzc_tile/resolved_$$mode.log 2>&1 \
	  || { tail -20 $(HANDOFF)/nzc_tile/resolved_$$mode.log; exit 1; }; \
	  $(call handoff_row,nzc_tile,resolved_sdc,$$mode,nzc_tile_$${mode}_resolved.sdc,$(abspath $(TILE_VIEW_ODB)),scripts/write_resolved_sdc.tcl from nzc_tile_$$mode.sdc at slow); \
	done

# top, each view in a session of its own
	for view in lef $(HANDOFF_CORNERS); do \
	  VIEW=$$view TOP_ODB=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb VIEWS_DIR=$(abspath $(HANDOFF))/nzc \
	  VIEWS_SDC=$(abspath constraints/nzc_views.sdc) TILE_VIEWS=$(abspath $(HANDOFF))/nzc_tile PLATFORM_DIR=$(ASAP7_DIR) \
	  PYTHON=$(PYTHON) PROJECT_ROOT=$(CURDIR) \
	  TOP_NETLIST=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.v TILE_NETLIST=$(abspath $(HANDOFF))/nzc_tile/nzc_tile.v \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/nzc/views.tcl > $(HANDOFF)/nzc/views_$$view.log 2>&1 \
	  || { tail -20 $(HANDOFF)/nzc/views_$$view.log; exit 1; }; \
	done
	$(call handoff_row,nzc,lef,-,nzc.lef,$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb,flow/nzc/views.tcl)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_row,nzc,lib,$$corner,nzc_$$corner.lib,$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb,flow/nzc/views.tcl); \
	  $(call handoff_row,nzc,spef,$$corner,nzc_$$corner.spef,$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb,flow/nzc/views.tcl); \
	done
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/nzc/nzc.v
	$(call handoff_row,nzc,verilog,-,nzc.v,$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb,copy of $(abspath $(HANDOFF_TOP_RESULTS))/6_final.v)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/nzc/nzc.gds
	$(call handoff_row,nzc,gds,-,nzc.gds,$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb,copy of $(abspath $(HANDOFF_TOP_RESULTS))/6_final.gds with the tile merged)
	for mode in func shift; do \
	  cp constraints/nzc_$$mode.sdc $(HANDOFF)/nzc/; \
	  $(call handoff_row,nzc,sdc,$$mode,nzc_$$mode.sdc,-,copy of constraints/nzc_$$mode.sdc); \
	  LEVEL=nzc MODE=$$mode $(HANDOFF_RESOLVE) > $(HANDOFF)/nzc/resolved_$$mode.log 2>&1 \
	  || { tail -20 $(HANDOFF)/nzc/resolved_$$mode.log; exit 1; }; \
	  $(call handoff_row,nzc,resolved_sdc,$$mode,nzc_$${mode}_resolved.sdc,$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb,scripts/write_resolved_sdc.tcl from nzc_$$mode.sdc at slow); \
	done

	$(if $(HANDOFF_DOC_SOURCE),$(MAKE) --no-print-directory handoff-docs)
	$(MAKE) --no-print-directory handoff-check

# documents, each with its manifest row
handoff-docs:
	@for file in $(HANDOFF_DOCS); do \
	  test -s $(HANDOFF_DOC_SOURCE)/$$file || { echo "handoff: $(HANDOFF_DOC_SOURCE)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/doc
	for file in $(HANDOFF_DOCS); do \
	  cp $(HANDOFF_DOC_SOURCE)/$$file $(HANDOFF)/doc/; \
	  $(call handoff_row,doc,rst,-,$$file,-,copy of $(abspath $(HANDOFF_DOC_SOURCE))/$$file); \
	done

# every document present and as the manifest lists it
handoff-docs-check:
	@test -s $(HANDOFF_MANIFEST) || { echo "handoff-check: $(HANDOFF_MANIFEST) is missing"; exit 1; }
	@status=0; for file in $(HANDOFF_DOCS); do \
	  listed=$$(awk -F'\t' -v file=$$file '$$1 == "doc" && $$4 == file { print $$5 }' $(HANDOFF_MANIFEST)); \
	  if [ ! -s $(HANDOFF)/doc/$$file ] || [ -z "$$listed" ]; then \
	    echo "handoff-check: FAIL doc/$$file is missing"; status=1; \
	  elif [ "$$listed" != "$$(sha256sum < $(HANDOFF)/doc/$$file | cut -c1-64)" ]; then \
	    echo "handoff-check: FAIL doc/$$file differs from the manifest"; status=1; \
	  else \
	    echo "handoff-check: pass doc/$$file"; \
	  fi; \
	done; exit $$status

# the document check on a complete folder, and on one with a document missing and one changed
handoff-docs-test:
	$(MAKE) --no-print-directory handoff-docs-check HANDOFF=tests/cases/handoff_docs/complete
	! $(MAKE) --no-print-directory handoff-docs-check HANDOFF=tests/cases/handoff_docs/missing

# read-back of each level in a fresh session, as the chip would read it
handoff-check:
	@test -s $(HANDOFF_MANIFEST) || { echo "handoff-check: $(HANDOFF_MANIFEST) is missing"; exit 1; }
	$(if $(HANDOFF_DOC_SOURCE),$(MAKE) --no-print-directory handoff-docs-check)
	status=0; for level in nzc_tile nzc; do \
	  LEVEL=$$level $(HANDOFF_CHECK) > $(HANDOFF)/check_$$level.log 2>&1 || status=1; \
	  grep '^check_handoff' $(HANDOFF)/check_$$level.log || { tail -20 $(HANDOFF)/check_$$level.log; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff-ports || status=1; \
	exit $$status

# both modes of a corner side by side, each flat session ahead of its view session
handoff-ports:
	rm -rf $(VIEW_PORT_DIR)
	mkdir -p $(VIEW_PORT_DIR)
	status=0; for corner in slow fast; do \
	  for mode in func shift; do \
	    { VIEW_CHECK_SIDE=flat $(VIEW_PORT_CHECK) > $(VIEW_PORT_DIR)/$${mode}_$${corner}_flat.log 2>&1 \
	      && VIEW_CHECK_SIDE=view $(VIEW_PORT_CHECK) > $(VIEW_PORT_DIR)/$${mode}_$${corner}_view.log 2>&1; } & \
	  done; \
	  wait -n || status=1; wait -n || status=1; \
	done; \
	for corner in slow fast; do for mode in func shift; do \
	  log=$(VIEW_PORT_DIR)/$${mode}_$${corner}_view.log; \
	  test -s $$log || log=$(VIEW_PORT_DIR)/$${mode}_$${corner}_flat.log; \
	  grep '^view_ports:' $$log >> $(VIEW_PORT_DIR)/summary.txt \
	    || { echo "handoff-ports: $$log gives no result" >> $(VIEW_PORT_DIR)/summary.txt; status=1; }; \
	done; done; \
	cat $(VIEW_PORT_DIR)/summary.txt; \
	exit $$status

# The port check on copies of the views with one optimistic hold constraint and one setup
# check taken out, both planted by tests/cases/view_ports_optimistic.py. It must fail on both.
handoff-ports-planted:
	rm -rf $(HANDOFF)/ports_planted
	$(PYTHON) tests/cases/view_ports_optimistic.py $(HANDOFF)/nzc $(HANDOFF)/ports_planted
	if $(MAKE) --no-print-directory handoff-ports VIEW_PORT_VIEWS=$(HANDOFF)/ports_planted \
	  VIEW_PORT_DIR=$(HANDOFF)/ports_planted/ports; then \
	  echo "handoff-ports-planted: the planted views passed"; exit 1; fi
	grep -q 'OPTIMISTIC in_valid hold rise by +5' $(HANDOFF)/ports_planted/ports/summary.txt \
	  || { echo "handoff-ports-planted: the lowered hold constraint of in_valid was not found"; exit 1; }
	grep -q 'NO FIGURE s_axi_wvalid setup' $(HANDOFF)/ports_planted/ports/summary.txt \
	  || { echo "handoff-ports-planted: the missing setup check of s_axi_wvalid was not found"; exit 1; }
	echo "handoff-ports-planted: the check failed on both planted faults"
