FLAT_TOP_SIGNOFF ?= build/signoff/mtr_top
FLAT_TILE_SIGNOFF ?= build/signoff/mtr_tile
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_SDC ?= constraints/mtr_top.sdc
# Flat timing takes the constraints handed off for each mode and corner, @MODE@ and @VIEW@
# standing for the session's mode and corner (slow for SS, fast for FF).
FLAT_HANDOFF ?= $(HANDOFF)/mtr_top
FLAT_TIMING_SDC ?= $(FLAT_HANDOFF)/mtr_top_@MODE@_@VIEW@.sdc
FLAT_THREADS ?= 3
FLAT_TIMEOUT ?= 30m
FLAT_TIMING := build/checks/flat_timing
CLOCK_TREE := build/checks/clock_tree

# Folder of CORNER.spef under each level's sign-off output; empty for a development run on
# netlists alone.
FLAT_PARASITICS ?= parasitics

.PHONY: check-flat-timing check-flat-timing-bad check-flat-timing-own-reference check-clock-tree \
  check-clock-tree-bad

# SESSIONS
# One sta session for each mode and corner, as in sign-off: script, output folder, SDC and
# the sessions as MODE-CORNER. Each session's items are printed, and its log and reports
# stay in the output folder.
define flat_sessions
status=0; \
for session in $(4); do \
  mode=$${session%-*}; \
  corner=$${session#*-}; \
  case $$corner in SS) view=slow;; FF) view=fast;; TT) view=typical;; *) view=none;; esac; \
  sdc=$$(echo '$(3)' | sed -e "s/@MODE@/$$mode/g" -e "s/@VIEW@/$$view/g"); \
  log=$(2)/$$session.log; \
  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(2)/$$session FLAT_SDC=$$sdc \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
    FLAT_TOP_SPEF=$(if $(FLAT_PARASITICS),$(FLAT_TOP_SIGNOFF)/$(FLAT_PARASITICS)/$$corner.spef) \
    FLAT_TILE_SPEF=$(if $(FLAT_PARASITICS),$(FLAT_TILE_SIGNOFF)/$(FLAT_PARASITICS)/$$corner.spef) \
    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/check/$(1).tcl \
    > $$log 2>&1; \
  grep -E '^(PASS|FAIL)  ' $$log; \
  grep -Eqx 'RESULT (PASS|FAIL)' $$log || echo "FAIL  $$session: no result, see $$log"; \
  tail -n 1 $$log | grep -qx 'RESULT PASS' || status=1; \
done; \
if [ $$status = 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; exit 1; fi
endef

# FLAT TIMING
# The port delays of the top's SDC count from the register nearest the mean clock arrival of
# the registers that the timer sees. Sign-off and the hand-off views see the top's own
# registers only, since the tiles are macros there; a flat session would see the tiles'
# flops as well and move every port budget by the difference (12.3 ps at SS in run 026).
# So each session takes the hand-off's constraints of its mode and corner, which write
# every port delay against the clock edge with the top's own reference, as the integrator
# gets them.
FLAT_TIMING_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_TIMING_FILES := $(foreach session,$(FLAT_TIMING_SESSIONS),$(subst @VIEW@,$(if $(filter %-SS,$(session)),slow,fast),$(subst @MODE@,$(firstword $(subst -, ,$(session))),$(FLAT_TIMING_SDC))))

check-flat-timing: $(FLAT_TIMING_FILES)
	rm -rf $(FLAT_TIMING)
	mkdir -p $(FLAT_TIMING)
	$(call flat_sessions,flat_timing,$(FLAT_TIMING),$(FLAT_TIMING_SDC),$(FLAT_TIMING_SESSIONS))

# A copy of the functional SS constraints with half the clock period must fail on setup.
FLAT_TIMING_BAD_SOURCE := $(word 1,$(FLAT_TIMING_FILES))
check-flat-timing-bad: $(FLAT_TIMING_BAD_SOURCE)
	rm -rf $(FLAT_TIMING)/bad
	mkdir -p $(FLAT_TIMING)/bad
	sed 's/^create_clock -name clk -period 1000.0000 /create_clock -name clk -period 500.0000 /' \
	  $(FLAT_TIMING_BAD_SOURCE) > $(FLAT_TIMING)/bad/mtr_top.sdc
	grep -q '^create_clock -name clk -period 500.0000 ' $(FLAT_TIMING)/bad/mtr_top.sdc
	($(call flat_sessions,flat_timing,$(FLAT_TIMING)/bad,$(FLAT_TIMING)/bad/mtr_top.sdc,func-SS)) \
	  | tee $(FLAT_TIMING)/bad/items.txt
	grep -q '^FAIL  SS/func design: setup -' $(FLAT_TIMING)/bad/items.txt
	tail -n 1 $(FLAT_TIMING)/bad/items.txt | grep -qx 'RESULT FAIL'
	@echo "flat timing fails on the cut period, as it must"

# The same sessions on the level's own SDC, whose reference is then a tile flop when that
# is nearest the mean of every register. Run 026 failed this way; kept for comparison and
# not part of sign-off.
check-flat-timing-own-reference:
	rm -rf $(FLAT_TIMING)/own_reference
	mkdir -p $(FLAT_TIMING)/own_reference
	$(call flat_sessions,flat_timing,$(FLAT_TIMING)/own_reference,$(FLAT_SDC),func-SS)

# CLOCK TREE
check-clock-tree:
	rm -rf $(CLOCK_TREE)
	mkdir -p $(CLOCK_TREE)
	$(call flat_sessions,clock_tree,$(CLOCK_TREE),$(FLAT_SDC),func-SS func-FF)

# A copy of the SDC that slows one tile's clock cells by half must fail on that tile's
# neighbours. A latency set on a pin would stop the clock's propagation there instead.
check-clock-tree-bad:
	rm -rf $(CLOCK_TREE)/bad
	mkdir -p $(CLOCK_TREE)/bad
	cp $(FLAT_SDC) $(CLOCK_TREE)/bad/mtr_top.sdc
	echo 'set_timing_derate -clock -early -cell_delay 1.5 [get_cells u_tile2/*]' >> $(CLOCK_TREE)/bad/mtr_top.sdc
	echo 'set_timing_derate -clock -late -cell_delay 1.5 [get_cells u_tile2/*]' >> $(CLOCK_TREE)/bad/mtr_top.sdc
	($(call flat_sessions,clock_tree,$(CLOCK_TREE)/bad,$(CLOCK_TREE)/bad/mtr_top.sdc,func-FF)) \
	  | tee $(CLOCK_TREE)/bad/items.txt
	grep -q '^FAIL  FF neighbours u_tile1 > u_tile2:' $(CLOCK_TREE)/bad/items.txt
	tail -n 1 $(CLOCK_TREE)/bad/items.txt | grep -qx 'RESULT FAIL'
	@echo "clock tree check fails on the slow tile clock, as it must"
