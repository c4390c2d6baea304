# attn_top synthesis settings

export DESIGN_NAME = attn_top
export PLATFORM = asap7

# Sources and constraints
# The tile is read as its placed timing model, so its own sources stay out
# and synthesis keeps it as a box.
TILE_SOURCES = rtl/attn_tile.sv $(filter-out rtl/attn_tile_pkg.sv,$(wildcard rtl/attn_tile_*.sv))
ATTN_TOP_RTL ?= $(filter-out $(TILE_SOURCES),$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(ATTN_TOP_RTL)
export SDC_FILE = constraints/attn_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Macros
RAM_DIR = $(FLOW_HOME)/platforms/asap7
RAMS = fakeram7_64x256 fakeram7_64x21 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(RAM_DIR)/lef/$(ram).lef) build/attn_tile/attn_tile.lef
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(RAM_DIR)/lib/NLDM/$(ram).lib) build/attn_tile/attn_tile_slow.lib

# Tools and run folder
export WORK_HOME = build/attn_top/orfs
export NUM_CORES = 4
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synth.tcl

# Mapping, as for the tile
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth -arith_tree
export ABC_AREA = 0
export ATTN_CLOCKGATE_MIN = 8
export ATTN_CLOCKS = clk ring_clk

# Register arrays to flops ahead of synth, for the RTL's register names
export ATTN_ARRAYS_TO_FLOPS = 1
