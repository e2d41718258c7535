PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
SIGNOFF_CORES ?= 8

.PHONY: all cases model-test check check-function check-function-top check-function-tile check-early \
  check-early-tile check-early-top check-floorplan signoff digests restamp clean-build

all: tile-place top-place

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

include flow/stages.mk
include flow/tile.mk
include flow/top.mk
include flow/handoff.mk
include flow/check/sim.mk
include flow/check/flat.mk
include flow/check/targets.mk

# FUNCTION
# Bench, coverage and mutants at both levels; the tile is tested where it stands, by the top's bench.
TOP_FUNCTION_CORES ?= 7
TILE_FUNCTION_CORES ?= 4

check-function: check-function-top check-function-tile

check-function-top:
	signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j $(TOP_FUNCTION_CORES) \
	  --out build/signoff/check_top_function

check-function-tile:
	signoff run signoff/mtr_tile.toml --only lock,design,bench,coverage,mutants -j $(TILE_FUNCTION_CORES) \
	  --out build/signoff/check_tile_function

# EARLY CONSTRAINT AND TAP CHECKS
# Each level at its flow's thread count
check-early: check-early-tile check-early-top

check-early-tile: tile-place
	signoff run signoff/mtr_tile.toml --early build/mtr_tile/3_place.odb -j $(TILE_CORES)

check-early-top: top-place
	signoff run signoff/mtr_top.toml --early build/mtr_top/3_place.odb -j $(TOP_CORES)

# FLOORPLAN, SCAN AND PLACEMENT GATES
check-floorplan: tile-check tile-gates top-check top-gates

# CONTINUOUS INTEGRATION
# The two function runs and the flow go side by side in three jobs, 15 threads in all.
# The top's mutants take longest, so its run has the most threads. The top's flow
# starts from the placed tile, and the tile's own checks then run beside it in the job
# that the tile's function run has left. Placement repeats exactly only at a fixed
# thread count, so every count is pinned here.
CHECK_JOBS ?= 3
CHECK_FLOW_CORES ?= 4

check:
	$(MAKE) -j $(CHECK_JOBS) --output-sync=target --no-print-directory \
	  TILE_CORES=$(CHECK_FLOW_CORES) TOP_CORES=$(CHECK_FLOW_CORES) \
	  model-test check-function check-floorplan check-early

# SIGN-OFF
# Both levels to GDS and views, the sign-off command at both levels, then the
# project's own scripts for what the command does not measure. Every step runs, and
# the target fails if any of them failed.
#
# The top is made in a second pass, so that it takes the routed tile's views. The
# tile's sign-off runs beside the top's flow (8 + 6 threads). The own checks that read
# only the final databases and netlists run beside the top's sign-off (8 + 5 threads);
# those that read the sign-off's parasitics and report follow it. The top's sign-off
# reads the tile's report, so the two sign-off runs never overlap.
SIGNOFF_TILE_CORES ?= 6
# --record writes the run's figures to runs/signoff.csv; --release applies the release bars
SIGNOFF_FLAGS ?=
OWN_CHECKS_LAYOUT := check-scan-shift check-four-state check-pins check-channels check-utilization \
  check-slvt
OWN_CHECKS_SIGNOFF := check-flat-timing check-clock-tree check-ir
OWN_CHECKS := $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_SIGNOFF)
SIGNOFF_LOGS := build/signoff/logs

signoff:
	$(MAKE) tile-final tile-views
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/mtr_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_CORES) > $(SIGNOFF_LOGS)/mtr_tile.log 2>&1 & tile=$$!; \
	$(MAKE) top-final top-views || status=1; \
	wait $$tile || status=1; \
	cat $(SIGNOFF_LOGS)/mtr_tile.log; \
	signoff run signoff/mtr_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) > $(SIGNOFF_LOGS)/mtr_top.log 2>&1 & top=$$!; \
	$(MAKE) -k -j 2 --output-sync=target $(OWN_CHECKS_LAYOUT) || status=1; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/mtr_top.log; \
	$(MAKE) -k -j 2 --output-sync=target $(OWN_CHECKS_SIGNOFF) || status=1; \
	$(MAKE) digests || status=1; \
	exit $$status

# STAGE DIGESTS
# The SHA-256 of each file that a stage wrote, in flow order, so that two builds (on two
# machines, say) can be compared stage by stage; written beside each level's databases.
digests:
	for level in tile top; do \
	  flow/common/digests.sh build/mtr_$$level > build/mtr_$$level/digests.txt || exit 1; \
	  echo "mtr_$$level"; cat build/mtr_$$level/digests.txt; \
	done

# KEPT BUILD FOLDER
# A new checkout dates every file at the time it was written, so make would rebuild a kept
# build folder from synthesis. Dated by its last commit instead, a file starts again only the
# stages that were built before that commit. Run it on a checkout without local changes.
restamp:
	git diff --quiet HEAD || (echo "restamp: the checkout has local changes"; exit 1)
	git ls-files -z | xargs -0 -n 1 sh -c 'touch -d "@$$(git log -1 --format=%ct -- "$$0")" "$$0"'

clean-build:
	rm -rf build/mtr_tile build/mtr_top build/signoff
