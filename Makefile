# fec_rx: cases, bench, flow and checks
SHELL := /bin/bash
ROOT := $(abspath .)
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: cases model-test bench mutants early ci
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# lock, design.json, the bench on the RTL, coverage and mutants
bench:
	signoff run signoff/fec_rx.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/fec_rx.toml --only coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# constraints and taps on the placed database
early: $(FLOW_BUILD)/placed.odb
	signoff run signoff/fec_rx.toml --early $< --out build/signoff/early

ci:
	bash scripts/ci.sh

# layout picture for the README, from the newest database given
PICTURE_DB ?= $(FLOW_BUILD)/placed.odb
.PHONY: picture
picture:
	mkdir -p build/picture
	echo "read_db $(PICTURE_DB); write_def build/picture/layout.def" > build/picture/write_def.tcl
	openroad -no_init -exit build/picture/write_def.tcl > build/picture/write_def.log
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/layout.def doc/layout.png > build/picture/render.log 2>&1

include flow/route.mk

# hand-off views from the final database: GDS, LEF, Liberty and SPEF by corner, netlist and SDC
.PHONY: views
views: $(ROUTE_BUILD)/6_final.gds
	@mkdir -p $(ROUTE_BUILD)/log
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner ROUTE_BUILD=$(ROUTE_BUILD) openroad -no_init -exit -threads $(ROUTE_CORES) flow/views.tcl \
	        > $(ROUTE_BUILD)/log/views_$$corner.log 2>&1 || { tail -20 $(ROUTE_BUILD)/log/views_$$corner.log; exit 1; }; \
	done
	cp $< $(ROUTE_BUILD)/views/fec_rx.gds

# Every level from a clean checkout to GDS and views, the sign-off command, and our own checks.
# A failing check does not stop the others; the last line counts them.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
