# fec_rx back end: clock tree, routing, finishing and GDS after placement (included after flow.mk)

ROUTE_BUILD  ?= $(FLOW_ROOT)/build/route
ROUTE_CORES  ?= 12
ROUTE_STAMPS  = $(ROUTE_BUILD)/stamp
PLACED_DB    ?= $(FLOW_BUILD)/placed.odb
SLICE_SITES  ?= $(FLOW_BUILD)/slice_sites.tsv

# Content stamps as in flow.mk, kept in our own build folder. A stage re-runs only when the md5 of
# one of its inputs changed.
route_stamp = $(patsubst $(FLOW_ROOT)/%,$(ROUTE_STAMPS)/%.md5,$(abspath $(1)))

$(ROUTE_STAMPS)/%.md5: $(FLOW_ROOT)/% flow-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

route_settings_of = (grep -oh 'settings([a-z_]*)' $(FLOW_ROOT)/flow/$(1).tcl $(FLOW_ROOT)/flow/setup.tcl \
    $(FLOW_ROOT)/flow/corners.tcl | sort -u | \
    while read -r name; do grep -hF "set $$name " $(FLOW_ROOT)/flow/settings.tcl $(addprefix $(FLOW_ROOT)/,$(FLOW_SETTINGS)); done)

$(ROUTE_STAMPS)/settings/%: flow-force
	@mkdir -p $(dir $@)
	@$(call route_settings_of,$*) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# stages: script, input database, output database and any other file read
ROUTE_STAGES := cts groute route eco finish
route_input_cts    := $(PLACED_DB)
route_input_groute := $(ROUTE_BUILD)/cts.odb
route_input_route  := $(ROUTE_BUILD)/groute.odb
route_input_eco    := $(ROUTE_BUILD)/route.odb
route_input_finish := $(ROUTE_BUILD)/eco.odb
route_output_cts    := cts.odb
route_output_groute := groute.odb
route_output_route  := route.odb
route_output_eco    := eco.odb
route_output_finish := 6_final.odb
route_files_cts    := $(FEC_SDC)
route_files_groute := $(FEC_SDC)
route_files_eco    := $(FEC_SDC)
route_files_finish := $(FEC_SDC)

define route_stage
$(ROUTE_BUILD)/$(route_output_$(1)): $(call route_stamp,flow/$(1).tcl flow/setup.tcl flow/corners.tcl $(route_files_$(1))) \
                                      $(call route_stamp,$(route_input_$(1))) $(ROUTE_STAMPS)/settings/$(1)
	@mkdir -p $(ROUTE_BUILD)/log
	@echo "route: $(1)"
	@cd $(FLOW_ROOT) && FLOW_BUILD=$(ROUTE_BUILD) PLACED_DB=$(PLACED_DB) \
	    /usr/bin/time -f "$(1): %e s, %M kB" -o $(ROUTE_BUILD)/log/$(1).time \
	    $(OPENROAD) -no_init -exit -threads $(ROUTE_CORES) flow/$(1).tcl > $(ROUTE_BUILD)/log/$(1).log 2>&1 || \
	    (grep -E 'FLOW-ERROR|ERROR|Error' $(ROUTE_BUILD)/log/$(1).log | tail -20; rm -f $$@; exit 1)
	@cat $(ROUTE_BUILD)/log/$(1).time

.PHONY: route-$(1)
route-$(1): $(ROUTE_BUILD)/$(route_output_$(1))
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(stage))))

# DEF and netlist come with the final database
$(ROUTE_BUILD)/6_final.def $(ROUTE_BUILD)/6_final.v: $(ROUTE_BUILD)/6_final.odb

.PHONY: cts groute route eco final gds
cts: $(ROUTE_BUILD)/cts.odb
groute: $(ROUTE_BUILD)/groute.odb
route: $(ROUTE_BUILD)/route.odb
eco: $(ROUTE_BUILD)/eco.odb
final: $(ROUTE_BUILD)/6_final.odb
gds: $(ROUTE_BUILD)/6_final.gds

