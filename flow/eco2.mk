# fec_rx_1000b-eco2: the revision register, as a metal-only ECO on the routed fec_rx_1000b database
# (included by the top Makefile after fec_rx_1000b.mk)
#
# eco2-src      the release 1.0 rtl/, tb/, model/ and tests/cases/ copied under
#               build/fec_rx_1000b_eco2/src with eco/saturating-counters.patch and
#               eco/revision-register.patch applied
# eco2-design   the level's design file, naming the patched copy

ECO2_BUILD ?= $(FLOW_ROOT)/build/fec_rx_1000b_eco2
ECO2_SRC    = $(ECO2_BUILD)/src
ECO2_REL    = $(patsubst $(FLOW_ROOT)/%,%,$(ECO2_BUILD))
ECO2_RTL    = $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO2_SRC)/rtl/%,$(FLOW_ROOT)/rtl/fec_pkg.sv \
                  $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))))

.PHONY: eco2-src eco2-design
eco2-src:
	rm -rf $(ECO2_BUILD)/src.new
	mkdir -p $(ECO2_BUILD)/src.new/tests
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/model $(ECO2_BUILD)/src.new/
	cp -r $(FLOW_ROOT)/tests/cases $(ECO2_BUILD)/src.new/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_BUILD)/src.new < $(FLOW_ROOT)/eco/saturating-counters.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO2_BUILD)/src.new < $(FLOW_ROOT)/eco/revision-register.patch
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete $(ECO2_BUILD)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2_BUILD)/src.new

eco2-design: eco2-src
	python3 $(FLOW_ROOT)/scripts/eco2_design.py $(ECO2_REL)/src $(ECO2_BUILD)/fec_rx_1000b_eco2.json

# eco2-synth   synthesis of the patched RTL at the speed grade's settings
# eco2         the ECO stage on a copy of the routed fec_rx_1000b database, with its GDS and views
ECO2_STAMPS   = $(ECO2_BUILD)/stamp
eco2_stamp    = $(patsubst $(FLOW_ROOT)/%,$(ECO2_STAMPS)/%.md5,$(abspath $(1)))
ECO2_START    = $(G1000B_BUILD)/route
ECO2_SETTINGS = FLOW_SETTINGS="flow/fec_rx_1000.tcl flow/fec_rx_1000b.tcl" FEC_SDC=constraints/fec_rx_1000_func.sdc
ECO2_LIBS     = $(foreach family,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(ROUTE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz)))
ECO2_SPARES   = INVx1 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x2

$(ECO2_STAMPS)/%.md5: $(FLOW_ROOT)/% flow-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: eco2-synth
eco2-synth: eco2-src
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile synth FLOW_BUILD=$(ECO2_BUILD)/synth FEC_RTL="$(ECO2_RTL)" \
	    FEC_SDC=constraints/fec_rx_1000_func.sdc SYNTH_PERIOD_PS=1000

# the control unit's register cones in the start database, and the join points found in them
$(ECO2_BUILD)/cone.txt: $(call eco2_stamp,flow/eco2_cone.tcl $(ECO2_START)/6_final.odb)
	@mkdir -p $(ECO2_BUILD)/log
	cd $(FLOW_ROOT) && $(ECO2_SETTINGS) ECO2_START=$(ECO2_START)/6_final.odb ECO2_CONE=$@.part \
	    $(OPENROAD) -no_init -exit flow/eco2_cone.tcl > $(ECO2_BUILD)/log/cone.log 2>&1 || { tail -5 $(ECO2_BUILD)/log/cone.log; exit 1; }
	mv $@.part $@

$(ECO2_BUILD)/points.tsv: $(ECO2_BUILD)/cone.txt $(call eco2_stamp,scripts/eco2_points.py)
	python3 $(FLOW_ROOT)/scripts/eco2_points.py $< $(ECO2_LIBS) > $@.part
	mv $@.part $@
	cat $@

