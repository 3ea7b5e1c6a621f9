CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK = $(CHECKS_PROJECT)/build/checks
SCAN_CHECK = openroad -no_init -exit $(CHECKS_PROJECT)/scripts/check_scan.tcl

.PHONY: check-fourstate check-fourstate-bad check-scan check-scan-slice check-scan-top check-scan-bad

# four-state reset run of the top and the slice RTL
check-fourstate:
	$(CHECKS_PROJECT)/scripts/check_fourstate.sh

# the same run on an RTL copy whose mesh credit counter has no reset
check-fourstate-bad:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_PROJECT)/scripts/check_fourstate.sh --bad > $(CHECKS_WORK)/fourstate_bad.log 2>&1
	grep -m 3 '^error: .*mesh_valid is x' $(CHECKS_WORK)/fourstate_bad.log
	grep '^FAIL fourstate (bad RTL)$$' $(CHECKS_WORK)/fourstate_bad.log

# scan shift through every chain of the stitched netlists
check-scan: check-scan-slice check-scan-top

check-scan-slice:
	SCAN_LEVEL=slice $(SCAN_CHECK)

check-scan-top:
	SCAN_LEVEL=top $(SCAN_CHECK)

# the slice with two scan inputs swapped between chains 0 and 1
check-scan-bad:
	mkdir -p $(CHECKS_WORK)
	! SCAN_LEVEL=slice SCAN_EDIT=$(CHECKS_PROJECT)/tests/cases/scan_bad.tcl SCAN_WORK=$(CHECKS_WORK)/scan/slice_bad \
	  $(SCAN_CHECK) > $(CHECKS_WORK)/scan_bad.log 2>&1
	grep -E '^chain [01]: length .*, FAIL$$' $(CHECKS_WORK)/scan_bad.log
	test $$(grep -cE '^chain [2-7]: length .*, ok$$' $(CHECKS_WORK)/scan_bad.log) -eq 6
	grep '^FAIL scan wcg_slice' $(CHECKS_WORK)/scan_bad.log
