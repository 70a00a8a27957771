SHELL := /bin/bash
export TMPDIR ?= /tmp

LEVELS := cpr_tile cpr_top

.PHONY: test model-test cases bench mutants early signoff clean

test: model-test bench

model-test:
	python3 model/cpr_model.py --self-test

cases:
	python3 model/gen_cases.py

bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

-include flow/flow.mk
