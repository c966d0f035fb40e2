# Hand-off views of both levels from their final databases, with a manifest and checks by use

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work

# The chip and lane that the views are built from, with their releases and
# the sign-off runs and configuration that the checks read
HANDOFF_CHIP := $(CHIP)
HANDOFF_CHIP_RELEASE := 1.0
HANDOFF_CHIP_SIGNOFF := $(OWN_CHIP_SIGNOFF)
HANDOFF_CHIP_CONFIG := signoff/uruk_chip.toml
HANDOFF_LANE := $(LANE)
HANDOFF_LANE_RELEASE := 1.0
HANDOFF_LANE_SIGNOFF := $(OWN_LANE_SIGNOFF)
export HANDOFF_CHIP HANDOFF_CHIP_RELEASE HANDOFF_CHIP_SIGNOFF HANDOFF_CHIP_CONFIG HANDOFF_LANE HANDOFF_LANE_RELEASE \
  HANDOFF_LANE_SIGNOFF

HANDOFF_LEVELS := uruk_lane uruk_chip
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func scan

HANDOFF_DB_uruk_lane := $(HANDOFF_LANE)/final.odb
HANDOFF_DB_uruk_chip := $(HANDOFF_CHIP)/final.odb
HANDOFF_EXTRACTION_uruk_lane := $(HANDOFF_LANE)/final/uruk_lane.spef
HANDOFF_EXTRACTION_uruk_chip := $(HANDOFF_CHIP)/final/uruk_chip.spef
HANDOFF_SDC_uruk_lane := flow/lane/uruk_lane.sdc
HANDOFF_SDC_uruk_chip := flow/chip/uruk_chip.sdc
HANDOFF_SCALE_slow := 1.12
HANDOFF_SCALE_typ := 1
HANDOFF_SCALE_fast := 0.88

HANDOFF_VIEWS := $(HANDOFF)/gds/uruk_chip.gds $(HANDOFF)/gds/uruk_lane.gds \
  $(HANDOFF)/lef/uruk_chip.lef $(HANDOFF)/lef/uruk_lane.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef) \
    $(HANDOFF)/verilog/$(level).v $(HANDOFF)/verilog/$(level).pg.v \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc)) \
  $(HANDOFF)/clocks/uruk_chip_clocks.txt

.PHONY: handoff handoff-views handoff-check handoff-bad
handoff: handoff-views handoff-check
ifeq ($(HANDOFF_CHIP_RELEASE),1.0)
	$(MAKE) handoff-eco1
	$(MAKE) handoff-eco2
	$(MAKE) handoff-eco3
endif
handoff-views: $(HANDOFF)/MANIFEST.tsv
handoff-check: $(HANDOFF_WORK)/check/passed

# An OpenROAD session of the hand-off: $(1) script, $(2) log name, $(3) environment
define handoff_openroad
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	env $(3) timeout 3600 openroad -no_init -exit -threads $(THREADS) $(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }
endef

# GDS and the lane's views, as built
$(HANDOFF)/gds/uruk_chip.gds: $(HANDOFF_CHIP)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/gds/uruk_lane.gds: $(HANDOFF_LANE)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/lef/uruk_lane.lef: $(HANDOFF_LANE)/final/uruk_lane.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/lib/uruk_lane_%.lib: $(HANDOFF_LANE)/final/uruk_lane_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Chip outline and pad pins
$(HANDOFF)/lef/uruk_chip.lef: $(HANDOFF_DB_uruk_chip) flow/handoff/abstract.tcl
	$(call handoff_openroad,flow/handoff/abstract.tcl,abstract_uruk_chip,HANDOFF_DB=$< HANDOFF_OUT=$@)

# Netlists, SPEF of each corner and SDC of each mode
define handoff_level
$(HANDOFF)/verilog/$(1).v $(HANDOFF)/verilog/$(1).pg.v &: $(HANDOFF_DB_$(1)) flow/handoff/netlist.tcl
	$$(call handoff_openroad,flow/handoff/netlist.tcl,netlist_$(1),HANDOFF_DB=$(HANDOFF_DB_$(1)) \
	  HANDOFF_NETLIST=$(HANDOFF)/verilog/$(1).v HANDOFF_SUPPLY_NETLIST=$(HANDOFF)/verilog/$(1).pg.v)

$(HANDOFF)/spef/$(1)_%.spef: $(HANDOFF_DB_$(1)) flow/handoff/spef.sh
	flow/handoff/spef.sh $(HANDOFF_EXTRACTION_$(1)) $$@ $$(HANDOFF_SCALE_$$*)

$(HANDOFF)/sdc/$(1)_%.sdc: $(HANDOFF_DB_$(1)) $(HANDOFF)/spef/$(1)_slow.spef $(HANDOFF)/lib/uruk_lane_slow.lib \
  $(HANDOFF_SDC_$(1)) flow/handoff/constraints.tcl flow/common/views.tcl flow/chip/setup.tcl
	$$(call handoff_openroad,flow/handoff/constraints.tcl,constraints_$(1)_$$*,LANE_VIEWS=$(HANDOFF_LANE)/final \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_slow.spef \
	  HANDOFF_LANE_LIB=$(HANDOFF)/lib/uruk_lane_slow.lib HANDOFF_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_OUT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Chip timing model, one session a corner
$(HANDOFF)/lib/uruk_chip_%.lib: $(HANDOFF_DB_uruk_chip) $(HANDOFF)/spef/uruk_chip_%.spef $(HANDOFF)/lib/uruk_lane_%.lib \
  $(HANDOFF_SDC_uruk_chip) flow/handoff/timing_model.tcl flow/common/views.tcl flow/chip/setup.tcl
	$(call handoff_openroad,flow/handoff/timing_model.tcl,timing_model_uruk_chip_$*,LANE_VIEWS=$(HANDOFF_LANE)/final \
	  HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB_uruk_chip) HANDOFF_SPEF=$(HANDOFF)/spef/uruk_chip_$*.spef \
	  HANDOFF_LANE_LIB=$(HANDOFF)/lib/uruk_lane_$*.lib HANDOFF_SDC=$(HANDOFF_SDC_uruk_chip) HANDOFF_OUT=$@)

