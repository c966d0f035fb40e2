# The project's own sign-off scripts, for the targets that the signoff command does not measure.
# Each target fails on a miss and when its inputs are missing; make -k own runs them all.

OWN := build/own
OWN_TIMEOUT := timeout 1800
OWN_OPENROAD := $(OWN_TIMEOUT) openroad -no_init -exit -threads 4
OWN_STA := $(OWN_TIMEOUT) sta -no_init -no_splash -exit -threads 4
OWN_LANE_DB ?= build/lane/final.odb
OWN_CHIP_FINAL ?= build/chip/final.odb
# Sign-off runs whose netlists and parasitics the flat checks read
OWN_LANE_SIGNOFF ?= build/signoff/uruk_lane_full
OWN_CHIP_SIGNOFF ?= build/signoff/uruk_chip_full
export OWN_LANE_SIGNOFF OWN_CHIP_SIGNOFF
# The scan shift runs on the routed chip once it exists, else on the placed one.
OWN_SCAN_DB ?= $(firstword $(wildcard $(OWN_CHIP_FINAL)) build/chip/placed.odb)

.PHONY: own-estimate-chip own own-scan own-area own-area-lane own-area-chip own-clocks own-clocks-lane own-clocks-chip \
  own-timing own-timing-lane own-timing-chip own-lane-pins
own: own-scan own-area own-clocks own-timing own-lane-pins
own-area: own-area-lane own-area-chip
own-clocks: own-clocks-lane own-clocks-chip own-clocks-chip-scan
own-timing: own-timing-lane own-timing-chip

# The verdicts of a failed script, or a failure of its own where it could not run
# $(1) log, $(2) check
own_failed = grep -E "^(PASS|FAIL|NOTE)" $(1); grep -q "^FAIL" $(1) \
  || echo "FAIL $(2): could not run: $$(grep -m1 '^Error' $(1) || echo 'no verdict')"; exit 1

# Scan shift through both chains, and the chain rules
own-scan:
	@echo "scan shift on $(OWN_SCAN_DB) with the lanes of $(OWN_LANE_DB)"
	OWN_CHIP_DB=$(OWN_SCAN_DB) OWN_LANE_DB=$(OWN_LANE_DB) scripts/own/scan_shift.sh

# Hold-buffer area and utilization
own-area-lane:
	@mkdir -p $(OWN)/area
	OWN_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/own/area.tcl > $(OWN)/area/uruk_lane.log 2>&1 \
	  || { $(call own_failed,$(OWN)/area/uruk_lane.log,area uruk_lane); }
	@grep -E "^(PASS|FAIL|NOTE)" $(OWN)/area/uruk_lane.log

own-area-chip:
	@mkdir -p $(OWN)/area
	OWN_DB=$(OWN_CHIP_FINAL) OWN_LANE_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/own/area.tcl \
	  > $(OWN)/area/uruk_chip.log 2>&1 || { $(call own_failed,$(OWN)/area/uruk_chip.log,area uruk_chip); }
	@grep -E "^(PASS|FAIL|NOTE)" $(OWN)/area/uruk_chip.log

# Clock insertion, skew and the hand-off report, flat at the slow corner
own-clocks-lane own-clocks-chip: own-clocks-%:
	@mkdir -p $(OWN)/clocks
	OWN_LEVEL=uruk_$* $(OWN_STA) scripts/own/clocks.tcl > $(OWN)/clocks/uruk_$*.log 2>&1 \
	  || { $(call own_failed,$(OWN)/clocks/uruk_$*.log,clocks uruk_$*); }
	@grep -E "^(PASS|FAIL)" $(OWN)/clocks/uruk_$*.log
	@cat $(OWN)/clocks/uruk_$*_handoff.txt

# The same in scan shift, where the sample and SPI flops take clk through
# the test clock muxes
.PHONY: own-clocks-chip-scan
own-clocks-chip-scan:
	@mkdir -p $(OWN)/clocks_scan
	OWN_LEVEL=uruk_chip OWN_MODE=scan OWN_OUT=$(OWN)/clocks_scan $(OWN_STA) scripts/own/clocks.tcl \
	  > $(OWN)/clocks_scan/uruk_chip.log 2>&1 || { $(call own_failed,$(OWN)/clocks_scan/uruk_chip.log,clocks uruk_chip scan); }
	@grep -E "^(PASS|FAIL)" $(OWN)/clocks_scan/uruk_chip.log
	@cat $(OWN)/clocks_scan/uruk_chip_handoff.txt

# Flat timing in both modes at the slow and fast corners
own-timing-lane own-timing-chip: own-timing-%:
	scripts/own/flat_timing.sh uruk_$*

# The placed lane's pins, on which CI places the chip, against the routed
# lane's. make signoff builds the routed lane's views but not the placed
# lane's abstract, so this target builds it.
own-lane-pins: $(LANE)/uruk_lane.lef
	python3 scripts/own/lane_pins.py $(LANE)/uruk_lane.lef $(LANE)/final/uruk_lane.lef

# Early flat figures of the chip from its global-routed database, with
# placement-grade parasitics for the chip and sign-off's for the lanes. They
# are estimates and judge nothing; the final checks above do.
OWN_ESTIMATE_DB ?= build/chip/global_route.odb
own-estimate-chip:
	OWN_DB=$(OWN_ESTIMATE_DB) $(OWN_OPENROAD) scripts/own/estimate_chip.tcl > $(OWN)/estimate.log 2>&1 \
	  || { tail -n 5 $(OWN)/estimate.log; exit 1; }
	-OWN_LEVEL=uruk_chip OWN_CHIP_SIGNOFF=$(OWN)/estimate OWN_CHIP_DB=$(OWN)/estimate/layout/final.odb \
	  OWN_OUT=$(OWN)/estimate $(OWN_STA) scripts/own/clocks.tcl > $(OWN)/estimate/clocks.log 2>&1
	@grep -E "^(PASS|FAIL|Error)" $(OWN)/estimate/clocks.log; cat $(OWN)/estimate/uruk_chip_handoff.txt
	-OWN_CHIP_SIGNOFF=$(OWN)/estimate OWN_CHIP_DB=$(OWN)/estimate/layout/final.odb OWN_OUT=$(OWN)/estimate \
	  scripts/own/flat_timing.sh uruk_chip

# The own checks on bad inputs, each of which must fail
.PHONY: own-bad
own-bad:
	scripts/own/bad_inputs.sh

# Flat timing with the GDS's metal fill in the parasitics of both levels,
# against the same extraction without it. It runs apart from own, and
# own-fill-timing-bad must fail on the GDS before fill.
.PHONY: own-fill-timing own-fill-timing-bad
own-fill-timing:
	OWN_CHIP_DB=$(OWN_CHIP_FINAL) OWN_LANE_DB=$(OWN_LANE_DB) OWN_FILL_OUT=$(OWN)/fill scripts/own/fill_timing.sh

own-fill-timing-bad:
	@mkdir -p $(OWN)
	OWN_FILL_GDS=build/chip/final/uruk_chip_sealed.gds OWN_FILL_OUT=$(OWN)/fill_bad scripts/own/fill_timing.sh \
	  > $(OWN)/fill_bad.log 2>&1; test $$? -ne 0 && grep "^FAIL fill_timing: .* has no metal fill" $(OWN)/fill_bad.log
