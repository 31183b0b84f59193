# ----------------------------------------------------------------------------
# reset_macro.mk    Structure check of rst_n at the descriptor macro
# ----------------------------------------------------------------------------

.PHONY: check-reset-macro check-reset-macro-test

RESET_MACRO_WORK = $(abspath build/checks/reset_macro)

check-reset-macro:
	$(PYTHON) scripts/check_reset_macro.py --work $(RESET_MACRO_WORK)

# Two small designs with the hazard must fail and one without it must pass.
check-reset-macro-test:
	$(PYTHON) scripts/check_reset_macro.py --self-test --work $(RESET_MACRO_WORK)_test
