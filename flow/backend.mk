# Back-end stages

.PHONY: tile-cts tile-route tile-eco tile-final tile-views
.PHONY: top-cts top-route top-eco top-final top-views

KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LIBRARIES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BACKEND_SCRIPTS = flow/scripts/load.tcl flow/scripts/figures.tcl

# Per-level stage rules
# $(1) level, $(2) build folder, $(3) extra LEF and GDS files of macros
define backend_stages
$(2)/5_cts.odb: $(2)/4_place.odb flow/scripts/cts.tcl flow/$(1)/backend.tcl $(BACKEND_SCRIPTS) constraints/$(1).sdc
	LEVEL=$(1) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(2)/logs/5_cts.log

$(2)/6_groute.odb: $(2)/5_cts.odb flow/scripts/route.tcl flow/scripts/useful_skew.tcl
	ROUTE_STEP=global LEVEL=$(1) $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(2)/logs/6_groute.log
	ROUTE_STEP=repair LEVEL=$(1) $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(2)/logs/6_grepair.log

$(2)/7_route.odb: $(2)/6_groute.odb
	ROUTE_STEP=detailed LEVEL=$(1) $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(2)/logs/7_route.log

$(2)/7_route.spef: $(2)/7_route.odb flow/scripts/extract.tcl
	ATTN_STAGE=7_route LEVEL=$(1) $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(2)/logs/7_extract.log

$(2)/7_route_clock_slew.txt: $(2)/7_route.odb $(2)/7_route.spef flow/scripts/clock_slew.tcl
	ATTN_STAGE=7_route ATTN_CORNER=typical LEVEL=$(1) $(OPENROAD) flow/scripts/clock_slew.tcl 2>&1 | tee $(2)/logs/7_clock_slew.log

$(2)/7_route_port_skew.txt: $(2)/7_route.odb $(2)/7_route.spef flow/scripts/port_skew.tcl
	ATTN_STAGE=7_route ATTN_CORNER=slow LEVEL=$(1) $(OPENROAD) flow/scripts/port_skew.tcl 2>&1 | tee $(2)/logs/7_port_skew.log

$(2)/8_eco.odb: $(2)/7_route.odb $(2)/7_route.spef $(2)/7_route_clock_slew.txt $(2)/7_route_port_skew.txt flow/scripts/eco.tcl flow/scripts/useful_skew.tcl
	LEVEL=$(1) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/logs/8_eco.log

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v &: $(2)/8_eco.odb flow/scripts/finish.tcl
	LEVEL=$(1) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(2)/logs/9_finish.log

# Stream with the platform's layer map, reading every LEF by its absolute path
# The kit's memories have no layout and stay empty cells in the GDS.
$(2)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$@ --reference-dir $(2) --lef-files $(abspath $(CELL_LEFS)) $(abspath $(filter %.lef,$(3)))

$(2)/6_final.gds: $(2)/6_final.def $(2)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
	  -rd in_files="$(GDS_LIBRARIES) $(filter %.gds,$(3))" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/logs/9_gds.log
endef

# Tile
$(eval $(call backend_stages,attn_tile,$(TILE),))

tile-cts: $(TILE)/5_cts.odb
tile-route: $(TILE)/7_route.odb
tile-eco: $(TILE)/8_eco.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds

# Tile views for the top and for hand-off, one corner a session
# They overwrite the abstract's files, so the abstract runs first, and the
# stamp tells the top's back-end stages that the files are the final views:
# a top placed on the abstract balanced its tree against a tile clock pin of
# 1,286 ps with no tree behind it (run top-21).
TILE_FINAL_VIEWS = $(TILE)/views.done

tile-views: $(TILE_FINAL_VIEWS)
$(TILE_FINAL_VIEWS): $(TILE)/6_final.odb $(TILE)/6_final.gds flow/scripts/views.tcl $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  LEVEL=attn_tile ATTN_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(TILE)/logs/10_views_$$corner.log; \
	done
	touch $@

# Top
$(eval $(call backend_stages,attn_top,$(TOP),$(abspath $(TILE)/attn_tile.lef $(TILE)/6_final.gds) \
  $(foreach ram,fakeram7_64x256 fakeram7_64x21 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(ram).lef)))

top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/8_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

top-views: $(TOP)/6_final.odb $(TOP)/6_final.gds flow/scripts/views.tcl
	for corner in slow typical fast; do \
	  LEVEL=attn_top ATTN_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(TOP)/logs/10_views_$$corner.log; \
	done
