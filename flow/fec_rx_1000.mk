# fec_rx_1000, the 1000 MHz speed grade: the release 1.1 RTL through the fec_rx flow with its own
# functional constraints, synthesis period, settings and build folder (included by the top Makefile)
#
# fec_rx_1000-src      the release 1.0 rtl/, tb/, model/ and tests/cases/ copied under
#                      build/fec_rx_1000/src with eco/saturating-counters.patch applied
# fec_rx_1000-design   the level's design file, naming the patched RTL and model and the root bench
# fec_rx_1000-TARGET   any flow or check target of the Makefile, run on the level's build folder
#                      (fec_rx_1000-place, fec_rx_1000-gds, fec_rx_1000-views, fec_rx_1000-check-slices)

G1000_BUILD ?= $(FLOW_ROOT)/build/fec_rx_1000
G1000_SRC    = $(G1000_BUILD)/src
G1000_RTL    = $(patsubst $(FLOW_ROOT)/rtl/%,$(G1000_SRC)/rtl/%,$(FLOW_ROOT)/rtl/fec_pkg.sv \
                   $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))))
G1000_VARS   = FLOW_BUILD=$(G1000_BUILD)/flow ROUTE_BUILD=$(G1000_BUILD)/route \
               FEC_SDC=constraints/fec_rx_1000_func.sdc SYNTH_PERIOD_PS=1000 \
               FLOW_SETTINGS=flow/fec_rx_1000.tcl FEC_RTL="$(G1000_RTL)" FLOW_CORES=7 ROUTE_CORES=8

.PHONY: fec_rx_1000-src fec_rx_1000-design
fec_rx_1000-src:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile eco1-src ECO1_BUILD=$(G1000_BUILD)

fec_rx_1000-design: fec_rx_1000-src
	python3 $(FLOW_ROOT)/scripts/fec_rx_1000_design.py $(patsubst $(FLOW_ROOT)/%,%,$(G1000_SRC)) \
	    $(G1000_BUILD)/fec_rx_1000.json

fec_rx_1000-%: fec_rx_1000-src
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile $* $(G1000_VARS)
