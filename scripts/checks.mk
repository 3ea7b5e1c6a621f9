CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK = $(CHECKS_PROJECT)/build/checks
SCAN_CHECK = openroad -no_init -exit $(CHECKS_PROJECT)/scripts/check_scan.tcl

.PHONY: check-fourstate check-fourstate-bad check-scan check-scan-slice check-scan-top check-scan-bad \
  check-scan-block check-scan-block-bad

# four-state reset run of the top and the slice RTL, from the folder that
# holds rtl/
FOURSTATE_SOURCES ?= $(CHECKS_PROJECT)
FOURSTATE_WORK ?= $(CHECKS_WORK)/fourstate

check-fourstate:
	FOURSTATE_SOURCES=$(FOURSTATE_SOURCES) FOURSTATE_WORK=$(FOURSTATE_WORK) $(CHECKS_PROJECT)/scripts/check_fourstate.sh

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

# An empty database or chain list lets the script take the top's latest
# database and the flow's own chain list.
SCAN_TOP_LEVEL_ODB ?=
SCAN_TOP_CHAINS ?=
SCAN_TOP_WORK ?= $(CHECKS_WORK)/scan/top

check-scan-top:
	SCAN_LEVEL=top SCAN_ODB=$(SCAN_TOP_LEVEL_ODB) SCAN_CHAINS=$(SCAN_TOP_CHAINS) SCAN_WORK=$(SCAN_TOP_WORK) $(SCAN_CHECK)

# the slice with two scan inputs swapped between chains 0 and 1
check-scan-bad:
	mkdir -p $(CHECKS_WORK)
	! SCAN_LEVEL=slice SCAN_EDIT=$(CHECKS_PROJECT)/tests/cases/scan_bad.tcl SCAN_WORK=$(CHECKS_WORK)/scan/slice_bad \
	  $(SCAN_CHECK) > $(CHECKS_WORK)/scan_bad.log 2>&1
	grep -E '^chain [01]: length .*, FAIL$$' $(CHECKS_WORK)/scan_bad.log
	test $$(grep -cE '^chain [2-7]: length .*, ok$$' $(CHECKS_WORK)/scan_bad.log) -eq 6
	grep '^FAIL scan wcg_slice' $(CHECKS_WORK)/scan_bad.log

# The whole block, the top's netlist with the slice's at all four instances,
# shifted through all 40 chains at their full lengths against the chain table
# of the integration notes. Either database can be given, for example a placed
# one, since the chains are stitched at placement.
SCAN_TOP_ODB ?= $(CHECKS_PROJECT)/build/top/results/asap7/wcg_top/eco/6_final.odb
SCAN_SLICE_ODB ?= $(CHECKS_PROJECT)/build/slice/results/asap7/wcg_slice/eco/6_final.odb
SCAN_BLOCK_TABLE ?= $(CHECKS_PROJECT)/tests/cases/block_chains.txt
SCAN_BLOCK_WORK ?= $(CHECKS_WORK)/scan/block
SCAN_BLOCK_CHECK = SCAN_TOP_ODB=$(SCAN_TOP_ODB) SCAN_SLICE_ODB=$(SCAN_SLICE_ODB) FLOW_HOME=$(FLOW_HOME) \
  tclsh $(CHECKS_PROJECT)/scripts/check_scan_block.tcl

check-scan-block:
	SCAN_TABLE=$(SCAN_BLOCK_TABLE) SCAN_WORK=$(SCAN_BLOCK_WORK) $(SCAN_BLOCK_CHECK)

# the chain table with chain 1 of u_slice1 one flop longer and chain 0 of
# u_slice2 not inverting
check-scan-block-bad:
	mkdir -p $(SCAN_BLOCK_WORK)/bad
	awk '$$1 == 17 { $$3 += 1 } $$1 == 24 { $$4 = $$4 == "yes" ? "no" : "yes" } { print }' \
	  $(CHECKS_PROJECT)/tests/cases/block_chains.txt > $(SCAN_BLOCK_WORK)/bad/block_chains.txt
	! SCAN_TABLE=$(SCAN_BLOCK_WORK)/bad/block_chains.txt SCAN_WORK=$(SCAN_BLOCK_WORK)/bad $(SCAN_BLOCK_CHECK) \
	  > $(SCAN_BLOCK_WORK)/bad.log 2>&1
	grep -E '^chain 17 u_slice1: length 1599, expected 1600, .*, FAIL$$' $(SCAN_BLOCK_WORK)/bad.log
	grep -E '^chain 24 u_slice2: length 1599, expected 1599, inverting, expected not inverting, FAIL$$' $(SCAN_BLOCK_WORK)/bad.log
	test $$(grep -cE '^chain [0-9]+ (top|u_slice[0-3]): .*, ok$$' $(SCAN_BLOCK_WORK)/bad.log) -eq 38
	test "$$(tail -n 1 $(SCAN_BLOCK_WORK)/bad.log)" = 'FAIL scan wcg_top block'

.PHONY: ir-instances ir-instances-bad

# IR drop of every instance, the slice's own drop added at each slice, per rail
# against the specification's 3%. The ir check runs at the typical corner, and
# the slice's power in the top's configuration must be the slice's own.
IR_CONFIG ?= $(CHECKS_PROJECT)/signoff/wcg_top.toml
IR_INSTANCES = python3 $(CHECKS_PROJECT)/scripts/ir_instances.py --supply 0.7 --limit 3.0 \
  --config $(IR_CONFIG)
