# HAND-OFF VIEWS
# Copies of each level's final files and views, and plain constraints of each mode at
# each corner, in build/handoff/mtr_<level>.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast typical

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/mtr_$(1)/mtr_$(1)_$(mode)_$(corner).sdc))
handoff_copy_files = $(addprefix $(HANDOFF)/mtr_$(1)/mtr_$(1), .gds .lef _slow.lib _fast.lib _typical.lib \
  .v _pg.v _slow.spef _fast.spef _typical.spef)

# COPIES
# $(1) is the level and $(2) its build folder. The netlist without taps and fillers
# goes as mtr_<level>.v, and the one with them and the supply pins as mtr_<level>_pg.v.
# The parasitics are the sign-off run's own extraction at each corner (slow with the
# maximum RC, fast with the minimum, typical), so the hand-off carries what sign-off
# judged; `make signoff` must have run first.
define handoff_copies
$(HANDOFF)/mtr_$(1)/mtr_$(1).gds: $(2)/6_final.gds
$(HANDOFF)/mtr_$(1)/mtr_$(1).lef: $(2)/mtr_$(1).lef
$(HANDOFF)/mtr_$(1)/mtr_$(1)_slow.lib: $(2)/mtr_$(1)_slow.lib
$(HANDOFF)/mtr_$(1)/mtr_$(1)_fast.lib: $(2)/mtr_$(1)_fast.lib
$(HANDOFF)/mtr_$(1)/mtr_$(1)_typical.lib: $(2)/mtr_$(1)_typical.lib
$(HANDOFF)/mtr_$(1)/mtr_$(1).v: $(2)/6_final.v
$(HANDOFF)/mtr_$(1)/mtr_$(1)_pg.v: $(2)/6_final_pg.v
$(HANDOFF)/mtr_$(1)/mtr_$(1)_slow.spef: build/signoff/mtr_$(1)/parasitics/SS.spef
$(HANDOFF)/mtr_$(1)/mtr_$(1)_fast.spef: build/signoff/mtr_$(1)/parasitics/FF.spef
$(HANDOFF)/mtr_$(1)/mtr_$(1)_typical.spef: build/signoff/mtr_$(1)/parasitics/TT.spef

$(call handoff_copy_files,$(1)):
	mkdir -p $$(@D)
	cp $$< $$@
endef

# CONSTRAINTS
# $(3) is the level's environment, $(4) its openroad command, $(5) the mode and $(6)
# the corner, whose sign-off parasitics give the clock arrivals.
define handoff_sdc
$(HANDOFF)/mtr_$(1)/mtr_$(1)_$(5)_$(6).sdc: $(2)/6_final.odb $(HANDOFF)/mtr_$(1)/mtr_$(1)_$(6).spef \
  flow/common/handoff_sdc.tcl constraints/mtr_$(1).sdc
	mkdir -p $$(@D)
	$(3) MTR_LEVEL=$(1) MTR_MODE=$(5) MTR_CORNERS=$(6) MTR_SPEF=$(HANDOFF)/mtr_$(1)/mtr_$(1)_$(6).spef MTR_SDC=$$@ \
	  $(4) flow/common/handoff_sdc.tcl \
	  > $(2)/logs/8_sdc_$(5)_$(6).log 2>&1 || (tail -20 $(2)/logs/8_sdc_$(5)_$(6).log; exit 1)
endef

$(eval $(call handoff_copies,tile,$(TILE_BUILD)))
$(eval $(call handoff_copies,top,$(TOP_BUILD)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,tile,$(TILE_BUILD),$(TILE_ENV),$(TILE_OPENROAD),$(mode),$(corner))) \
  $(eval $(call handoff_sdc,top,$(TOP_BUILD),$(TOP_ENV),$(TOP_OPENROAD),$(mode),$(corner)))))

# The top is made in a second pass, so that it takes the routed tile's views.
.PHONY: handoff handoff-tile handoff-top
handoff:
	$(MAKE) handoff-tile
	$(MAKE) handoff-top

handoff-tile: $(call handoff_copy_files,tile) $(call handoff_sdc_files,tile)
handoff-top: $(call handoff_copy_files,top) $(call handoff_sdc_files,top)
