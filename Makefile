SHELL := /bin/bash
CONFIG := signoff/beaumaris_vtx.toml
JOBS ?= 8

.PHONY: all bench mutants coverage early fourstate cases ci signoff views clean

all: final

include flow/flow.mk

cases:
	python3 model/gen_cases.py --out tests/cases

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

fourstate:
	python3 tests/fourstate/run_fourstate.py

ci:
	bash scripts/ci_checks.sh

signoff: final
	signoff run $(CONFIG) -j $(JOBS)
