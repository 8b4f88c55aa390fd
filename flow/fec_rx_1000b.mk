# fec_rx_1000b, revision B of the speed grade: the fec_rx_1000 build with spare cells, in its own
# build folder (included by the top Makefile)
#
# fec_rx_1000b-src      the release 1.1 sources under build/fec_rx_1000b/src
# fec_rx_1000b-design   the level's design file, as the speed grade's
# fec_rx_1000b-TARGET   any flow or check target of the Makefile on the level's build folder

G1000B_BUILD ?= $(FLOW_ROOT)/build/fec_rx_1000b
G1000B_SRC    = $(G1000B_BUILD)/src
G1000B_RTL    = $(patsubst $(FLOW_ROOT)/rtl/%,$(G1000B_SRC)/rtl/%,$(FLOW_ROOT)/rtl/fec_pkg.sv \
                    $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))))
G1000B_VARS   = FLOW_BUILD=$(G1000B_BUILD)/flow ROUTE_BUILD=$(G1000B_BUILD)/route \
                FEC_SDC=constraints/fec_rx_1000_func.sdc SYNTH_PERIOD_PS=1000 \
                FLOW_SETTINGS="flow/fec_rx_1000.tcl flow/fec_rx_1000b.tcl" FEC_RTL="$(G1000B_RTL)" \
                FLOW_CORES=7 ROUTE_CORES=7

.PHONY: fec_rx_1000b-src fec_rx_1000b-design
fec_rx_1000b-src:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile eco1-src ECO1_BUILD=$(G1000B_BUILD)

fec_rx_1000b-design: fec_rx_1000b-src
	python3 $(FLOW_ROOT)/scripts/fec_rx_1000_design.py $(patsubst $(FLOW_ROOT)/%,%,$(G1000B_SRC)) \
	    $(G1000B_BUILD)/fec_rx_1000b.json

fec_rx_1000b-%: fec_rx_1000b-src
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile $* $(G1000B_VARS)
