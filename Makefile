SHELL := /bin/bash
JOBS ?= 8

# The configuration: LAYERS = 5 is the block (ten SRAMs), LAYERS = 6 the six-layer
# derivative (twelve SRAMs). Each has its own sign-off configuration and build folder.
# make signoff, release and views build both side by side unless LAYERS is given.
# REVISION = B is revision B of the derivative, in a build folder of its own.
LAYERS ?= 5
REVISION ?= A
ifeq ($(LAYERS)$(REVISION),5A)
NAME := beaumaris_vtx
BUILD := build
else ifeq ($(LAYERS)$(REVISION),6A)
NAME := beaumaris_vtx6
BUILD := build/vtx6
else ifeq ($(LAYERS)$(REVISION),6B)
NAME := beaumaris_vtx6_eco
BUILD := build/vtx6_eco
override FLOW_ARGS += BVTX_REVISION=B
else
$(error LAYERS is 5 for the block or 6 for the six-layer derivative, and REVISION B is for 6 alone)
endif
CONFIG := signoff/$(NAME).toml
export LAYERS NAME BUILD REVISION

.PHONY: all bench mutants coverage fourstate cases ci signoff release views views-one

all: final

include flow/flow.mk

cases:
	python3 model/gen_cases.py --out tests/cases
	python3 model/gen_cases.py --layers 6 --out tests/cases/layers6
	python3 model/gen_cases.py --layers 6 --revision B --out tests/cases/revb

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

fourstate:
	python3 tests/fourstate/run_fourstate.py

ci:
	bash scripts/ci_checks.sh

ifeq ($(origin LAYERS),command line)
signoff: final
	JOBS=$(JOBS) bash scripts/signoff_all.sh

# sign-off with the release bars, under which an open item fails
release: final
	RELEASE=1 JOBS=$(JOBS) bash scripts/signoff_all.sh

views: views-one
else
# both configurations side by side, each with half of the jobs and cores
signoff release views:
	JOBS=$(JOBS) FLOW_CORES=$(FLOW_CORES) bash scripts/both.sh $@
endif

# hand-off views of the routed block
VIEWS := $(BUILD)/views
FINAL := $(FLOW_RESULTS)
VIEWS_RUN = BVTX_ODB=$(FINAL)/6_final.odb BVTX_VIEWS=$(VIEWS) BVTX_ROOT=$(CURDIR)
VIEWS_TCL = openroad -no_init -no_splash -exit -threads 4 scripts/handoff_views.tcl

views-one: final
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
