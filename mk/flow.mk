# ----------------------------------------------------------------------------
# flow.mk    Clock tree, routing, layout and sign-off targets
# ----------------------------------------------------------------------------

.PHONY: cts route finish gds signoff clock-report clock-report-test macro-access macro-access-test \
        picture-route

# ---- Stages -----------------------------------------------------------------

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# The final step writes 6_final.odb, and the stream-out 6_final.gds.
finish gds:
	$(ORFS) finish

# ---- Sign-off ---------------------------------------------------------------

# Other fragments add their checks to OWN_CHECKS. Every own check runs even
# when sign-off or another check fails, and the target fails at the end if
# any of them did. The late kit release's ECO (mk/eco.mk) then starts from
# the frozen final database and gets its own sign-off and checks.
SIGNOFF_OUT ?= build/signoff/haiphong_aoi

# The target that makes FINAL_VARIANT's database.
FINAL_TARGET = $(if $(filter mend,$(FINAL_VARIANT)),mend,$(if $(filter postroute,$(FINAL_VARIANT)),post-route,finish))

# The whole run writes its figures to runs/signoff.csv (--record), which is
# committed after a run that moved them and which the record check of later
# runs holds them to.
# The whole run keeps its own job count. At -j 12 and -j 8 the kernel's
# out-of-memory killer stopped it after the timing checks (R10, R11), with
# 12.5 GB resident in the sign-off process on a 47 GB machine. Without the
# extra DRC decks, -j 6 ended in 82 minutes beside an 8-thread ECO (R12).
SIGNOFF_JOBS ?= 6

# The frozen database's sign-off and own checks run beside the ECO, which
# starts from the same database (6 sign-off jobs and 8 ECO threads on a
# 15-core machine, about 26 GB together), and the ECO's sign-off follows.
# Each part's output is kept together in the log. Every call of the flow's
# own make carries -j 1 (Makefile, mk/post_route.mk, mk/eco.mk): its final
# report and stream-out are two goals of one call that must run in order.
# Under this -j 2, R48's first ECO round wrote its database, then its
# stream-out read 6_final.def before the final report had written it, and
# make redid the round.
signoff: $(FINAL_TARGET)
	status=0; \
	$(MAKE) --no-print-directory -j 2 -k --output-sync=target signoff-frozen eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

.PHONY: signoff-frozen
signoff-frozen: $(FINAL_TARGET)
	status=0; \
	signoff run signoff/haiphong_aoi.toml -D variant=$(FINAL_VARIANT) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1;) \
	exit $$status

# ---- Clock tree report ------------------------------------------------------

# Insertion delay and skew at the port registers, the flops and the macro
# clock pins, one corner a session. After sign-off the report reads its
# extracted parasitics. With CLOCK_SPEF_DIR empty it estimates them from the
# global routes, or from placement, which serves a database before routing.
OWN_CHECKS += clock-report

CLOCK_DATABASE ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_LOGS      = build/clock_tree
CLOCK_REPORT    = openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_tree_report.tcl

clock-report:
	@mkdir -p $(CLOCK_LOGS)
	set -o pipefail; status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_CORNER=$$corner CLOCK_SDC=constraints/func.sdc \
	    CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$corner.spef) \
	        $(CLOCK_REPORT) 2>&1 | grep -v '^\[INFO ODB' | tee $(CLOCK_LOGS)/$$corner.log || status=1; \
	done; \
	exit $$status

# The placed database has no tree, so the report must fail on it.
clock-report-test:
	@mkdir -p $(CLOCK_LOGS)
	! CLOCK_DATABASE=$(RESULTS)/3_place.odb CLOCK_CORNER=slow_1p08V_125C CLOCK_SDC=constraints/func.sdc \
	    $(CLOCK_REPORT) > $(CLOCK_LOGS)/test.log 2>&1
	grep 'FAIL clk has no clock tree' $(CLOCK_LOGS)/test.log

# ---- SRAM pin access ----------------------------------------------------------

# The Metal2 tracks that route_setup.tcl lays down miss some SRAM pins, so the
# routed database is read back for a wire at every connected SRAM pin.
OWN_CHECKS += macro-access

MACRO_DATABASE ?= $(FINAL_RESULTS)/6_final.odb
MACRO_ACCESS    = openroad -no_init -no_splash -exit -python scripts/macro_access.py

macro-access:
	$(MACRO_ACCESS) $(MACRO_DATABASE)

# A removed wire at a pin off the tracks must fail.
macro-access-test:
	$(MACRO_ACCESS) --self-test $(MACRO_DATABASE)

# ---- Layout picture ---------------------------------------------------------

picture-route: $(RESULTS)/5_2_route.odb
	printf 'read_db %s\nwrite_def %s\n' $< $(RESULTS)/5_2_route.def > $(FLOW_WORK)/write_route_def.tcl
	openroad -no_init -no_splash -exit $(FLOW_WORK)/write_route_def.tcl
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(RESULTS)/5_2_route.def \
	    $(FLOW_WORK)/haiphong_aoi_route.png $(KIT_LEFS) $(SRAM_LEFS)