IR_SLICE ?= $(CHECKS_PROJECT)/build/signoff/wcg_slice/ir
IR_SLICE_REPORT ?= $(CHECKS_PROJECT)/build/signoff/wcg_slice/report.json
IR_TOP ?= $(CHECKS_PROJECT)/build/signoff/wcg_top/ir
IR_BAD = $(CHECKS_PROJECT)/tests/cases/ir_bad

ir-instances:
	$(IR_INSTANCES) --slice $(IR_SLICE) --slice-report $(IR_SLICE_REPORT) --top $(IR_TOP)

# a top whose VSS at u_slice1 takes that slice over the limit, a missing slice
# report, a slice whose reported power is not the configuration's, and no
# slice sign-off at all
ir-instances-bad:
	mkdir -p $(CHECKS_WORK)
	! $(IR_INSTANCES) --slice $(IR_BAD)/slice --slice-report $(IR_BAD)/slice_report.json --top $(IR_BAD)/top \
	  > $(CHECKS_WORK)/ir_bad.log 2>&1
	grep -E '^u_slice1 +VSS .* OVER' $(CHECKS_WORK)/ir_bad.log
	test $$(grep -c ' OVER' $(CHECKS_WORK)/ir_bad.log) -eq 1
	grep '^FAIL ir-instances: 1 of 12 over' $(CHECKS_WORK)/ir_bad.log
	! $(IR_INSTANCES) --slice $(IR_BAD)/missing --slice-report $(IR_BAD)/slice_report.json --top $(IR_BAD)/top \
	  > $(CHECKS_WORK)/ir_missing.log 2>&1
	grep '^FAIL ir-instances (input)$$' $(CHECKS_WORK)/ir_missing.log
	! $(IR_INSTANCES) --slice $(IR_BAD)/slice --slice-report $(IR_BAD)/slice_power_report.json --top $(IR_BAD)/top \
	  > $(CHECKS_WORK)/ir_power.log 2>&1
	grep '^error: .* draws 76.6 mW for each slice, the slice.s sign-off reports 81.2406 mW' $(CHECKS_WORK)/ir_power.log
	grep '^FAIL ir-instances (slice power)$$' $(CHECKS_WORK)/ir_power.log
	! $(IR_INSTANCES) --slice $(IR_BAD)/slice --slice-report $(IR_BAD)/missing/report.json --top $(IR_BAD)/top \
	  > $(CHECKS_WORK)/ir_no_report.log 2>&1
	grep '^error: .*missing/report.json: No such file or directory$$' $(CHECKS_WORK)/ir_no_report.log
	grep '^FAIL ir-instances (input)$$' $(CHECKS_WORK)/ir_no_report.log

.PHONY: ir-top ir-top-even ir-top-bad

# own static IR analysis of the placed top, per rail against the top's 2.0%
# and, at the slices' cells and banks, against 3.0%: ir-top lays each slice
# out in the top from its placed database, ir-top-even draws it at its pins
# as the sign-off does. Each bank draws 68.2 / 8 mW of the slice's power.
IR_TOP_ODB ?= $(CHECKS_PROJECT)/build/top/results/asap7/wcg_top/base/3_place.odb
IR_TOP_SLICE_ODB ?= $(CHECKS_PROJECT)/build/slice/results/asap7/wcg_slice/base/3_place.odb
IR_TOP_PDN ?= $(CHECKS_PROJECT)/flow/top/pdn.tcl
IR_TOP_WORK ?= $(CHECKS_WORK)/ir_top
IR_TOP_RUN = openroad -threads 3 -python -exit $(CHECKS_PROJECT)/scripts/ir_top.py
IR_TOP_COMMON = --config $(CHECKS_PROJECT)/signoff/wcg_top.toml --supply 0.7
IR_TOP_BUILD = --bank-mw 8.525 --top-cells-mw 19.8 \
  --sram-mw fakeregfile_64x64=8.5 --sram-mw fakeregfile_128x64=10.5
IR_TOP_SOLVE = --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
  --units-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

ir-top:
	$(IR_TOP_RUN) build $(IR_TOP_COMMON) $(IR_TOP_BUILD) --pdn $(IR_TOP_PDN) --top $(IR_TOP_ODB) \
	  --slice $(IR_TOP_SLICE_ODB) --out $(IR_TOP_WORK)/placed
	$(IR_TOP_RUN) solve $(IR_TOP_COMMON) $(IR_TOP_SOLVE) --out $(IR_TOP_WORK)/placed

ir-top-even:
	$(IR_TOP_RUN) build $(IR_TOP_COMMON) $(IR_TOP_BUILD) --pdn $(IR_TOP_PDN) --top $(IR_TOP_ODB) \
	  --out $(IR_TOP_WORK)/even
	$(IR_TOP_RUN) solve $(IR_TOP_COMMON) $(IR_TOP_SOLVE) --out $(IR_TOP_WORK)/even

# the grid before the bank rows were densified, on VDD only
ir-top-bad:
	mkdir -p $(IR_TOP_WORK)
	$(IR_TOP_RUN) build $(IR_TOP_COMMON) $(IR_TOP_BUILD) --pdn $(IR_BAD)/top_pdn.tcl \
	  --top $(IR_TOP_ODB) --slice $(IR_TOP_SLICE_ODB) --out $(IR_TOP_WORK)/bad
	! $(IR_TOP_RUN) solve $(IR_TOP_COMMON) $(IR_TOP_SOLVE) --rails VDD --out $(IR_TOP_WORK)/bad \
	  > $(IR_TOP_WORK)/bad.log 2>&1
	grep -E '^u_slice3 +M6 pin rails +VDD .* OVER' $(IR_TOP_WORK)/bad.log
	grep '^FAIL ir-top: ' $(IR_TOP_WORK)/bad.log
