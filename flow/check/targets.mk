CHECK_TOP_DB ?= build/mtr_top/6_final.odb
CHECK_TILE_DB ?= build/mtr_tile/6_final.odb
CHECK_TILE_PLACED_DB ?= build/mtr_tile/3_place.odb
CHECK_TILE_REPORT ?= build/signoff/mtr_tile/report.json
CHECK_TOP_REPORT ?= build/signoff/mtr_top/report.json
CHECKS := build/checks

CHECK_OPENROAD := timeout 600 openroad -no_init -exit -threads 1
CHECK_PYTHON := timeout 60 python3

# The verdict lines of a log, and a FAIL line where the script stopped before its result
show_verdict = grep -E '^(PASS|FAIL|RESULT) ' $(1); grep -q '^RESULT ' $(1) || echo "FAIL  run: stopped before its result, see $(1)"

# A bad input passes only when its check fails with the expected line
expect_failure = status=$$?; $(call show_verdict,$(1)); \
  if [ $$status -ne 0 ] && grep -Eq $(2) $(1); then echo "bad input caught: $(2)"; \
  else echo "bad input not caught: $(2)"; exit 1; fi

.PHONY: check-layout check-layout-bad check-pins check-pins-bad check-channels check-channels-bad \
  check-utilization check-utilization-bad check-slvt check-slvt-bad check-ir check-ir-bad \
  check-eco-wires-bad check-eco-clock-bad

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
check-layout: check-pins check-channels check-utilization check-slvt check-ir

check-layout-bad: check-pins-bad check-channels-bad check-utilization-bad check-slvt-bad check-ir-bad \
  check-eco-wires-bad check-eco-clock-bad

# PINS ACROSS CHANNELS
check-pins:
	mkdir -p $(CHECKS)/pins
	CHECK_TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) flow/check/target_pins.tcl > $(CHECKS)/pins/pins.log 2>&1; \
	  status=$$?; $(call show_verdict,$(CHECKS)/pins/pins.log); exit $$status

check-pins-bad:
	mkdir -p $(CHECKS)/pins
	BAD_KIND=pins BAD_SOURCE=$(CHECK_TOP_DB) BAD_DB=$(CHECKS)/pins/bad.odb \
	  $(CHECK_OPENROAD) flow/check/target_bad_layout.tcl > $(CHECKS)/pins/bad_input.log 2>&1 \
	  || (tail -5 $(CHECKS)/pins/bad_input.log; exit 1)
	CHECK_TOP_DB=$(CHECKS)/pins/bad.odb $(CHECK_OPENROAD) flow/check/target_pins.tcl > $(CHECKS)/pins/bad.log 2>&1; \
	  $(call expect_failure,$(CHECKS)/pins/bad.log,'^FAIL  chain u_tile0>u_tile1: .* off: ')

# CHANNELS
check-channels:
	mkdir -p $(CHECKS)/channels
	CHECK_TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) flow/check/target_channels.tcl > $(CHECKS)/channels/channels.log 2>&1; \
	  status=$$?; $(call show_verdict,$(CHECKS)/channels/channels.log); exit $$status

check-channels-bad:
	mkdir -p $(CHECKS)/channels
	BAD_KIND=channels BAD_SOURCE=$(CHECK_TOP_DB) BAD_DB=$(CHECKS)/channels/bad.odb \
	  $(CHECK_OPENROAD) flow/check/target_bad_layout.tcl > $(CHECKS)/channels/bad_input.log 2>&1 \
	  || (tail -5 $(CHECKS)/channels/bad_input.log; exit 1)
	CHECK_TOP_DB=$(CHECKS)/channels/bad.odb $(CHECK_OPENROAD) flow/check/target_channels.tcl > $(CHECKS)/channels/bad.log 2>&1; \
	  $(call expect_failure,$(CHECKS)/channels/bad.log,'^FAIL  channel u_tile0 to u_tile1: .*cells in it: 1[^0-9]')

# TILE UTILIZATION
check-utilization:
	mkdir -p $(CHECKS)/utilization
	CHECK_TILE_PLACED_DB=$(CHECK_TILE_PLACED_DB) CHECK_TILE_DB=$(CHECK_TILE_DB) \
	  $(CHECK_OPENROAD) flow/check/target_utilization.tcl > $(CHECKS)/utilization/utilization.log 2>&1; \
	  status=$$?; $(call show_verdict,$(CHECKS)/utilization/utilization.log); exit $$status

