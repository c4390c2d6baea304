# attn_tile synthesis settings

export DESIGN_NAME = attn_tile
export PLATFORM = asap7

# Sources and constraints
ATTN_TILE_RTL ?= rtl/attn_pkg.sv $(sort $(wildcard rtl/attn_tile*.sv)) rtl/attn_clock_gate.sv
export VERILOG_FILES = $(ATTN_TILE_RTL)
export SDC_FILE = constraints/attn_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Tools and run folder
export WORK_HOME = build/attn_tile/orfs
export NUM_CORES = 4
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/scripts/synth.tcl

# Mapping
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and
# ABC's own pass inside synth made slower multipliers on this kit.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth -arith_tree
export ABC_AREA = 0
export ATTN_CLOCKGATE_MIN = 8
export ATTN_CLOCKS = clk
