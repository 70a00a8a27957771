SHELL := /bin/bash
export TMPDIR ?= /tmp

LEVELS := cpr_tile cpr_top

.PHONY: test ci ci-function ci-tile ci-top model-test cases cases-check bench function

test: model-test bench

# CI: the function checks of both levels beside the tile flow through placement
ci:
	$(MAKE) -j2 --no-print-directory ci-function ci-layout

ci-function: model-test cases-check fourstate fourstate-fault apb-reset apb-reset-fault function regress-short bench-tiles \
	regress-p3-short regress-p3-fault

# the top takes its tile views from the placed tile, so the levels run one after the other
ci-layout:
	$(MAKE) --no-print-directory ci-tile
	$(MAKE) --no-print-directory ci-top

ci-tile: tile-place tile-check tile-faults tile-early

ci-top: top-early top-check top-faults

model-test:
	python3 model/cpr_model.py --self-test

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

function:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$$level.function || exit 1; done

.PHONY: regress regress-short regress-p3 regress-p3-short regress-p3-fault bench-tiles

# the long regression, eight streams of 32,768 blocks with loads and swaps in flight and every tile watched
regress:
	scripts/regress.sh --blocks 32768 --seeds "1 2 3 4 5 6 7 8" --jobs 4 --out build/regress

regress-short:
	scripts/regress.sh --blocks 8192 --seeds "1 2" --jobs 2 --out build/regress-short

# the same streams through the design built at PHASES_PER_TILE = 3, which the specification also holds
# correct; sign-off and the committed cases take P = 4, so these are the only runs of the P = 3 tables
regress-p3:
	scripts/regress.sh --phases 3 --blocks 32768 --seeds "1 2 3 4 5 6 7 8" --jobs 4 --out build/regress-p3

regress-p3-short:
	scripts/regress.sh --phases 3 --blocks 8192 --seeds "1 2" --jobs 2 --out build/regress-p3-short

# faults in the P = 3 tables, each of which the short regression at P = 3 must reject
regress-p3-fault:
	python3 scripts/regress_p3_faults.py --out build/regress-p3-fault

# the sign-off bench's runs with a watcher bound into every tile, which sign-off itself does not allow
bench-tiles:
	scripts/regress.sh --directed --jobs 2 --out build/bench-tiles

.PHONY: fourstate fourstate-fault apb-reset apb-reset-fault

fourstate:
	scripts/check_fourstate.sh

fourstate-fault:
	scripts/check_fourstate_fault.sh

# resets asserted in mid-transfer with the skew of gate delays, beside the sign-off bench
apb-reset:
	scripts/check_apb_reset.sh

apb-reset-fault:
	scripts/check_apb_reset_fault.sh

-include flow/flow.mk
-include flow/top.mk
-include flow/scan.mk
-include flow/flat.mk
-include flow/power.mk

# Full sign-off from a clean checkout: every level to GDS, the command on each with the release bars (nothing may
# stand open), then the project's own scripts.
# Every step runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_STEPS = tile-signoff tile-views tile-final-check tile-digest top-signoff top-final-check top-clock-regions \
	top-digest digest-fault top-views integration-tables integration-faults regress regress-p3 fourstate apb-reset scan-tile scan-top flat-timing

.PHONY: signoff top-signoff

top-signoff: top-final-links
	signoff run signoff/cpr_top.toml --release -j $(TOP_CORES)

signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do \
		echo "== make $$step"; $(MAKE) --no-print-directory $$step || { echo "== $$step failed"; status=1; }; \
	done; exit $$status
