# fec_rx implementation flow: ORFS synthesis, then our own OpenROAD stages (included by the top Makefile)

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
OPENROAD   ?= openroad

# A level's functional constraints, synthesis period (ps) and settings overlay; the defaults are
# fec_rx's. The stage scripts read FEC_SDC and FLOW_SETTINGS from the environment.
FEC_SDC         ?= constraints/fec_rx_func.sdc
SYNTH_PERIOD_PS ?= 1066.667
FLOW_SETTINGS   ?=
export FEC_SDC FLOW_SETTINGS

# synthesis
ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/fec_rx/base
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FEC_RTL ?= $(FLOW_ROOT)/rtl/fec_pkg.sv $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
            WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_CORES) FEC_RTL="$(FEC_RTL)" DONT_USE_CELLS="$(ORFS_DONT_USE)" \
            FEC_SYNTH_PERIOD=$(SYNTH_PERIOD_PS)

# Every stage depends on content stamps, not on file times: a stamp is rewritten only when the
# md5 of its file changes, so a stage re-runs only when one of its inputs really changed.
FLOW_STAMPS = $(FLOW_BUILD)/stamp
stamp = $(patsubst $(FLOW_ROOT)/%,$(FLOW_STAMPS)/%.md5,$(abspath $(1)))

$(FLOW_STAMPS)/%.md5: $(FLOW_ROOT)/% flow-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: flow-force
flow-force:

.PHONY: synth
synth: $(FLOW_BUILD)/synth.v

$(FLOW_STAMPS)/vars/synth: flow-force
	@mkdir -p $(dir $@)
	@echo "SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) FEC_SDC=$(FEC_SDC)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(FLOW_BUILD)/synth.v: $(call stamp,$(FEC_RTL) $(FLOW_ROOT)/flow/config.mk) $(FLOW_STAMPS)/vars/synth
	@mkdir -p $(FLOW_BUILD)/log
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/log/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/log/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/fec_rx/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# Our own stages, each an OpenROAD script that reads the previous database and writes its own.
# A stage depends on its script, the shared set-up, the settings it names, its input database and
# any other file it reads.
FLOW_STAGES := floorplan io macros tapcell pdn scan slices global stitch placed
flow_input_floorplan := synth.v
flow_input_io        := floorplan.odb
flow_input_macros    := io.odb
flow_input_tapcell   := macros.odb
flow_input_pdn       := tapcell.odb
flow_input_scan      := pdn.odb
flow_input_slices    := scan.odb
flow_input_global    := slices.odb
flow_input_stitch    := global.odb
flow_input_placed    := stitch.odb
flow_files_floorplan := $(FEC_SDC)
flow_files_global    := $(FEC_SDC)
flow_files_placed    := $(FEC_SDC)
flow_files_stitch    := flow/spares.tcl

$(FLOW_STAMPS)/out/%.md5: $(FLOW_BUILD)/% flow-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# the settings lines that a stage's script or the shared set-up names, and the CI switch
flow_settings_of = (grep -oh 'settings([a-z_]*)' $(FLOW_ROOT)/flow/$(1).tcl $(FLOW_ROOT)/flow/setup.tcl \
    $(addprefix $(FLOW_ROOT)/,$(filter %.tcl,$(flow_files_$(1)))) | sort -u | \
    while read -r name; do grep -hF "set $$name " $(FLOW_ROOT)/flow/settings.tcl $(addprefix $(FLOW_ROOT)/,$(FLOW_SETTINGS)); done; \
    echo "FLOW_GPL_TIMING_DRIVEN=$$FLOW_GPL_TIMING_DRIVEN")

$(FLOW_STAMPS)/settings/%: flow-force
	@mkdir -p $(dir $@)
	@$(call flow_settings_of,$*) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

define flow_stage
$(FLOW_BUILD)/$(1).odb: $(call stamp,flow/$(1).tcl flow/setup.tcl $(flow_files_$(1))) \
                        $(FLOW_STAMPS)/out/$(flow_input_$(1)).md5 $(FLOW_STAMPS)/settings/$(1)
	@mkdir -p $(FLOW_BUILD)/log
	@echo "flow: $(1)"
	@cd $(FLOW_ROOT) && FLOW_BUILD=$(FLOW_BUILD) /usr/bin/time -f "$(1): %e s, %M kB" -o $(FLOW_BUILD)/log/$(1).time \
	    $(OPENROAD) -no_init -exit -threads $(FLOW_CORES) flow/$(1).tcl > $(FLOW_BUILD)/log/$(1).log 2>&1 || \
	    (grep -E 'FLOW-ERROR|ERROR|Error' $(FLOW_BUILD)/log/$(1).log | tail -20; rm -f $$@; exit 1)
	@cat $(FLOW_BUILD)/log/$(1).time

.PHONY: flow-$(1)
flow-$(1): $(FLOW_BUILD)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

.PHONY: floorplan place
floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/placed.odb

# floorplan and scan targets on the placed database, and the check seen failing on a wrong setting
.PHONY: check-floorplan check-floorplan-test
check-floorplan: $(FLOW_BUILD)/placed.odb
	cd $(FLOW_ROOT) && FLOORPLAN_DB=$< FLOORPLAN_STITCHED=1 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-test: $(FLOW_BUILD)/placed.odb
	cd $(FLOW_ROOT) && ! FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=tests/cases/floorplan_wrong_settings.tcl \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	cd $(FLOW_ROOT) && FLOORPLAN_DB=$< BAD_DB=$(FLOW_BUILD)/bad_keepout.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_cell_in_keepout.tcl
	cd $(FLOW_ROOT) && ! FLOORPLAN_DB=$(FLOW_BUILD)/bad_keepout.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# cell count, Vt mix (SLVT at most 25% of cells) and utilization, and the check seen failing
.PHONY: check-cells check-cells-test
check-cells: $(FLOW_BUILD)/placed.odb
	cd $(FLOW_ROOT) && CELLS_INPUT=$< $(OPENROAD) -no_init -exit scripts/check_cells.tcl

check-cells-test:
	cd $(FLOW_ROOT) && ! CELLS_INPUT=tests/cases/cells_slvt_heavy.v $(OPENROAD) -no_init -exit scripts/check_cells.tcl
