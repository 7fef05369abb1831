SHELL := /bin/bash
CONFIG := signoff/beaumaris_vtx.toml
JOBS ?= 8

.PHONY: all bench mutants coverage fourstate cases ci signoff views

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

signoff: final views
	JOBS=$(JOBS) bash scripts/signoff_all.sh

# hand-off views of the routed block
VIEWS := build/views
FINAL := build/flow/results/ihp-sg13g2/beaumaris_vtx/base

views: final
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  BVTX_ODB=$(FINAL)/6_final.odb BVTX_VIEWS=$(VIEWS) BVTX_CORNER=$$corner BVTX_ROOT=$(CURDIR) \
	    openroad -no_init -no_splash -exit -threads 4 scripts/handoff_views.tcl \
	    > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FINAL)/6_final.gds $(VIEWS)/beaumaris_vtx.gds
	cp constraints/beaumaris_vtx_func.sdc constraints/beaumaris_vtx_shift.sdc $(VIEWS)/
