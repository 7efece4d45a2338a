# the project's own sign-off deck, signoff/rules/topmetal2_wide.drc (the kit's recommended TM2.bR), on cases drawn by
# its test: each case that breaks the rule must get its marker, and each that keeps it none
.PHONY: check-topmetal2-wide-test

check-topmetal2-wide-test:
	$(PYTHON) tests/scripts/topmetal2_wide_test.py --work build/scripts/topmetal2_wide/test
