# fec_rx_wide, the block on a 2:1 outline for a second chip: the release 1.1 RTL through the fec_rx
# flow with fec_rx's constraints, the wide settings and its own build folder (included by the top
# Makefile)
#
# fec_rx_wide-src      the release 1.1 sources under build/fec_rx_wide/src
# fec_rx_wide-design   the level's design file, naming the patched RTL and model and the root bench
# fec_rx_wide-TARGET   any flow or check target of the Makefile on the level's build folder
#                      (fec_rx_wide-place, fec_rx_wide-gds, fec_rx_wide-views, fec_rx_wide-check-slices)

GWIDE_BUILD ?= $(FLOW_ROOT)/build/fec_rx_wide
GWIDE_SRC    = $(GWIDE_BUILD)/src
GWIDE_RTL    = $(patsubst $(FLOW_ROOT)/rtl/%,$(GWIDE_SRC)/rtl/%,$(FLOW_ROOT)/rtl/fec_pkg.sv \
                   $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))))
GWIDE_VARS   = FLOW_BUILD=$(GWIDE_BUILD)/flow ROUTE_BUILD=$(GWIDE_BUILD)/route \
               FEC_SDC=constraints/fec_rx_func.sdc SYNTH_PERIOD_PS=1066.667 \
               FLOW_SETTINGS=flow/fec_rx_wide.tcl FEC_RTL="$(GWIDE_RTL)" FLOW_CORES=8 ROUTE_CORES=8

.PHONY: fec_rx_wide-src fec_rx_wide-design
fec_rx_wide-src:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile eco1-src ECO1_BUILD=$(GWIDE_BUILD)

fec_rx_wide-design: fec_rx_wide-src
	python3 $(FLOW_ROOT)/scripts/fec_rx_1000_design.py $(patsubst $(FLOW_ROOT)/%,%,$(GWIDE_SRC)) \
	    $(GWIDE_BUILD)/fec_rx_wide.json 1.0667 constraints/fec_rx_func.sdc

fec_rx_wide-%: fec_rx_wide-src
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile $* $(GWIDE_VARS)

# The floorplan check on a wide database with one cell just inside the specification's keep-out
# (152.118, 57.780 to the die's corner), in the band that a keep-out of a third of the height misses
.PHONY: fec_rx_wide-check-keepout-edge-test
fec_rx_wide-check-keepout-edge-test: $(GWIDE_BUILD)/flow/placed.odb
	cd $(FLOW_ROOT) && FLOORPLAN_DB=$< BAD_DB=$(GWIDE_BUILD)/flow/bad_keepout_edge.odb KEEPOUT_CORNER="152.118 57.78" \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_cell_in_keepout_edge.tcl
	cd $(FLOW_ROOT) && ! FLOORPLAN_DB=$(GWIDE_BUILD)/flow/bad_keepout_edge.odb FLOW_SETTINGS=flow/fec_rx_wide.tcl \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(GWIDE_BUILD)/flow/log/check_keepout_edge.log
	grep 'FAIL: keep-out: cell' $(GWIDE_BUILD)/flow/log/check_keepout_edge.log
