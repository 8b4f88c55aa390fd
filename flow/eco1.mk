# Release 1.1: saturating counters, as a functional ECO on the routed release 1.0 database
# (included by the top Makefile after flow.mk and route.mk)
#
# eco1-src     the release 1.0 rtl/, tb/, model/ and tests/cases/ copied under build/eco1/src, and
#              eco/saturating-counters.patch applied there
# eco1-design  the ECO level's design file, build/eco1/fec_rx_eco1.json, naming only the copy
# eco1-synth   synthesis of the patched RTL, from which eco1-synth-netlist takes the counter cones

ECO1_BUILD ?= $(FLOW_ROOT)/build/eco1
ECO1_SRC    = $(ECO1_BUILD)/src
ECO1_REL    = $(patsubst $(FLOW_ROOT)/%,%,$(ECO1_BUILD))
ECO1_PATCH  = $(FLOW_ROOT)/eco/saturating-counters.patch
ECO1_RTL    = $(ECO1_SRC)/rtl/fec_pkg.sv $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
ECO1_RTL   := $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO1_SRC)/rtl/%,$(ECO1_RTL))

# The copy is laid anew each time, and files whose content did not change keep their dates.
.PHONY: eco1-src eco1-design eco1-synth
eco1-src:
	rm -rf $(ECO1_BUILD)/src.new
	mkdir -p $(ECO1_BUILD)/src.new/tests
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/model $(ECO1_BUILD)/src.new/
	cp -r $(FLOW_ROOT)/tests/cases $(ECO1_BUILD)/src.new/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_BUILD)/src.new < $(ECO1_PATCH)
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1_BUILD)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1_BUILD)/src.new

eco1-design: eco1-src
	python3 $(FLOW_ROOT)/scripts/eco1_design.py $(ECO1_REL)/src $(ECO1_BUILD)/fec_rx_eco1.json

eco1-synth: eco1-src
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile synth FLOW_BUILD=$(ECO1_BUILD)/synth FEC_RTL="$(ECO1_RTL)"

# eco1         the ECO stage on a copy of the routed release 1.0 database, its GDS, and its views
ECO1_LIB_DIR = $(ECO1_BUILD)/lib
ECO1_FAMILIES = AO INVBUF OA SIMPLE

# The patch logic maps to LVT cells of the slow corner, with the flow's own don't-use list.
$(ECO1_BUILD)/counter_force.v: $(call route_stamp,eco/counter_force.v)
	@mkdir -p $(ECO1_LIB_DIR) $(ECO1_BUILD)/log
	for family in $(ECO1_FAMILIES); do \
	    zcat $(ROUTE_PLATFORM)/lib/NLDM/asap7sc7p5t_$${family}_LVT_SS_nldm_*.lib.gz > $(ECO1_LIB_DIR)/$$family.lib; \
	done
	yosys -q -l $(ECO1_BUILD)/log/counter_force.log -p "read_verilog $(FLOW_ROOT)/eco/counter_force.v; \
	    synth -top fec_counter_force -flatten; \
	    abc $(foreach family,$(ECO1_FAMILIES),-liberty $(ECO1_LIB_DIR)/$(family).lib) -dont_use *x1p* -dont_use *xp* -D 1066; \
	    opt_clean -purge; \
	    stat $(foreach family,$(ECO1_FAMILIES),-liberty $(ECO1_LIB_DIR)/$(family).lib); \
	    write_verilog -noattr -noexpr $@.part" > /dev/null
	mv $@.part $@