# GDS: the platform's layer map and cell GDS, streamed by ORFS's def2stream.py. KLayout reads the
# LEFs named in the .lyt relative to the DEF's folder, so the .lyt is written there. The register
# files have no GDS and stay empty cells.
ROUTE_PLATFORM = $(FLOW_HOME)/platforms/asap7
ROUTE_VT = $(shell sed -n 's/^set settings(vt) {\(.*\)}/\1/p' $(FLOW_ROOT)/flow/settings.tcl)
ROUTE_MACROS = $(shell sed -n 's/^set settings(\(bank\|delay\)_master) //p' $(FLOW_ROOT)/flow/settings.tcl)
ROUTE_LEFS = $(ROUTE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(ROUTE_VT),$(ROUTE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(ROUTE_MACROS),$(ROUTE_PLATFORM)/lef/$(macro).lef)
ROUTE_GDS  = $(foreach vt,$(ROUTE_VT),$(ROUTE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ROUTE_BUILD)/klayout.lyt: $(ROUTE_PLATFORM)/KLayout/asap7.lyt $(call route_stamp,flow/settings.tcl)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(ROUTE_LEFS) --reference-dir $(ROUTE_BUILD)

$(ROUTE_BUILD)/6_final.gds: $(ROUTE_BUILD)/6_final.def $(ROUTE_BUILD)/klayout.lyt
	@mkdir -p $(ROUTE_BUILD)/log
	cd $(ROUTE_BUILD) && GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds: %e s, %M kB" -o log/gds.time \
	    klayout -zz -rd design_name=fec_rx -rd in_def=$< -rd in_files="$(ROUTE_GDS)" -rd seal_file= \
	    -rd out_file=$(basename $@).part.gds -rd tech_file=$(ROUTE_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > log/gds.log 2>&1 || (grep -E 'ERROR|Error' log/gds.log | tail -20; rm -f $(basename $@).part.gds; exit 1)
	mv $(basename $@).part.gds $@
	@cat $(ROUTE_BUILD)/log/gds.time

# slice registers on the final database within 1 um of their sites, and the check seen failing
.PHONY: check-slices check-slices-test
check-slices: $(ROUTE_BUILD)/6_final.odb
	cd $(FLOW_ROOT) && SLICES_DB=$< SLICES_SITES=$(SLICE_SITES) $(OPENROAD) -no_init -exit scripts/check_slices.tcl

check-slices-test: $(ROUTE_BUILD)/6_final.odb
	cd $(FLOW_ROOT) && ! SLICES_DB=$< SLICES_SITES=tests/cases/slice_sites_moved.tsv \
	    $(OPENROAD) -no_init -exit scripts/check_slices.tcl > $(ROUTE_BUILD)/log/check_slices_moved.log 2>&1
	grep 'lies 2.000 um from its site' $(ROUTE_BUILD)/log/check_slices_moved.log
	cd $(FLOW_ROOT) && ! SLICES_DB=$< SLICES_SITES=tests/cases/slice_sites_garbled.tsv \
	    $(OPENROAD) -no_init -exit scripts/check_slices.tcl
	cd $(FLOW_ROOT) && ! SLICES_DB=$< SLICES_SITES=$(ROUTE_BUILD)/missing_sites.tsv \
	    $(OPENROAD) -no_init -exit scripts/check_slices.tcl

# floorplan and keep-out targets on the routed database, and the check seen failing on a wire
# drawn into the keep-out
.PHONY: check-floorplan-routed check-floorplan-routed-test
check-floorplan-routed: $(ROUTE_BUILD)/6_final.odb
	cd $(FLOW_ROOT) && FLOORPLAN_DB=$< FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=$(ROUTE_BUILD) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-routed-test: $(ROUTE_BUILD)/6_final.odb
	cd $(FLOW_ROOT) && FLOORPLAN_DB=$< BAD_DB=$(ROUTE_BUILD)/bad_wire.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_wire_in_keepout.tcl
	cd $(FLOW_ROOT) && ! FLOORPLAN_DB=$(ROUTE_BUILD)/bad_wire.odb FLOORPLAN_TMP=$(ROUTE_BUILD) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(ROUTE_BUILD)/log/check_floorplan_wire.log 2>&1
	grep 'keep-out: signal wire at' $(ROUTE_BUILD)/log/check_floorplan_wire.log

# spare-cell clusters on the final database, and the check seen failing on a database without
# spares (the level's global placement) and on a spare gate with an input off its tie net
.PHONY: check-spares check-spares-test
check-spares: $(ROUTE_BUILD)/6_final.odb
	cd $(FLOW_ROOT) && SPARES_DB=$< $(OPENROAD) -no_init -exit scripts/check_spares.tcl

check-spares-test: $(ROUTE_BUILD)/6_final.odb
	@mkdir -p $(ROUTE_BUILD)/log
	cd $(FLOW_ROOT) && ! SPARES_DB=$(FLOW_BUILD)/global.odb $(OPENROAD) -no_init -exit scripts/check_spares.tcl \
	    > $(ROUTE_BUILD)/log/check_spares_none.log 2>&1
	grep 'FAIL: no spare clusters' $(ROUTE_BUILD)/log/check_spares_none.log
	cd $(FLOW_ROOT) && SPARES_DB=$< BAD_DB=$(ROUTE_BUILD)/bad_spares.odb \
	    $(OPENROAD) -no_init -exit tests/cases/spares_untied.tcl
	cd $(FLOW_ROOT) && ! SPARES_DB=$(ROUTE_BUILD)/bad_spares.odb $(OPENROAD) -no_init -exit scripts/check_spares.tcl \
	    > $(ROUTE_BUILD)/log/check_spares_untied.log 2>&1
	grep 'FAIL: spare_0_nand2_0: dont_touch 1, 1 of 2 inputs on spare_0_low' $(ROUTE_BUILD)/log/check_spares_untied.log
	rm -f $(ROUTE_BUILD)/bad_spares.odb
