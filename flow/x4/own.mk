# The project's own sign-off scripts on the derivative x4, for the targets
# that the signoff command does not measure. Each target fails on a miss and
# when its inputs are missing; make -k x4-own runs them all.

X4_OWN := build/x4/own
X4_OWN_LANE := build/x4/lane
X4_OWN_CHIP := build/x4/chip
X4_OWN_THREADS ?= 2
X4_OWN_TIMEOUT := timeout 1800
X4_OWN_OPENROAD := $(X4_OWN_TIMEOUT) openroad -no_init -exit -threads $(X4_OWN_THREADS)
X4_OWN_STA := $(X4_OWN_TIMEOUT) sta -no_init -no_splash -exit -threads $(X4_OWN_THREADS)
X4_OWN_LANE_DB ?= $(X4_OWN_LANE)/final.odb
X4_OWN_CHIP_DB ?= $(X4_OWN_CHIP)/final.odb
X4_OWN_CHIP_GDS ?= $(X4_OWN_CHIP)/final.gds
X4_OWN_CHIP_SEALED ?= $(X4_OWN_CHIP)/final/uruk_chip_x4_sealed.gds
X4_LANE_SIGNOFF_OUT ?= build/signoff/uruk_lane_x4_full
X4_CHIP_SIGNOFF_OUT ?= build/signoff/uruk_chip_x4_full

# Names, constraints and lane count of the derivative for the scripts,
# whose defaults are those of the 2-lane chip
X4_OWN_NAMES := OWN_LANE_NAME=uruk_lane_x4 OWN_CHIP_NAME=uruk_chip_x4 OWN_LANE_SDC=flow/x4/lane/uruk_lane_x4.sdc \
  OWN_CHIP_SDC=flow/x4/chip/uruk_chip_x4.sdc OWN_LANE_COUNT=4 OWN_THREADS=$(X4_OWN_THREADS)
X4_OWN_ENV := $(X4_OWN_NAMES) OWN_LANE_DB=$(X4_OWN_LANE_DB) OWN_CHIP_DB=$(X4_OWN_CHIP_DB) \
  OWN_LANE_SIGNOFF=$(X4_LANE_SIGNOFF_OUT) OWN_CHIP_SIGNOFF=$(X4_CHIP_SIGNOFF_OUT)

# Sign-off's clock-pin slew limit at the typical corner (clock_slew_ps of
# the kit), here held at every pin of the flat clock tree. The SDCs set no
# limit of their own on clock paths, so the slow and fast corners are
# reported only.
X4_OWN_CLOCK_SLEW_NS := 0.150
X4_OWN_WORKLOAD_TESTS := workload t16_l32

.PHONY: x4-own x4-own-lane x4-own-timing x4-own-timing-lane x4-own-timing-chip x4-own-clocks x4-own-clock-slew \
  x4-own-clock-slew-lane x4-own-clock-slew-chip x4-own-area x4-own-area-lane x4-own-area-chip x4-own-scan \
  x4-own-fourstate x4-own-tm2 x4-own-fill x4-own-fill-bad \
  x4-own-workload
x4-own: x4-own-timing x4-own-clocks x4-own-clock-slew x4-own-area x4-own-scan x4-own-fourstate \
  x4-own-tm2 x4-own-fill x4-own-workload
x4-own-lane: x4-own-timing-lane x4-own-clocks-lane-func x4-own-clocks-lane-scan x4-own-clock-slew-lane \
  x4-own-area-lane
x4-own-timing: x4-own-timing-lane x4-own-timing-chip
x4-own-clock-slew: x4-own-clock-slew-lane x4-own-clock-slew-chip
x4-own-area: x4-own-area-lane x4-own-area-chip

# Flat timing in both modes at the slow and fast corners, the chip with its
# four lanes linked
x4-own-timing-lane x4-own-timing-chip: x4-own-timing-%:
	$(X4_OWN_ENV) OWN_OUT=$(X4_OWN)/timing scripts/own/flat_timing.sh uruk_$*_x4

