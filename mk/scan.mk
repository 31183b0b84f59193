# ----------------------------------------------------------------------------
# scan.mk    Scan flush simulation on a netlist from a database
# ----------------------------------------------------------------------------

# The final database once the flow has written one, else the placed one
SCAN_DB      ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
SCAN_CHAINS  ?= $(RESULTS)/scan_chains.txt
SCAN_WORK     = $(FLOW_WORK)/scan_flush
SCAN_NETLIST  = $(SCAN_WORK)/$(basename $(notdir $(SCAN_DB))).v
SCAN_FLUSH    = $(PYTHON) scripts/scan_flush.py -j $(NUM_CORES) \
                --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                --macro-folder $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: scan-flush scan-flush-test

$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(SCAN_WORK)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.partial > $(SCAN_WORK)/write_netlist.tcl
	openroad -no_init -no_splash -exit $(SCAN_WORK)/write_netlist.tcl
	mv $@.partial $@

scan-flush: $(SCAN_NETLIST)
	$(SCAN_FLUSH) $< $(SCAN_CHAINS) $(SCAN_WORK)/flush

# A copy of the netlist with a cut, a swap and a scan enable tied off
# must fail on exactly the damaged chains.
scan-flush-test: $(SCAN_NETLIST)
	$(SCAN_FLUSH) --self-test $< $(SCAN_CHAINS) $(SCAN_WORK)/self_test

OWN_CHECKS += scan-flush
