# CLOCK TREE, ROUTING AND HAND-OFF FILES
# The same stages serve both levels: $(1) is the level (tile or top), $(2) its build
# folder, $(3) its environment, $(4) the openroad command, $(5) the level's own LEF
# files for the GDS, $(6) the GDS files of its macros and $(7) the routed database
# that the final stage takes (5_2_route, or 5_3_eco after the ECO).
define physical_stages

$(2)/4_cts.odb: $(2)/3_place.odb flow/$(1)/cts.tcl flow/common/load.tcl constraints/mtr_$(1).sdc
	rm -f $$@
	$(3) MTR_LEVEL=$(1) MTR_CORNERS="slow fast" $(4) flow/$(1)/cts.tcl > $(2)/logs/4_cts.log 2>&1 \
	  || (tail -20 $(2)/logs/4_cts.log; exit 1)

$(2)/5_1_grt.odb: $(2)/4_cts.odb flow/common/grt.tcl
	rm -f $$@
	$(3) MTR_LEVEL=$(1) MTR_CORNERS="slow fast" $(4) flow/common/grt.tcl > $(2)/logs/5_1_grt.log 2>&1 \
	  || (tail -20 $(2)/logs/5_1_grt.log; exit 1)

$(2)/5_2_route.odb: $(2)/5_1_grt.odb flow/common/route.tcl
	rm -f $$@
	$(3) MTR_LEVEL=$(1) MTR_CORNERS="slow fast" $(4) flow/common/route.tcl > $(2)/logs/5_2_route.log 2>&1 \
	  || (tail -20 $(2)/logs/5_2_route.log; exit 1)

# ECO on the routed database: at the top, clock delay cells before late port registers
# stepped to faster masters, and delay cells at the clock gates of the top's end registers
# that clock early against the tiles' channel registers; then slew, hold and setup repair on
# extracted parasitics at all three corners, which leave every clock net as it then is,
# then, in a session of its own, a detailed route of the changed nets. Each pin that this
# route finds without an access point (DRT-1231) has its net routed again in the next try,
# up to five; after that, or on any other stop, the whole level is routed again on its
# guides. A level's flow/LEVEL/eco_pins.txt lists pins that earlier runs met in this way,
# whose nets are routed again from the first try.
$(2)/5_3_eco.odb: $(2)/5_2_route.odb flow/common/eco.tcl flow/common/eco_route.tcl flow/common/wires.tcl \
  flow/common/clock_nets.tcl flow/common/load.tcl $(wildcard flow/$(1)/eco_pins.txt)
	rm -f $$@ $(2)/5_3_eco_repair.odb $(2)/5_3_eco_bare.odb $(2)/5_3_eco_pins.txt $(2)/logs/5_3_eco_route*
	$(3) MTR_LEVEL=$(1) MTR_CORNERS="slow fast typical" $(4) flow/common/eco.tcl > $(2)/logs/5_3_eco.log 2>&1 \
	  || (tail -20 $(2)/logs/5_3_eco.log; exit 1)
	touch $(2)/5_3_eco_pins.txt
	if [ -f flow/$(1)/eco_pins.txt ]; then grep -v '^#' flow/$(1)/eco_pins.txt > $(2)/5_3_eco_pins.txt; fi
	for try in 1 2 3 4 5; do \
	  log=$(2)/logs/5_3_eco_route_$$$$try.log; \
	  $(3) MTR_LEVEL=$(1) MTR_CORNERS="slow fast" MTR_ECO_INPUT=5_3_eco_repair.odb MTR_ECO_PINS=$(2)/5_3_eco_pins.txt \
	    $(4) flow/common/eco_route.tcl > $$$$log 2>&1 && exit 0; \
	  pin=$$$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$$$log); \
	  if [ -z "$$$$pin" ] || grep -qxF "$$$$pin" $(2)/5_3_eco_pins.txt; then break; fi; \
	  echo "$$$$pin" >> $(2)/5_3_eco_pins.txt; \
	done; \
	$(3) MTR_LEVEL=$(1) MTR_CORNERS="slow fast" MTR_ECO_INPUT=5_3_eco_bare.odb $(4) flow/common/eco_route.tcl \
	  > $(2)/logs/5_3_eco_route_bare.log 2>&1 || (tail -20 $(2)/logs/5_3_eco_route_bare.log; exit 1)

$(2)/6_final.odb: $(2)/$(7).odb flow/common/final.tcl
	rm -f $$@
	$(3) MTR_LEVEL=$(1) MTR_ROUTED=$(7).odb MTR_CORNERS="slow fast" $(4) flow/common/final.tcl > $(2)/logs/6_final.log 2>&1 \
	  || (tail -20 $(2)/logs/6_final.log; exit 1)

# The empty recipe makes make read their new dates once the odb is rebuilt.
$(2)/6_final.def $(2)/6_final.v $(2)/6_final_pg.v $(2)/6_final.spef: $(2)/6_final.odb ;

# GDS
# KLayout streams the DEF with the cells' and macros' GDS, through a technology file
# that the flow's generator writes for this level's LEF files.
$(2)/6_final.gds: $(2)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(2)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(5) \
	  --reference-dir $(2) --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mtr_$(1) -rd in_def=$(2)/6_final.def \
	  -rd in_files="$(6)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(2)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(2)/logs/6_gds.log; exit 1)

# PICTURE
$(2)/route.png: $(2)/6_final.odb flow/common/picture.tcl
	MTR_BUILD=$(2) MTR_LEVEL=$(1) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl \
	  > $(2)/logs/6_picture.log 2>&1 || (tail -20 $(2)/logs/6_picture.log; exit 1)

# VIEWS
# LEF and Liberty, one corner a session.
$(2)/mtr_$(1)_slow.lib: $(2)/6_final.odb flow/common/views.tcl constraints/mtr_$(1).sdc
	$(3) MTR_LEVEL=$(1) MTR_CORNERS=slow $(4) flow/common/views.tcl > $(2)/logs/7_views_slow.log 2>&1 \
	  || (tail -20 $(2)/logs/7_views_slow.log; exit 1)

$(2)/mtr_$(1).lef: $(2)/mtr_$(1)_slow.lib ;

$(2)/mtr_$(1)_fast.lib: $(2)/6_final.odb flow/common/views.tcl constraints/mtr_$(1).sdc
	$(3) MTR_LEVEL=$(1) MTR_CORNERS=fast $(4) flow/common/views.tcl > $(2)/logs/7_views_fast.log 2>&1 \
	  || (tail -20 $(2)/logs/7_views_fast.log; exit 1)

$(2)/mtr_$(1)_typical.lib: $(2)/6_final.odb flow/common/views.tcl constraints/mtr_$(1).sdc
	$(3) MTR_LEVEL=$(1) MTR_CORNERS=typical $(4) flow/common/views.tcl > $(2)/logs/7_views_typical.log 2>&1 \
	  || (tail -20 $(2)/logs/7_views_typical.log; exit 1)

endef