# Clock insertion, skew and the hand-off report, flat at the slow corner
# in each mode
X4_OWN_CLOCKS := lane-func lane-scan chip-func chip-scan
.PHONY: $(addprefix x4-own-clocks-,$(X4_OWN_CLOCKS))
x4-own-clocks: $(addprefix x4-own-clocks-,$(X4_OWN_CLOCKS))
$(addprefix x4-own-clocks-,$(X4_OWN_CLOCKS)): x4-own-clocks-%:
	@mkdir -p $(X4_OWN)/clocks/$*
	OWN_LEVEL=uruk_$(word 1,$(subst -, ,$*))_x4 OWN_MODE=$(word 2,$(subst -, ,$*)) $(X4_OWN_ENV) \
	  OWN_OUT=$(X4_OWN)/clocks/$* $(X4_OWN_STA) scripts/own/clocks.tcl > $(X4_OWN)/clocks/$*.log 2>&1 \
	  || { $(call own_failed,$(X4_OWN)/clocks/$*.log,clocks x4 $*); }
	@grep -E "^(PASS|FAIL)" $(X4_OWN)/clocks/$*.log
	@cat $(X4_OWN)/clocks/$*/uruk_$(word 1,$(subst -, ,$*))_x4_handoff.txt

# Slew at every pin of the flat clock tree, in each mode at each corner
x4-own-clock-slew-lane x4-own-clock-slew-chip: x4-own-clock-slew-%:
	@mkdir -p $(X4_OWN)/clock_slew
	@failed=0; for mode in func scan; do for corner in slow typ fast; do \
	  log=$(X4_OWN)/clock_slew/uruk_$*_x4_$${mode}_$$corner.log; \
	  limit=$$([ $$corner = typ ] && echo $(X4_OWN_CLOCK_SLEW_NS) || echo none); \
	  echo "clocks.tcl uruk_$*_x4 $$mode $$corner, slew limit $$limit"; \
	  OWN_LEVEL=uruk_$*_x4 OWN_MODE=$$mode OWN_CORNER=$$corner OWN_REPORT_ONLY=1 OWN_SLEW_LIMIT=$$limit \
	    $(X4_OWN_ENV) OWN_OUT=$(X4_OWN)/clock_slew $(X4_OWN_STA) scripts/own/clocks.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE) clock_slew" $$log; \
	  if [ $$status -ne 0 ] || ! grep -qE "^(PASS|NOTE) clock_slew" $$log; then \
	    failed=1; \
	    grep -q "^FAIL clock_slew" $$log \
	      || echo "FAIL clock_slew uruk_$*_x4 $$mode $$corner: could not run: $$(grep -m1 '^Error' $$log || echo 'no verdict')"; \
	  fi; \
	done; done; exit $$failed

# Hold-buffer area and utilization, the chip's flat with its four lanes
x4-own-area-lane:
	@mkdir -p $(X4_OWN)/area
	OWN_DB=$(X4_OWN_LANE_DB) $(X4_OWN_NAMES) OWN_OUT=$(X4_OWN)/area $(X4_OWN_OPENROAD) scripts/own/area.tcl \
	  > $(X4_OWN)/area/uruk_lane_x4.log 2>&1 || { $(call own_failed,$(X4_OWN)/area/uruk_lane_x4.log,area x4 lane); }
	@grep -E "^(PASS|FAIL|NOTE)" $(X4_OWN)/area/uruk_lane_x4.log

x4-own-area-chip:
	@mkdir -p $(X4_OWN)/area
	OWN_DB=$(X4_OWN_CHIP_DB) OWN_LANE_DB=$(X4_OWN_LANE_DB) $(X4_OWN_NAMES) OWN_OUT=$(X4_OWN)/area \
	  $(X4_OWN_OPENROAD) scripts/own/area.tcl > $(X4_OWN)/area/uruk_chip_x4.log 2>&1 \
	  || { $(call own_failed,$(X4_OWN)/area/uruk_chip_x4.log,area x4 chip); }
	@grep -E "^(PASS|FAIL|NOTE)" $(X4_OWN)/area/uruk_chip_x4.log

