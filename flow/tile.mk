FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TILE_BUILD := build/mtr_tile
TILE_ORFS := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/mtr_tile/base
TILE_CORES := 8

# flavours as in flow/tile/config.mk, for the physical stages
TILE_VT := LVT RVT SLVT

# DFFHQx4 has no scan twin. The platform resets DONT_USE_CELLS, so it is given
# on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

TILE_RTL := $(addprefix rtl/, mtr_pkg.sv mtr_fifo.sv mtr_chain_node.sv \
  mtr_ring_node.sv mtr_loader.sv mtr_vertex_store.sv mtr_decoder.sv mtr_reciprocal.sv \
  mtr_setup.sv mtr_quad_walker.sv mtr_quad_eval.sv mtr_raster.sv mtr_resolver.sv mtr_tile.sv)
TILE_SDC := constraints/mtr_tile.sdc

TILE_ENV := MTR_BUILD=$(TILE_BUILD) ASAP7_USE_VT="$(TILE_VT)"
TILE_OPENROAD := /usr/bin/time -v openroad -no_init -exit -threads $(TILE_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-gates

# SYNTHESIS
tile-synth: $(TILE_BUILD)/1_synth.v

$(TILE_BUILD)/1_synth.v: $(TILE_RTL) flow/cells/mtr_clock_gate.v flow/tile/config.mk $(TILE_SDC)
	mkdir -p $(TILE_BUILD)/logs
	rm -f $(TILE_RESULTS)/1_* $(TILE_RESULTS)/clock_period.txt
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	  WORK_HOME=$(CURDIR)/$(TILE_ORFS) NUM_CORES=$(TILE_CORES) \
	  DONT_USE_CELLS="$(TILE_DONT_USE)" synth
	cp $(TILE_RESULTS)/1_2_yosys.v $@
	cp $(TILE_ORFS)/reports/asap7/mtr_tile/base/synth_stat.txt $(TILE_BUILD)/1_synth_stat.txt

# FLOORPLAN, POWER GRID AND SCAN SWAP
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl flow/common/platform.tcl
	rm -f $@
	$(TILE_ENV) $(TILE_OPENROAD) flow/tile/floorplan.tcl > $(TILE_BUILD)/logs/2_1_floorplan.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/logs/2_1_floorplan.log; exit 1)

$(TILE_BUILD)/2_2_pdn.odb: $(TILE_BUILD)/2_1_floorplan.odb flow/tile/pdn.tcl
	rm -f $@
	$(TILE_ENV) $(TILE_OPENROAD) flow/tile/pdn.tcl > $(TILE_BUILD)/logs/2_2_pdn.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/logs/2_2_pdn.log; exit 1)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_2_pdn.odb flow/common/scan_swap.tcl
	rm -f $@
	$(TILE_ENV) $(TILE_OPENROAD) flow/common/scan_swap.tcl > $(TILE_BUILD)/logs/2_3_scan_swap.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/logs/2_3_scan_swap.log; exit 1)

# PLACEMENT AND SCAN STITCH
tile-place: $(TILE_BUILD)/3_place.odb

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_floorplan.odb flow/tile/place.tcl flow/tile/scan_stitch.tcl $(TILE_SDC)
	rm -f $@
	$(TILE_ENV) $(TILE_OPENROAD) flow/tile/place.tcl > $(TILE_BUILD)/logs/3_place.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/logs/3_place.log; exit 1)
	klayout -zz -rd cells_file=$(TILE_BUILD)/3_place_cells.txt -rd png_file=$(TILE_BUILD)/place.png \
	  -r flow/tile/picture.py

# FLOORPLAN AND SCAN TARGETS
tile-check: $(TILE_BUILD)/3_place.odb
	CHECK_DB=$(TILE_BUILD)/3_place.odb openroad -no_init -exit flow/check/check_tile_floorplan.tcl

# PLACEMENT GATES
# Shift mode is left to the sign-off tool's early run: with scan_en held at 1, OpenSTA
# passes no clock through the clock gates, so its own check_setup reports their
# registers as unconstrained.
tile-gates: $(TILE_BUILD)/3_place.odb
	MTR_DB=$(TILE_BUILD)/3_place.odb MTR_SDC=$(TILE_SDC) MTR_MODE=func $(TILE_ENV) \
	  openroad -no_init -exit flow/check/place_gates.tcl

# CLOCK TREE, ROUTING, GDS AND VIEWS
TILE_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# Both levels end with the ECO on the routed database, and the top is built on the
# tile's views after it.
$(eval $(call physical_stages,tile,$(TILE_BUILD),$(TILE_ENV),$(TILE_OPENROAD),$(TILE_CELL_LEFS),$(TILE_CELL_GDS),5_3_eco))

.PHONY: tile-cts tile-route tile-final tile-views
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_2_route.odb
tile-final: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/route.png
tile-views: $(addprefix $(TILE_BUILD)/mtr_tile, .lef _slow.lib _fast.lib _typical.lib _fast_channel_clocks.tcl)

# CHANNEL CLOCKS
# The mean clock arrival behind the clk pin of the registers at the tile's west and east
# pins, at FF, where the neighbour hops are judged; the top's ECO balances its own end
# registers against it. It reads the constraints that the views' session writes.
$(TILE_BUILD)/mtr_tile_fast_channel_clocks.tcl: $(TILE_BUILD)/mtr_tile_fast.lib flow/tile/channel_clocks.tcl
	$(TILE_ENV) MTR_LEVEL=tile MTR_CORNERS=fast $(TILE_OPENROAD) flow/tile/channel_clocks.tcl \
	  > $(TILE_BUILD)/logs/7_channel_clocks.log 2>&1 || (tail -20 $(TILE_BUILD)/logs/7_channel_clocks.log; exit 1)
