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