# Scan shift through both chains, and the chain rules: lane k on chain k mod 2
x4-own-scan:
	$(X4_OWN_NAMES) OWN_CHIP_DB=$(X4_OWN_CHIP_DB) OWN_LANE_DB=$(X4_OWN_LANE_DB) OWN_BUILD=$(X4_OWN)/scan \
	  scripts/own/scan_shift.sh

# Four-state reset check of the derivative's RTL with its own bench copy,
# which works under build/x4
x4-own-fourstate: x4-rtl x4-tb
	build/x4/tb/fourstate_run.sh $(abspath build/x4/rtl)

# TopMetal2 spacing (TM2.bR) of the routed chip's grid, ring and pad straps,
# from the floorplan check, whose other verdicts are CI's and judged there.
# The lane's grid ends on TopMetal1.
x4-own-tm2:
	@mkdir -p $(X4_OWN)/tm2
	@for path in $(X4_OWN_CHIP_DB) $(X4_OWN_LANE_DB); do \
	  [ -f $$path ] || { echo "FAIL topmetal2_spacing uruk_chip_x4: $$path does not exist"; exit 1; }; done
	-CHECK_DB=$(X4_OWN_CHIP_DB) LANE_DB=$(X4_OWN_LANE_DB) $(X4_OWN_OPENROAD) flow/x4/chip/check_floorplan.tcl \
	  > $(X4_OWN)/tm2/uruk_chip_x4.log 2>&1
	@awk '/^(PASS|FAIL) topmetal2_spacing/ { on = 1; print; next } on && /^     / { print; next } { on = 0 }' \
	  $(X4_OWN)/tm2/uruk_chip_x4.log
	@log=$(X4_OWN)/tm2/uruk_chip_x4.log; grep -q "^PASS topmetal2_spacing" $$log || { grep -q "^FAIL topmetal2_spacing" $$log \
	  || echo "FAIL topmetal2_spacing uruk_chip_x4: could not run: $$(grep -m1 '^Error' $$log || echo 'no verdict')"; exit 1; }

# Flat timing with the GDS's metal fill in the parasitics of both levels,
# against the same extraction without it; x4-own-fill-bad must fail on the
# GDS before fill
x4-own-fill:
	$(X4_OWN_ENV) OWN_FILL_GDS=$(X4_OWN_CHIP_GDS) OWN_FILL_OUT=$(X4_OWN)/fill OWN_FILL_JOBS=$(X4_OWN_THREADS) \
	  scripts/own/fill_timing.sh

x4-own-fill-bad:
	@mkdir -p $(X4_OWN)
	$(X4_OWN_ENV) OWN_FILL_GDS=$(X4_OWN_CHIP_SEALED) OWN_FILL_OUT=$(X4_OWN)/fill_bad OWN_FILL_JOBS=$(X4_OWN_THREADS) \
	  scripts/own/fill_timing.sh > $(X4_OWN)/fill_bad.log 2>&1; \
	  test $$? -ne 0 && grep "^FAIL fill_timing: .* has no metal fill" $(X4_OWN)/fill_bad.log

# The workload and the T = 16 workload on the final netlists of both levels
# and on the RTL, through the derivative's bench
x4-own-workload: x4-rtl x4-tb
	for test in $(X4_OWN_WORKLOAD_TESTS); do \
	  OWN_CHIP_NETLIST=$(X4_OWN_CHIP)/final/uruk_chip_x4.v OWN_LANE_NETLIST=$(X4_OWN_LANE)/final/uruk_lane_x4.v \
	    OWN_BENCH_DIR=build/x4/tb OWN_DESIGN=designs/uruk_chip_x4.json OWN_THREADS=$(X4_OWN_THREADS) \
	    OWN_TEST=$$test OWN_BUILD=$(X4_OWN)/workload_$$test scripts/own/workload_netlist.sh || exit 1; \
	done
