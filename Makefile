# burdekin: model, bench, flow and sign-off

SIGNOFF_CONFIG := signoff/burdekin.toml
THREADS ?= 8

.PHONY: all model test-model bench bench-more bench-lanes5 mutants coverage place early check-floorplan check signoff clean \
        layout-picture pin-table

all: check

# MODEL AND CASES
model:
	python3 model/make_cases.py

test-model:
	python3 -m pytest -q tests/test_model.py tests/test_check_views.py tests/test_check_dropin.py tests/test_check_spares.py \
	  tests/test_check_antenna_gds.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

# The runs above the configuration's 12 go into a second design description.
bench-more:
	signoff run $(SIGNOFF_CONFIG) -D design=designs/burdekin_more.json -D suffix=-more --only design,bench -j $(THREADS) --out build/signoff/bench_more

bench-lanes5:
	signoff run $(SIGNOFF_CONFIG) -D design=designs/burdekin_lanes5.json --only design,bench -j $(THREADS) --out build/signoff/bench_lanes5

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

# FLOW
include flow/flow.mk
include views/views.mk
include scripts/checks.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# DOCUMENT FIGURES
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py --def $(CHECK_FINAL_RESULTS)/6_final.def runs/layout_small.png

pin-table:
	openroad -no_init -no_splash -exit -threads 2 scripts/pin_table.tcl

# CI ENTRY
check: test-model bench bench-more bench-lanes5 mutants coverage early check-floorplan check-spares

clean:
	rm -rf build/*
