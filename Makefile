PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
NUM_CORES ?= 8
SIGNOFF_CORES ?= 8

.PHONY: all cases model-test check check-function check-early check-floorplan signoff clean-build

all: tile-place top-place

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

include flow/stages.mk
include flow/tile.mk
include flow/top.mk
include flow/check/sim.mk
include flow/check/flat.mk
include flow/check/targets.mk

# FUNCTION
# Bench, coverage and mutants at both levels; the tile is tested where it stands, by the top's bench.
check-function:
	signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/check_top_function
	signoff run signoff/mtr_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/check_tile_function

# EARLY CONSTRAINT AND TAP CHECKS
check-early: tile-place top-place
	signoff run signoff/mtr_tile.toml --early build/mtr_tile/3_place.odb -j $(SIGNOFF_CORES)
	signoff run signoff/mtr_top.toml --early build/mtr_top/3_place.odb -j $(SIGNOFF_CORES)

# FLOORPLAN, SCAN AND PLACEMENT GATES
check-floorplan: tile-check tile-gates top-check top-gates

# CONTINUOUS INTEGRATION
check: model-test check-function check-floorplan check-early

# SIGN-OFF
# Both levels to GDS and views, the sign-off command at each level, then the
# project's own scripts for what the command does not measure. Every step runs, and
# the target fails if any of them failed.
OWN_CHECKS := check-scan-shift check-four-state check-flat-timing check-clock-tree check-pins \
  check-channels check-utilization check-slvt check-ir

# The top is made in a second pass, so that it takes the routed tile's views.
signoff:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final top-views
	status=0; \
	signoff run signoff/mtr_tile.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/mtr_top.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

clean-build:
	rm -rf build/mtr_tile build/mtr_top build/signoff
