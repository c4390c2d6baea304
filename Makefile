# Millrace-ATTN build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
OPENROAD = openroad -threads $(THREADS) -no_init -exit
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL = $(wildcard rtl/*.sv)
FLOORPLAN_SCRIPTS = flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS = flow/scripts/place.tcl flow/scripts/scan_stitch.tcl
TILE_SETTINGS = flow/attn_tile/settings.tcl constraints/attn_tile.sdc
TOP_SETTINGS = flow/attn_top/settings.tcl constraints/attn_top.sdc

.PHONY: all synth floorplan pdn place images views signoff check ci clean
.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-report tile-abstract
.PHONY: top-synth top-floorplan top-pdn top-place top-report

all: place

synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
pdn: tile-pdn top-pdn
place: tile-place top-place

# Tile synthesis
TILE = build/attn_tile
TILE_NETLIST = $(TILE)/orfs/results/asap7/attn_tile/base/1_2_yosys.v

tile-synth: $(TILE_NETLIST)
$(TILE_NETLIST): $(RTL) flow/attn_tile/config.mk flow/scripts/synth.tcl constraints/attn_tile.sdc
	mkdir -p $(TILE)/logs
	$(ORFS) DESIGN_CONFIG=flow/attn_tile/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/attn_tile/config.mk DONT_USE_CELLS="$(ORFS_DONT_USE)" synth 2>&1 | tee $(TILE)/logs/1_synth.log

# Tile floorplan, grid and placement
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-place: $(TILE)/4_place.odb $(TILE)/reports/4_place_figures.txt

$(TILE)/2_floorplan.odb: $(TILE_NETLIST) $(FLOORPLAN_SCRIPTS) $(TILE_SETTINGS) flow/attn_tile/outline.tcl flow/attn_tile/floorplan.tcl
	LEVEL=attn_tile $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb flow/scripts/pdn.tcl flow/attn_tile/pdn.tcl
	LEVEL=attn_tile $(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(TILE)/logs/3_pdn.log

$(TILE)/4_place.odb: $(TILE)/3_pdn.odb $(PLACE_SCRIPTS)
	LEVEL=attn_tile $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TILE)/logs/4_place.log

$(TILE)/reports/4_place_figures.txt: $(TILE)/4_place.odb flow/scripts/report.tcl
	LEVEL=attn_tile $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(TILE)/logs/4_report.log

# Tile abstract for the top, one corner a session
TILE_VIEWS = $(TILE)/attn_tile.lef $(foreach corner,slow typical fast,$(TILE)/attn_tile_$(corner).lib)

tile-abstract: $(TILE_VIEWS)
$(TILE_VIEWS) &: $(TILE)/4_place.odb constraints/attn_tile.sdc flow/scripts/abstract.tcl
	for corner in slow typical fast; do \
	  LEVEL=attn_tile ATTN_CORNER=$$corner $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(TILE)/logs/5_abstract_$$corner.log; \
	done

# Top synthesis, with the tile as a macro
TOP = build/attn_top
TOP_NETLIST = $(TOP)/orfs/results/asap7/attn_top/base/1_2_yosys.v

top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(RTL) $(TILE)/attn_tile_slow.lib flow/attn_top/config.mk flow/scripts/synth.tcl constraints/attn_top.sdc
	mkdir -p $(TOP)/logs
	$(ORFS) DESIGN_CONFIG=flow/attn_top/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/attn_top/config.mk DONT_USE_CELLS="$(ORFS_DONT_USE)" synth 2>&1 | tee $(TOP)/logs/1_synth.log

# Top floorplan, grid and placement
# The top's physical stages read the tile's final views (backend.mk); its
# synthesis reads the abstract of the placed tile when no views exist yet.
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb $(TOP)/reports/4_place_figures.txt

$(TOP)/2_floorplan.odb: $(TOP_NETLIST) $(TILE)/attn_tile.lef $(TILE)/views.done $(FLOORPLAN_SCRIPTS) $(TOP_SETTINGS) flow/attn_top/outline.tcl flow/attn_top/floorplan.tcl
	LEVEL=attn_top $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log

# The grid's M9 straps give the top's supply feed points, and its vias onto the
# tiles' M5 straps give the tile's: the [power] sections of both sign-off
# configurations are written again from each new grid, and git shows whether
# they changed.
$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/scripts/pdn.tcl flow/attn_top/pdn.tcl flow/scripts/power_sources.tcl
	LEVEL=attn_top $(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(TOP)/logs/3_pdn.log
	BUILD_DIR=$(TOP) ATTN_STAGE=3_pdn $(OPENROAD) flow/scripts/power_sources.tcl 2>&1 | tee $(TOP)/logs/3_power_sources.log

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(PLACE_SCRIPTS)
	LEVEL=attn_top $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TOP)/logs/4_place.log

$(TOP)/reports/4_place_figures.txt: $(TOP)/4_place.odb flow/scripts/report.tcl
	LEVEL=attn_top $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(TOP)/logs/4_report.log

# Pictures of the placed levels for runs/
images: $(TILE)/4_place.odb $(TOP)/4_place.odb
	for level in attn_tile attn_top; do \
	  echo "read_db build/$$level/4_place.odb; write_def build/$$level/4_place.def" > build/$$level/write_def.tcl; \
	  $(OPENROAD) build/$$level/write_def.tcl; \
	  klayout -zz -rd level=$$level -rd source=build/$$level/4_place.def -rd target=runs/$${level}_place.png \
	    -rd width=$$( [ $$level = attn_top ] && echo 1400 || echo 500 ) -r flow/scripts/layout_image.py; \
	done

# Hand-off views of both levels, written by the back-end stages
views: tile-views top-views

check:
	bash scripts/check.sh

ci:
	bash .ci/run

clean:
	rm -rf $(TILE) $(TOP)

include flow/backend.mk
include flow/signoff.mk
