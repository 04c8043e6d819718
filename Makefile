FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8

export FLOW_HOME NUM_CORES

.PHONY: all cases check-cases model-test bench mutants ci signoff clean

all: chip-place

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) -m unittest discover -s model

# FUNCTION
bench:
	signoff run signoff/mrc_fill.toml --only lock,design,bench --out build/signoff/mrc_fill.bench
	signoff run signoff/mrc_chip.toml --only lock,design,bench --out build/signoff/mrc_chip.bench

mutants:
	signoff run signoff/mrc_fill.toml --only mutants --out build/signoff/mrc_fill.mutants
	signoff run signoff/mrc_chip.toml --only mutants --out build/signoff/mrc_chip.mutants

ci:
	bash .ci/run

clean:
	rm -rf build/*

-include $(sort $(wildcard mk/*.mk))
