# ==============================================================
# ci.mk: checks run on every landing
# ==============================================================

CI_OUT     := build/signoff
CI_THREADS ?= 8

.PHONY: ci ci-model ci-cases ci-bench ci-flow ci-early

# The bench and the flow share no files, so they run side by side.
ci: ci-model ci-cases
	$(MAKE) --no-print-directory -j 2 ci-bench ci-flow

# --------------------------------------------------------------
# Model and generated cases
# --------------------------------------------------------------
ci-model:
	python3 -m unittest discover -s model
	python3 -m unittest discover -s flow/scripts -p 'test_*.py'
	python3 model/tvm_model.py

# The committed cases must be exactly what the generator writes.
ci-cases:
	rm -rf build/ci/cases
	mkdir -p build/ci/cases
	python3 tests/gen_cases.py --out build/ci/cases
	diff -r tests/cases build/ci/cases

# --------------------------------------------------------------
# Sign-off of the function
# --------------------------------------------------------------
# Coverage joined at the RTL freeze (README).
ci-bench:
	signoff run signoff/tvm_top.toml --only lock,design,bench,mutants,coverage \
	  -j $(CI_THREADS) --out $(CI_OUT)/ci_top

# --------------------------------------------------------------
# Tile through placement, constraints of both levels
# --------------------------------------------------------------
ci-flow: ci-tile
	signoff run signoff/tvm_tile.toml --early build/tvm_tile/3_place.odb \
	  --out $(CI_OUT)/ci_tile_early
	$(MAKE) --no-print-directory top-views ci-top-early
