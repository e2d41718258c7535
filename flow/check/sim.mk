SIM_TILE_NETLIST ?= build/mtr_tile/6_final.v
SIM_TOP_NETLIST ?= build/mtr_top/6_final.v
SIM_TILE_CHAINS ?= build/mtr_tile/scan_chains.txt
SIM_TOP_CHAINS ?= build/mtr_top/scan_chains.txt
SIM_CHECKS := build/checks
SIM_JOBS := 3

# gate: the netlists above; rtl: rtl/*.sv
FOUR_STATE_LEVEL ?= gate

SCAN_SHIFT := timeout 3600 python3 flow/check/scan_shift.py --jobs $(SIM_JOBS) \
  --tile-record $(SIM_TILE_CHAINS) --top-record $(SIM_TOP_CHAINS)
FOUR_STATE := timeout 3000 python3 flow/check/four_state.py

# The verdict lines of a log, and a FAIL line where the script stopped before its result
sim_verdict = grep -E '^(PASS|FAIL|RESULT) ' $(1); grep -q '^RESULT ' $(1) || echo "FAIL  run: stopped before its result, see $(1)"

# A bad input passes only when its check fails with every expected line
sim_expect_failure = status=$$?; $(call sim_verdict,$(1)); \
  for line in $(2); do \
    if [ $$status -ne 0 ] && grep -Eq "$$line" $(1); then echo "bad input caught: $$line"; \
    else echo "bad input not caught: $$line"; exit 1; fi; \
  done

.PHONY: check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad

# SCAN SHIFT
check-scan-shift:
	mkdir -p $(SIM_CHECKS)/scan_shift
	$(SCAN_SHIFT) --tile-netlist $(SIM_TILE_NETLIST) --top-netlist $(SIM_TOP_NETLIST) \
	  --out $(SIM_CHECKS)/scan_shift > $(SIM_CHECKS)/scan_shift/scan_shift.log 2>&1; \
	  status=$$?; $(call sim_verdict,$(SIM_CHECKS)/scan_shift/scan_shift.log); exit $$status

# Chain 1 of the tile cut in the middle, and chain 2 short of one flop
check-scan-shift-bad:
	mkdir -p $(SIM_CHECKS)/scan_shift/bad
	python3 flow/check/scan_shift_bad.py $(SIM_TILE_NETLIST) $(SIM_TILE_CHAINS) \
	  $(SIM_CHECKS)/scan_shift/bad/mtr_tile.v
	$(SCAN_SHIFT) --levels tile --tile-netlist $(SIM_CHECKS)/scan_shift/bad/mtr_tile.v \
	  --out $(SIM_CHECKS)/scan_shift/bad > $(SIM_CHECKS)/scan_shift/bad.log 2>&1; \
	  $(call sim_expect_failure,$(SIM_CHECKS)/scan_shift/bad.log, \
	    '^FAIL  tile chain 1 shift: scan_out constant' \
	    '^FAIL  tile chain 2 shift: length [0-9]+ inverted 1; length [0-9]+ inverted 0 expected')

# FOUR-STATE SIMULATION
check-four-state:
	mkdir -p $(SIM_CHECKS)/four_state
	$(FOUR_STATE) --level $(FOUR_STATE_LEVEL) --top-netlist $(SIM_TOP_NETLIST) --tile-netlist $(SIM_TILE_NETLIST) \
	  --out $(SIM_CHECKS)/four_state > $(SIM_CHECKS)/four_state/four_state.log 2>&1; \
	  status=$$?; $(call sim_verdict,$(SIM_CHECKS)/four_state/four_state.log); exit $$status

# The ring port's count of outstanding requests without its reset, on RTL
check-four-state-bad:
	rm -rf $(SIM_CHECKS)/four_state/bad
	mkdir -p $(SIM_CHECKS)/four_state/bad/rtl
	cp rtl/*.sv $(SIM_CHECKS)/four_state/bad/rtl/
	sed -i "s/outstanding <= '0;/outstanding <= outstanding;/" $(SIM_CHECKS)/four_state/bad/rtl/mtr_ring_port.sv
	! cmp -s rtl/mtr_ring_port.sv $(SIM_CHECKS)/four_state/bad/rtl/mtr_ring_port.sv
	$(FOUR_STATE) --level rtl --rtl $(SIM_CHECKS)/four_state/bad/rtl/*.sv --out $(SIM_CHECKS)/four_state/bad \
	  > $(SIM_CHECKS)/four_state/bad.log 2>&1; \
	  $(call sim_expect_failure,$(SIM_CHECKS)/four_state/bad.log,'^FAIL  ring_out_valid: unknown on ')