# The revision term maps onto the spare types alone, with its join polarities from the points.
$(ECO2_BUILD)/revision_decode.v: $(ECO2_BUILD)/points.tsv $(call eco2_stamp,eco/revision_decode.v scripts/spare_liberty.py)
	python3 $(FLOW_ROOT)/scripts/spare_liberty.py $(ECO2_BUILD)/spares.lib $(addsuffix _ASAP7_75t_L,$(ECO2_SPARES)) \
	    -- $(filter-out %_SLVT_SS_nldm_%,$(ECO2_LIBS))
	refused=$$(awk -F'\t' '$$1 == "refused" { print ($$3 == "or") }' $<); \
	value=$$(awk -F'\t' '$$1 == "value" { bits = ($$4 == "or") bits } END { print bits }' $<); \
	test -n "$$refused" && test $${#value} -eq 4 && \
	yosys -q -l $(ECO2_BUILD)/log/revision_decode.log -p "read_verilog -sv $(FLOW_ROOT)/eco/revision_decode.v; \
	    chparam -set REFUSED_OR $$refused -set VALUE_OR 4'b$$value fec_revision_decode; \
	    synth -top fec_revision_decode -flatten; abc -liberty $(ECO2_BUILD)/spares.lib; opt_clean -purge; \
	    stat -liberty $(ECO2_BUILD)/spares.lib; write_verilog -noattr -noexpr $@.part" > /dev/null
	mv $@.part $@

$(ECO2_BUILD)/6_final.odb: $(call eco2_stamp,flow/eco2.tcl flow/eco_slews.tcl flow/setup.tcl flow/corners.tcl flow/settings.tcl \
                               flow/fec_rx_1000.tcl flow/fec_rx_1000b.tcl constraints/fec_rx_1000_func.sdc \
                               $(ECO2_START)/6_final.odb $(ECO2_START)/6_final.spef) \
                           $(ECO2_BUILD)/points.tsv $(ECO2_BUILD)/revision_decode.v
	@mkdir -p $(ECO2_BUILD)/log
	@echo "eco2: spares, joins and routing"
	@cd $(FLOW_ROOT) && $(ECO2_SETTINGS) FLOW_BUILD=$(ECO2_BUILD) ECO2_START=$(ECO2_START)/6_final.odb \
	    ECO2_START_SPEF=$(ECO2_START)/6_final.spef ECO2_POINTS=$(ECO2_BUILD)/points.tsv \
	    ECO2_PATCH_NETLIST=$(ECO2_BUILD)/revision_decode.v \
	    /usr/bin/time -f "eco2: %e s, %M kB" -o $(ECO2_BUILD)/log/eco2.time \
	    $(OPENROAD) -no_init -exit -threads $(ECO2_CORES) flow/eco2.tcl > $(ECO2_BUILD)/log/eco2.log 2>&1 || \
	    (grep -E 'FLOW-ERROR|ERROR|Error' $(ECO2_BUILD)/log/eco2.log | tail -20; rm -f $@; exit 1)
	@grep -E '^(slack|joins|spare|spares|ECO|worst clock)' $(ECO2_BUILD)/log/eco2.log
	@cat $(ECO2_BUILD)/log/eco2.time

ECO2_CORES ?= 8
$(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v: $(ECO2_BUILD)/6_final.odb

$(ECO2_BUILD)/klayout.lyt: $(ROUTE_PLATFORM)/KLayout/asap7.lyt $(call eco2_stamp,flow/settings.tcl)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(ROUTE_LEFS) --reference-dir $(ECO2_BUILD)

$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/klayout.lyt
	cd $(ECO2_BUILD) && GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds: %e s, %M kB" -o log/gds.time \
	    klayout -zz -rd design_name=fec_rx -rd in_def=$< -rd in_files="$(ROUTE_GDS)" -rd seal_file= \
	    -rd out_file=$(basename $@).part.gds -rd tech_file=$(ECO2_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > log/gds.log 2>&1 || (grep -E 'ERROR|Error' log/gds.log | tail -20; rm -f $(basename $@).part.gds; exit 1)
	mv $(basename $@).part.gds $@
	@cat $(ECO2_BUILD)/log/gds.time

# The metal layers and vias that the ECO changed, from the two DEFs: the masks of a metal revision
$(ECO2_BUILD)/layers.txt: $(ECO2_BUILD)/6_final.def $(call eco2_stamp,scripts/eco2_layers.py)
	python3 $(FLOW_ROOT)/scripts/eco2_layers.py $(ECO2_START)/6_final.def $< > $@.part
	mv $@.part $@
	cat $@

.PHONY: eco2 eco2-gds eco2-views eco2-layers
eco2: $(ECO2_BUILD)/6_final.odb
eco2-gds: $(ECO2_BUILD)/6_final.gds
eco2-layers: $(ECO2_BUILD)/layers.txt

# hand-off views; the spare flops keep their places on fec_rx_1000b's chains
eco2-views: $(ECO2_BUILD)/6_final.gds
	$(call views_recipe,$(ECO2_BUILD),$(ECO2_START)/scan_chains.tsv)

# files.synth of the ECO level: fec_rx_1000b's synthesis with the changed reply registers' cones
# taken from the patched synthesis (scripts/eco1_synth_netlist.py says why)
ECO2_REGISTERS = ^\\u_control\.(refused_q|value_q\[(?:0|8|9|11)\])\$$

$(ECO2_BUILD)/synth_eco2.v: $(G1000B_BUILD)/flow/synth.v $(ECO2_BUILD)/synth/synth.v $(call eco2_stamp,scripts/eco1_synth_netlist.py)
	python3 $(FLOW_ROOT)/scripts/eco1_synth_netlist.py $(G1000B_BUILD)/flow/synth.v $(ECO2_BUILD)/synth/synth.v $@.part \
	    '$(ECO2_REGISTERS)' 5 eco2_synth
	mv $@.part $@

.PHONY: eco2-synth-netlist
eco2-synth-netlist: $(ECO2_BUILD)/synth_eco2.v
eco2-views: SLICE_SITES = $(G1000B_BUILD)/flow/slice_sites.tsv
eco2-views: export FLOW_SETTINGS = flow/fec_rx_1000.tcl flow/fec_rx_1000b.tcl
eco2-views: export FEC_SDC = constraints/fec_rx_1000_func.sdc

# the revision register in a unit bench of the control unit, and the check seen failing on the
# release RTL, on the saturating-only RTL and on a variant that takes a stream start at address 9
.PHONY: check-revision check-revision-test
check-revision: eco2-src
	bash $(FLOW_ROOT)/scripts/check_revision.sh $(ECO2_SRC)/rtl

check-revision-test: eco1-src eco2-src
	! bash $(FLOW_ROOT)/scripts/check_revision.sh $(FLOW_ROOT)/rtl
	! bash $(FLOW_ROOT)/scripts/check_revision.sh $(ECO1_SRC)/rtl
	rm -rf $(ECO2_BUILD)/accepts_start
	cp -r $(ECO2_SRC) $(ECO2_BUILD)/accepts_start
	patch -p1 -d $(ECO2_BUILD)/accepts_start < $(FLOW_ROOT)/tests/cases/revision_accepts_start.patch
	! bash $(FLOW_ROOT)/scripts/check_revision.sh $(ECO2_BUILD)/accepts_start/rtl

# the spares after the ECO: the used ones off their ties and free, every other one as placed
.PHONY: eco2-check-spares
eco2-check-spares: $(ECO2_BUILD)/6_final.odb
	cd $(FLOW_ROOT) && $(ECO2_SETTINGS) SPARES_DB=$< $(OPENROAD) -no_init -exit scripts/check_spares.tcl