# Clock report, flat in both modes at slow and fast
$(HANDOFF)/clocks/uruk_chip_clocks.txt: $(HANDOFF_DB_uruk_lane) $(HANDOFF_DB_uruk_chip) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/verilog/$(level).v $(HANDOFF)/spef/$(level)_slow.spef \
    $(HANDOFF)/spef/$(level)_fast.spef) \
  flow/handoff/clocks.sh scripts/own/clocks.tcl scripts/own/flat_design.tcl $(HANDOFF_SDC_uruk_chip) \
  $(HANDOFF_SDC_uruk_lane)
	flow/handoff/clocks.sh $(HANDOFF) $@ $(HANDOFF_WORK)

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	$(PYTHON_EXE) flow/handoff/manifest.py $(HANDOFF)

# Checks by use: the lane's LEF and GDS against those that the chip's
# sign-off read, the SPEF against the sign-off runs' own, and the chip timed
# on the hand-off views against flat timing, which reads the sign-off runs'
# netlists and parasitics
HANDOFF_SIGNOFF_INPUTS := $(foreach run,$(HANDOFF_LANE_SIGNOFF) $(HANDOFF_CHIP_SIGNOFF),$(run)/layout/final.v \
  $(run)/parasitics/slow_1p08V_125C.spef $(run)/parasitics/typ_1p20V_25C.spef $(run)/parasitics/fast_1p32V_m40C.spef)

$(HANDOFF_WORK)/check/passed: $(HANDOFF_VIEWS) $(HANDOFF_SIGNOFF_INPUTS) $(HANDOFF_CHIP_CONFIG) \
  flow/handoff/check.py flow/handoff/slack.tcl flow/handoff/flat_timing.tcl flow/handoff/hierarchical_timing.tcl \
  scripts/own/flat_timing.sh scripts/own/flat_timing.tcl scripts/own/flat_design.tcl
	@rm -f $@
	$(PYTHON_EXE) flow/handoff/check.py $(HANDOFF) $(HANDOFF_WORK)/check
	touch $@

# The checks on bad inputs, each of which must fail
handoff-bad: $(HANDOFF)/MANIFEST.tsv
	flow/handoff/bad_inputs.sh $(HANDOFF) $(HANDOFF_WORK)/bad

# ECO 1: the chip from the ECO's final database and the lane as released,
# into folders of their own, checked against the ECO's sign-off run
HANDOFF_ECO1 := HANDOFF=build/handoff_eco1 HANDOFF_WORK=build/handoff_eco1_work HANDOFF_CHIP=$(ECO1) \
  HANDOFF_CHIP_RELEASE="ECO 1" HANDOFF_CHIP_SIGNOFF=$(ECO1_SIGNOFF_OUT) HANDOFF_CHIP_CONFIG=signoff/uruk_chip_eco1.toml

.PHONY: handoff-eco1 handoff-eco1-views handoff-eco1-check handoff-eco1-bad
handoff-eco1 handoff-eco1-views handoff-eco1-check handoff-eco1-bad:
	$(MAKE) $(subst -eco1,,$@) $(HANDOFF_ECO1)

# ECO 2: both levels from the ECO's final databases, into folders of their
# own, checked against the ECO's sign-off runs
HANDOFF_ECO2 := HANDOFF=build/handoff_eco2 HANDOFF_WORK=build/handoff_eco2_work HANDOFF_CHIP=$(ECO2_CHIP) \
  HANDOFF_CHIP_RELEASE="ECO 2" HANDOFF_CHIP_SIGNOFF=$(ECO2_CHIP_SIGNOFF_OUT) HANDOFF_CHIP_CONFIG=signoff/uruk_chip_eco2.toml \
  HANDOFF_LANE=$(ECO2_LANE) HANDOFF_LANE_RELEASE="ECO 2" HANDOFF_LANE_SIGNOFF=$(ECO2_LANE_SIGNOFF_OUT)

.PHONY: handoff-eco2 handoff-eco2-views handoff-eco2-check handoff-eco2-bad
handoff-eco2 handoff-eco2-views handoff-eco2-check handoff-eco2-bad:
	$(MAKE) $(subst -eco2,,$@) $(HANDOFF_ECO2)

# ECO 3: both levels from the ECO's final databases (the chip's with its
# ports on Metal5), the lane's new views too, into folders of their own,
# checked against the ECO's sign-off runs
HANDOFF_ECO3 := HANDOFF=build/handoff_eco3 HANDOFF_WORK=build/handoff_eco3_work HANDOFF_CHIP=$(ECO3_SIGNED) \
  HANDOFF_CHIP_RELEASE="ECO 3" HANDOFF_CHIP_SIGNOFF=$(ECO3_CHIP_SIGNOFF_OUT) HANDOFF_CHIP_CONFIG=signoff/uruk_chip_eco3.toml \
  HANDOFF_LANE=$(ECO3_LANE) HANDOFF_LANE_RELEASE="ECO 3" HANDOFF_LANE_SIGNOFF=$(ECO3_LANE_SIGNOFF_OUT)

.PHONY: handoff-eco3 handoff-eco3-views handoff-eco3-check handoff-eco3-bad
handoff-eco3 handoff-eco3-views handoff-eco3-check handoff-eco3-bad:
	$(MAKE) $(subst -eco3,,$@) $(HANDOFF_ECO3)
