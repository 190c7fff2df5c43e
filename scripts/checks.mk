# project checks around the flow: model, bench and sign-off groups that need no layout

SIGNOFF_JOBS ?= 8

.PHONY: ci cases model-test bench mutants fourstate fourstate-selftest sequencer-test sequencer-test-selftest

# regenerate the bench cases from the model
cases:
	python3 model/make_cases.py

# model checks, the committed cases among them
model-test:
	python3 -m pytest -q model/test_model.py

# the bench on the RTL, with coverage and mutants
bench:
	signoff run signoff/galley_me.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

fourstate:
	scripts/fourstate.sh

# the same check with in_first of bank_cluster undriven, which it must fail
fourstate-selftest:
	tests/fourstate/selftest.sh

# the sequencer alone, with the enable cleared at the start of a frame
sequencer-test:
	scripts/sequencer_test.sh

# the same test on mutated copies of the sequencer, which it must fail
sequencer-test-selftest:
	tests/sequencer/selftest.sh

# what CI runs on every landing
# The short tests, the bench and the flow run side by side, each with its own
# log in build/ci. Their threads are fixed so that together they fill 15
# cores: 8 for the flow's stages (tech/kit.tcl, flow/synth.mk), 6 for the
# bench and 1 for the short tests. Once placement is done, the floorplan
# check and the early checks share the flow's 8.
CI_BENCH_JOBS ?= 6

ci:
	@scripts/run_parts.sh build/ci \
	    tests '$(MAKE) --no-print-directory -k model-test fourstate fourstate-selftest sequencer-test' \
	    bench '$(MAKE) --no-print-directory bench SIGNOFF_JOBS=$(CI_BENCH_JOBS)' \
	    flow '$(MAKE) --no-print-directory place && $(MAKE) --no-print-directory -j 2 --output-sync=target check early'
