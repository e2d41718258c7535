TOP_BUILD ?= build/mtr_top
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/mtr_top/base
TOP_CORES ?= 8
TOP_VT := LVT RVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# TILE VIEWS
# The tile flow's abstract once it exists, else a preliminary one written here from
# the tile's placed database, with the tile's own flavours. A parallel make starts the
# abstract only once the tile's placement is written.
TOP_TILE_DB ?= build/mtr_tile/3_place.odb
TOP_TILE_VIEWS ?= $(if $(wildcard build/mtr_tile/mtr_tile.lef),build/mtr_tile,$(TOP_BUILD)/tile)
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/mtr_tile.lef
TOP_TILE_LIB = $(TOP_TILE_VIEWS)/mtr_tile_slow.lib
TOP_TILE_VT := LVT RVT SLVT

TOP_RTL := $(addprefix rtl/, mtr_pkg.sv mtr_fifo.sv mtr_sync2.sv mtr_sram_cluster.sv \
  mtr_sram_bank.sv mtr_reset_ctrl.sv mtr_async_fifo.sv mtr_ring_port.sv mtr_ring_bridge.sv \
  mtr_ring_master.sv mtr_skid.sv mtr_ingest.sv mtr_cluster_buffer.sv mtr_chain_master.sv \
  mtr_east_turn.sv mtr_bank_band.sv mtr_readout.sv mtr_top.sv)
TOP_SDC := constraints/mtr_top.sdc

TOP_ENV = MTR_BUILD=$(TOP_BUILD) ASAP7_USE_VT="$(TOP_VT)" QT_QPA_PLATFORM=offscreen \
  TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB)
TOP_OPENROAD := /usr/bin/time -v openroad -no_init -exit -threads $(TOP_CORES)

.PHONY: top-synth top-floorplan top-place top-check top-gates

# PRELIMINARY TILE VIEWS
$(TOP_BUILD)/tile/mtr_tile.lef: $(TOP_TILE_DB) flow/top/tile_abstract.tcl constraints/mtr_tile.sdc
	mkdir -p $(TOP_BUILD)/logs
	MTR_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_BUILD)/tile TILE_DB=$(TOP_TILE_DB) ASAP7_USE_VT="$(TOP_TILE_VT)" \
	  $(TOP_OPENROAD) flow/top/tile_abstract.tcl > $(TOP_BUILD)/logs/0_tile_views.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/0_tile_views.log; exit 1)

$(TOP_BUILD)/tile/mtr_tile_slow.lib: $(TOP_BUILD)/tile/mtr_tile.lef ;

# SYNTHESIS
top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/cells/mtr_clock_gate.v flow/top/config.mk $(TOP_SDC) \
  $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(TOP_CORES) \
	  TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/mtr_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# FLOORPLAN, POWER GRID AND SCAN SWAP
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl flow/top/top.tcl \
  flow/common/platform.tcl
	rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/2_1_floorplan.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/2_1_floorplan.log; exit 1)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/top/pdn.tcl flow/top/channels.tcl \
  flow/top/pin_edges.tcl
	rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/logs/2_2_pdn.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/2_2_pdn.log; exit 1)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_2_pdn.odb flow/common/scan_swap.tcl
	rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/common/scan_swap.tcl > $(TOP_BUILD)/logs/2_3_scan_swap.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/2_3_scan_swap.log; exit 1)

# PLACEMENT AND SCAN STITCH
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl flow/top/scan_stitch.tcl \
  $(TOP_SDC)
	rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/3_place.log; exit 1)

# FLOORPLAN TARGETS
top-check: $(TOP_BUILD)/3_place.odb
	$(TOP_ENV) openroad -no_init -exit flow/check/check_top_floorplan.tcl

# PLACEMENT GATES
top-gates: $(TOP_BUILD)/3_place.odb
	MTR_DB=$(TOP_BUILD)/3_place.odb MTR_SDC=$(TOP_SDC) MTR_MODE=func $(TOP_ENV) \
	  openroad -no_init -exit flow/check/place_gates.tcl

# CLOCK TREE, ROUTING, GDS AND VIEWS
# The top's stages after placement need the routed tile's views at every corner.
TOP_CELL_LEFS := $(foreach vt,L R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
  $(TOP_TILE_LEF)
TOP_CELL_GDS := $(foreach vt,L R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  build/mtr_tile/6_final.gds
$(eval $(call physical_stages,top,$(TOP_BUILD),$(TOP_ENV),$(TOP_OPENROAD),$(TOP_CELL_LEFS),$(TOP_CELL_GDS),5_3_eco))

$(TOP_BUILD)/4_cts.odb: $(TOP_TILE_VIEWS)/mtr_tile_fast.lib
# The ECO balances the top's end registers against the routed tile's channel clocks.
$(TOP_BUILD)/5_3_eco.odb: $(TOP_TILE_VIEWS)/mtr_tile_fast_channel_clocks.tcl
$(TOP_BUILD)/6_final.gds: build/mtr_tile/6_final.gds

.PHONY: top-cts top-route top-final top-views top-clock-figures
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/route.png
top-views: $(addprefix $(TOP_BUILD)/mtr_top, .lef _slow.lib _fast.lib _typical.lib)

# CLOCK FIGURES AT GLOBAL ROUTE
# Tile pins, banks against their aims, the window, the end hops, clock pin slews and the
# vis_ready gate on the global route's parasitics, one corner a session
TOP_CLOCK_CORNERS ?= slow fast typical
top-clock-figures: $(TOP_BUILD)/5_1_grt.odb
	for corner in $(TOP_CLOCK_CORNERS); do \
	  $(TOP_ENV) MTR_LEVEL=top MTR_CORNERS=$$corner $(TOP_OPENROAD) flow/check/clock_tree_grt.tcl \
	    > $(TOP_BUILD)/logs/5_1_clock_$$corner.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/5_1_clock_$$corner.log; exit 1; }; \
	  grep '^clock ' $(TOP_BUILD)/logs/5_1_clock_$$corner.log; \
	done
