# ----------------------------------------------------------------------------
# antenna.mk    Antenna ratios of the final GDS, the macros' metal and gates
#               included
# ----------------------------------------------------------------------------

.PHONY: antenna-strict antenna-strict-test

# signoff's antenna item (OpenROAD's check_antennas) sees neither the wire
# nor the gates inside the SRAMs. scripts/antenna_strict.py runs the kit's
# antenna deck in a stricter form on the final GDS, which counts a driver or
# a diode only from the metal that joins it, and fails on a ratio over 1.1
# times its limit (pending row antenna_inside_macros). The deck is made at
# run time in a folder outside the repository. It takes over half an hour.
OWN_CHECKS += antenna-strict

ANTENNA_WORK    ?= $(or $(TMPDIR),/tmp)/haiphong_aoi_antenna/$(FINAL_VARIANT)
ANTENNA_THREADS ?= 4
ANTENNA_STRICT   = $${PYTHON_EXE:-python3} scripts/antenna_strict.py

antenna-strict:
	mkdir -p build
	$(ANTENNA_STRICT) --gds $(FINAL_RESULTS)/6_final.gds --top haiphong_aoi --work $(ANTENNA_WORK) \
	    --def $(FINAL_RESULTS)/6_final.def $(addprefix --lef ,$(SRAM_LEFS)) --threads $(ANTENNA_THREADS) \
	    --log build/antenna_strict_$(FINAL_VARIANT).log

# A gate under a Metal1 plate of 266 times its area must fail the check, and
# one of 150 times must not be reported (seconds; in CI).
antenna-strict-test:
	$(ANTENNA_STRICT) --self-test --work $(or $(TMPDIR),/tmp)/haiphong_aoi_antenna/self_test
