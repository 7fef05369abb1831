FLOW_DIR_MK := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_WORK ?= $(BUILD)/flow
FLOW_CORES ?= 8
FLOW_ARGS ?=
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/beaumaris_vtx/base
FLOW_STAGE = python3 $(FLOW_DIR_MK)/stage.py --work $(FLOW_WORK) --cores $(FLOW_CORES) --layers $(LAYERS)

# Every stage restarts from the saved database of the stage before and runs again only
# when the content of its inputs has changed.
.PHONY: synth floorplan place cts route final flow-ci flow-image flow-final-image flow-report flow-pictures

synth:
	$(FLOW_STAGE) synth $(FLOW_ARGS)

floorplan: synth
	$(FLOW_STAGE) floorplan $(FLOW_ARGS)

place: floorplan
	$(FLOW_STAGE) place $(FLOW_ARGS)

cts: place
	$(FLOW_STAGE) cts $(FLOW_ARGS)

route: cts
	$(FLOW_STAGE) route $(FLOW_ARGS)

final: route
	$(FLOW_STAGE) final $(FLOW_ARGS)

# placed design against both modes' constraints, its macros, supply, floorplan and scan
flow-ci: place
	$(FLOW_STAGE) check --mode func $(FLOW_ARGS)
	$(FLOW_STAGE) check --mode shift $(FLOW_ARGS)
	python3 scripts/floorplan_check.py --layers $(LAYERS) --odb $(FLOW_RESULTS)/3_place.odb

flow-image: place
	BVTX_ODB=$(FLOW_RESULTS)/3_place.odb BVTX_IMAGE=$(FLOW_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR_MK)/layout_image.tcl

flow-final-image: final
	BVTX_ODB=$(FLOW_RESULTS)/6_final.odb BVTX_IMAGE=$(FLOW_WORK)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR_MK)/layout_image.tcl

# routed design in both modes at both corners, SRAM input hold, and the clock tree
flow-report: final
	$(FLOW_STAGE) report --mode func --db 6_final.odb $(FLOW_ARGS)
	$(FLOW_STAGE) report --mode shift --db 6_final.odb $(FLOW_ARGS)
	python3 scripts/clock_report.py --db $(FLOW_RESULTS)/4_cts.odb --mode func
	python3 scripts/clock_report.py --db $(FLOW_RESULTS)/6_final.odb --spef $(FLOW_RESULTS)/6_final.spef --mode func
	python3 scripts/clock_report.py --db $(FLOW_RESULTS)/6_final.odb --spef $(FLOW_RESULTS)/6_final.spef --mode shift

# pictures of the routed block by unit, of its power grid and of its clock tree
flow-pictures: final
	BVTX_ODB=$(FLOW_RESULTS)/6_final.odb BVTX_GEOMETRY=$(FLOW_WORK)/geometry.txt \
	  BVTX_GRID_IMAGE=$(FLOW_WORK)/grid.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	test -s $(FLOW_WORK)/grid.png
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/geometry.txt $(FLOW_WORK)/block.png \
	  --small $(FLOW_WORK)/block_small.png --caption "$(PICTURE_CAPTION)"
	BVTX_ODB=$(FLOW_RESULTS)/6_final.odb BVTX_TREE=$(FLOW_WORK)/clock_tree.txt \
	  openroad -no_init -no_splash -exit scripts/clock_tree_picture.tcl
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(FLOW_WORK)/clock_tree.txt $(FLOW_WORK)/clock_tree.png \
	  --caption "$(TREE_CAPTION)"