$(ECO1_BUILD)/6_final.odb: $(call route_stamp,flow/eco1.tcl flow/eco_slews.tcl flow/setup.tcl flow/corners.tcl flow/settings.tcl \
                               constraints/fec_rx_func.sdc $(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/6_final.spef) \
                           $(ECO1_BUILD)/counter_force.v
	@mkdir -p $(ECO1_BUILD)/log
	@echo "eco1: patch, place, repair and route"
	@cd $(FLOW_ROOT) && FLOW_BUILD=$(ECO1_BUILD) ECO1_START=$(ROUTE_BUILD)/6_final.odb ECO1_START_SPEF=$(ROUTE_BUILD)/6_final.spef \
	    ECO1_PATCH_NETLIST=$(ECO1_BUILD)/counter_force.v \
	    /usr/bin/time -f "eco1: %e s, %M kB" -o $(ECO1_BUILD)/log/eco1.time \
	    $(OPENROAD) -no_init -exit -threads $(ROUTE_CORES) flow/eco1.tcl > $(ECO1_BUILD)/log/eco1.log 2>&1 || \
	    (grep -E 'FLOW-ERROR|ERROR|Error' $(ECO1_BUILD)/log/eco1.log | tail -20; rm -f $@; exit 1)
	@grep -E '^(slack|counter|patch cells|ECO|round|fillers|worst clock)' $(ECO1_BUILD)/log/eco1.log
	@cat $(ECO1_BUILD)/log/eco1.time

$(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/6_final.v: $(ECO1_BUILD)/6_final.odb

$(ECO1_BUILD)/klayout.lyt: $(ROUTE_PLATFORM)/KLayout/asap7.lyt $(call route_stamp,flow/settings.tcl)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(ROUTE_LEFS) --reference-dir $(ECO1_BUILD)

$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/klayout.lyt
	cd $(ECO1_BUILD) && GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds: %e s, %M kB" -o log/gds.time \
	    klayout -zz -rd design_name=fec_rx -rd in_def=$< -rd in_files="$(ROUTE_GDS)" -rd seal_file= \
	    -rd out_file=$(basename $@).part.gds -rd tech_file=$(ECO1_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > log/gds.log 2>&1 || (grep -E 'ERROR|Error' log/gds.log | tail -20; rm -f $(basename $@).part.gds; exit 1)
	mv $(basename $@).part.gds $@
	@cat $(ECO1_BUILD)/log/gds.time

.PHONY: eco1 eco1-gds
eco1: $(ECO1_BUILD)/6_final.odb
eco1-gds: $(ECO1_BUILD)/6_final.gds

# saturation of the six counters in a unit bench of the control unit, with presets, and the check
# seen failing on the release 1.0 RTL and on a variant that forces without the reset-or-clear gating
.PHONY: check-saturation check-saturation-test
check-saturation: eco1-src
	bash $(FLOW_ROOT)/scripts/check_saturation.sh $(ECO1_SRC)/rtl

check-saturation-test: eco1-src
	! bash $(FLOW_ROOT)/scripts/check_saturation.sh $(FLOW_ROOT)/rtl
	rm -rf $(ECO1_BUILD)/ungated
	cp -r $(ECO1_SRC) $(ECO1_BUILD)/ungated
	patch -p1 -d $(ECO1_BUILD)/ungated < $(FLOW_ROOT)/tests/cases/control_force_ungated.patch
	! bash $(FLOW_ROOT)/scripts/check_saturation.sh $(ECO1_BUILD)/ungated/rtl

# hand-off views of the ECO database; its scan chains are those of release 1.0
.PHONY: eco1-views
eco1-views: $(ECO1_BUILD)/6_final.gds
	$(call views_recipe,$(ECO1_BUILD),$(ROUTE_BUILD)/scan_chains.tsv)

# files.synth of the ECO level: the release 1.0 synthesis with the counter cones of the patched one
# (scripts/eco1_synth_netlist.py says why)
$(ECO1_BUILD)/synth_eco1.v: $(FLOW_BUILD)/synth.v $(ECO1_BUILD)/synth/synth.v $(call route_stamp,scripts/eco1_synth_netlist.py)
	python3 $(FLOW_ROOT)/scripts/eco1_synth_netlist.py $(FLOW_BUILD)/synth.v $(ECO1_BUILD)/synth/synth.v $@.part
	mv $@.part $@

.PHONY: eco1-synth-netlist
eco1-synth-netlist: $(ECO1_BUILD)/synth_eco1.v
