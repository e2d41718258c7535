MTR_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = mtr_tile

# SOURCES
# The clock gate is read as the kit's ICG cell instead of its RTL latch.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(MTR_ROOT)/rtl/, \
  mtr_pkg.sv mtr_fifo.sv \
  mtr_chain_node.sv mtr_ring_node.sv mtr_loader.sv mtr_vertex_store.sv \
  mtr_decoder.sv mtr_reciprocal.sv mtr_setup.sv mtr_quad_walker.sv mtr_quad_eval.sv \
  mtr_raster.sv mtr_resolver.sv mtr_tile.sv) \
  $(MTR_ROOT)/flow/cells/mtr_clock_gate.v
export SDC_FILE = $(MTR_ROOT)/constraints/mtr_tile.sdc

# SYNTHESIS
# The slow corner sets the mapping. Adders go through the generic mapping rather
# than the platform's full-adder map, whose FAx1 and HAxp5 cells are slow at SS.
# LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The SDC's period depends on the mode, which the platform's parser cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Modules keep their names for timing, but constants and unread fields still
# cross their ports: this took the tile from 51,800 to 47,900 cells.
export SYNTH_OPT_HIER = 1

# PHYSICAL STAGES
# These run in the tile's own scripts. The tile routes M1 to M6.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
