PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model bench bench-slice early ci signoff clean

all: bench

# GENERATED VECTORS
cases:
	$(PYTHON) tests/gen_cases.py

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

# FUNCTION
bench:
	$(SIGNOFF) run signoff/osu_top.toml --only lock,design,bench

bench-slice:
	$(SIGNOFF) run signoff/osu_slice.toml --only lock,design,bench

-include flow/flow.mk
-include flow/top.mk
include tests/checks.mk
include tests/scan.mk
include tests/formal.mk
include flow/checks/checks.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/release.mk

# CONTINUOUS INTEGRATION
ci:
	sh .ci/test.sh

clean:
	rm -rf build/*