check-utilization-bad:
	mkdir -p $(CHECKS)/utilization
	BAD_KIND=utilization BAD_SOURCE=$(CHECK_TILE_PLACED_DB) BAD_DB=$(CHECKS)/utilization/bad.odb \
	  $(CHECK_OPENROAD) flow/check/target_bad_layout.tcl > $(CHECKS)/utilization/bad_input.log 2>&1 \
	  || (tail -5 $(CHECKS)/utilization/bad_input.log; exit 1)
	CHECK_TILE_PLACED_DB=$(CHECKS)/utilization/bad.odb CHECK_TILE_DB=$(CHECKS)/utilization/bad.odb \
	  $(CHECK_OPENROAD) flow/check/target_utilization.tcl > $(CHECKS)/utilization/bad.log 2>&1; \
	  $(call expect_failure,$(CHECKS)/utilization/bad.log,'^FAIL  placed utilization: ')
	grep -q '^FAIL  final utilization: .*over 70%, a placement density risk' $(CHECKS)/utilization/bad.log \
	  || (echo "bad input not caught: final utilization over 70%"; exit 1)

# SLVT SHARE
check-slvt:
	mkdir -p $(CHECKS)/slvt
	CHECK_TILE_DB=$(CHECK_TILE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) flow/check/target_slvt.tcl > $(CHECKS)/slvt/slvt.log 2>&1; \
	  status=$$?; $(call show_verdict,$(CHECKS)/slvt/slvt.log); exit $$status

check-slvt-bad:
	mkdir -p $(CHECKS)/slvt
	BAD_KIND=slvt BAD_SOURCE=$(CHECK_TILE_DB) BAD_DB=$(CHECKS)/slvt/bad.odb \
	  $(CHECK_OPENROAD) flow/check/target_bad_layout.tcl > $(CHECKS)/slvt/bad_input.log 2>&1 \
	  || (tail -5 $(CHECKS)/slvt/bad_input.log; exit 1)
	CHECK_TILE_DB=$(CHECKS)/slvt/bad.odb CHECK_TOP_DB=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) flow/check/target_slvt.tcl > $(CHECKS)/slvt/bad.log 2>&1; \
	  $(call expect_failure,$(CHECKS)/slvt/bad.log,'^FAIL  slvt mtr_tile: ')

# STATIC IR DROP OVER BOTH LEVELS
check-ir:
	mkdir -p $(CHECKS)/ir
	$(CHECK_PYTHON) flow/check/target_ir.py $(CHECK_TILE_REPORT) $(CHECK_TOP_REPORT) > $(CHECKS)/ir/ir.log 2>&1; \
	  status=$$?; $(call show_verdict,$(CHECKS)/ir/ir.log); exit $$status

check-ir-bad:
	mkdir -p $(CHECKS)/ir
	$(CHECK_PYTHON) flow/check/target_bad_report.py $(CHECK_TILE_REPORT) $(CHECK_TOP_REPORT) $(CHECKS)/ir/bad
	$(CHECK_PYTHON) flow/check/target_ir.py $(CHECKS)/ir/bad/mtr_tile/report.json $(CHECKS)/ir/bad/mtr_top/report.json \
	  > $(CHECKS)/ir/bad.log 2>&1; \
	  $(call expect_failure,$(CHECKS)/ir/bad.log,'^FAIL  drop VDD: ')

# ECO WIRE CHECK
# The ECO stage checks that every net its repairs left alone keeps its wire. Here the
# same check runs on the routed tile with one wire taken away.
check-eco-wires-bad:
	mkdir -p $(CHECKS)/eco_wires
	CHECK_DB=$(CHECK_TILE_DB) $(CHECK_OPENROAD) flow/check/eco_wires_bad.tcl > $(CHECKS)/eco_wires/bad.log 2>&1; \
	  $(call expect_failure,$(CHECKS)/eco_wires/bad.log,'^FAIL  wires: 1 nets left alone')

# ECO CLOCK NETS
# The ECO stage stops when its repairs change a clock net. Here the same check runs on the
# routed tile with a buffer put before one register's clock pin.
check-eco-clock-bad:
	mkdir -p $(CHECKS)/eco_clock
	CHECK_DB=$(CHECK_TILE_DB) $(CHECK_OPENROAD) flow/check/eco_clock_bad.tcl > $(CHECKS)/eco_clock/bad.log 2>&1; \
	  $(call expect_failure,$(CHECKS)/eco_clock/bad.log,'^FAIL  clock nets: 2 clock nets changed')
