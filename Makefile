SHELL := /bin/bash
CONFIG := signoff/beaumaris_vtx.toml
JOBS ?= 8

.PHONY: all bench mutants coverage fourstate cases ci signoff release views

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
	JOBS=$(JOBS) bash scripts/signoff_all.sh

# sign-off with the release bars, under which an open item fails
release: final
	RELEASE=1 JOBS=$(JOBS) bash scripts/signoff_all.sh

# hand-off views of the routed block
VIEWS := build/views
FINAL := build/flow/results/ihp-sg13g2/beaumaris_vtx/base
VIEWS_RUN = BVTX_ODB=$(FINAL)/6_final.odb BVTX_VIEWS=$(VIEWS) BVTX_ROOT=$(CURDIR)
VIEWS_TCL = openroad -no_init -no_splash -exit -threads 4 scripts/handoff_views.tcl

views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	BVTX_DB_PATH=$(FINAL)/6_final.odb BVTX_SPEF_STEM=$(VIEWS)/beaumaris_vtx \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -no_splash -exit -threads 4 flow/extract.tcl > $(VIEWS)/logs/extract.log 2>&1
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    $(VIEWS_RUN) BVTX_STEP=constraints BVTX_MODE=$$mode BVTX_CORNER=$$corner $(VIEWS_TCL) \
	      > $(VIEWS)/logs/constraints_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	  $(VIEWS_RUN) BVTX_STEP=model BVTX_CORNER=$$corner $(VIEWS_TCL) \
	    > $(VIEWS)/logs/model_$$corner.log 2>&1 || exit 1; \
	done
	$(VIEWS_RUN) BVTX_STEP=abstract $(VIEWS_TCL) > $(VIEWS)/logs/abstract.log 2>&1
	cp $(FINAL)/6_final.gds $(VIEWS)/beaumaris_vtx.gds
	python3 scripts/views_readback.py --views $(VIEWS) --odb $(FINAL)/6_final.odb
