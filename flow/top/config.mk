MTR_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = mtr_top

# SOURCES
# The tile is a hardened block and the SRAMs are the kit's macros: all three come
# from their Liberty views, which makes them black boxes here. The clock gate is
# read as the kit's ICG cell instead of its RTL latch.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(MTR_ROOT)/rtl/, \
  mtr_pkg.sv mtr_fifo.sv mtr_sync2.sv mtr_sram_cluster.sv mtr_sram_bank.sv \
  mtr_reset_ctrl.sv mtr_async_fifo.sv mtr_ring_port.sv mtr_ring_bridge.sv \
  mtr_ring_master.sv mtr_skid.sv mtr_ingest.sv mtr_cluster_buffer.sv \
  mtr_chain_master.sv mtr_east_turn.sv mtr_bank_band.sv mtr_readout.sv mtr_top.sv) \
  $(MTR_ROOT)/flow/cells/mtr_clock_gate.v
export SDC_FILE = $(MTR_ROOT)/constraints/mtr_top.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TILE_LIB)

# SYNTHESIS
# As in the tile: the slow corner sets the mapping, adders go through the generic
# mapping, and LVT comes first, so flops and clock buffers are LVT. The top's logic
# is shallow (multiplexers, counters and pipeline registers), so it maps to LVT and
# RVT only and leaves SLVT out. Every module keeps its hierarchy, so that the
# floorplan and the constraints find the readout columns and the synchronizers by
# name.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# PHYSICAL STAGES
# These run in the top's own scripts. The top routes M1 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
