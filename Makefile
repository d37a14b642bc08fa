# Mahanadi-DVT: tests, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

LEVELS := dvt_tile dvt_top

.PHONY: all ci lock bench mutants model cases proofs early signoff clean

all: ci

# Checks that every landing runs
ci: lock model bench mutants tile-ci early

lock:
	signoff lock

model:
	python3 model/dvt_model.py selftest

cases:
	python3 model/make_cases.py

# Arguments for mutants that no test can catch (doc/design_review.rst)
proofs:
	python3 tests/proofs/ratio_tree_offset.py

bench:
	signoff run signoff/dvt_tile.toml --only lock,design,bench --out build/signoff/ci/dvt_tile_bench
	signoff run signoff/dvt_top.toml --only lock,design,bench --out build/signoff/ci/dvt_top_bench

mutants:
	signoff run signoff/dvt_top.toml --only mutants,coverage -j 8 --out build/signoff/ci/dvt_top_mutants

# Constraints and taps of the placed tile, and of the top's synthesized netlist
early: tile-place top-synth
	signoff run signoff/dvt_tile.toml -j 8 --early $(TILE_PLACED_ODB) --out build/signoff/ci/dvt_tile_early
	signoff run signoff/dvt_top.toml -j 8 --early $(TOP_SYNTH_NETLIST) --out build/signoff/ci/dvt_top_early

# Every level from a clean checkout to GDS and the hand-off views, then the
# sign-off of each level and the project's own checks. Each of the last three
# runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) tile-final
	$(MAKE) top-tile-views
	$(MAKE) top-final
	$(MAKE) top-bumps
	$(MAKE) handoff
	status=0; \
	signoff run signoff/dvt_tile.toml -j 8 || status=1; \
	signoff run signoff/dvt_top.toml -j 8 || status=1; \
	$(MAKE) check-own || status=1; \
	exit $$status

clean:
	rm -rf build/*

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
