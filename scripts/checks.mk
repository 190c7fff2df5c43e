# project checks around the flow: model, bench and sign-off groups that need no layout

SIGNOFF_JOBS ?= 8

.PHONY: ci cases model-test bench mutants fourstate sequencer-test sequencer-test-selftest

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

# the sequencer alone, with the enable cleared at the start of a frame
sequencer-test:
	scripts/sequencer_test.sh

# the same test on mutated copies of the sequencer, which it must fail
sequencer-test-selftest:
	tests/sequencer/selftest.sh

# what CI runs on every landing
ci: model-test fourstate sequencer-test bench check early
