# ECO 3 on release 1.2: clock gates in front of the registers that hold
# their value for most cycles, for power. The RTL and bench changes are
# patches in eco/eco3, applied on top of ECO 1's and ECO 2's to copies under
# build/eco3. The lane starts from ECO 2's final lane and the chip from ECO
# 2's final chip; neither is rebuilt from synthesis or placement.

ECO3 := build/eco3
ECO3_RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: eco3-rtl eco3-tb
eco3-rtl: $(ECO3)/rtl.stamp
eco3-tb: $(ECO3)/tb.stamp

# Patched copies of the RTL and the bench
$(ECO3)/rtl.hash: FORCE
	@$(STAGE_HASH) $@ $(ECO3_RTL_FILES) eco/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch

$(ECO3)/rtl.stamp: $(ECO3)/rtl.hash
	rm -rf $(ECO3)/rtl
	mkdir -p $(ECO3)
	cp -r rtl $(ECO3)/rtl
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/eco2/rtl.patch
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/eco3/rtl.patch
	touch $@

ECO3_TB_FILES := $(shell find tb -type f | sort)

$(ECO3)/tb.hash: FORCE
	@$(STAGE_HASH) $@ $(ECO3_TB_FILES) eco/tb.patch eco/eco2/tb.patch eco/eco2/unit.patch eco/eco3/tb.patch \
	  eco/eco3/unit.patch

$(ECO3)/tb.stamp: $(ECO3)/tb.hash
	rm -rf $(ECO3)/tb
	mkdir -p $(ECO3)
	cp -r tb $(ECO3)/tb
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/tb.patch
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/eco2/tb.patch
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/eco2/unit.patch
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/eco3/tb.patch
	patch -s -d $(ECO3) -p1 --no-backup-if-mismatch < eco/eco3/unit.patch
	touch $@

# ---------------------------------------------------------------------------
# Lane: synthesis of the patched RTL as the 1.0 lane's, then the patch on
# ECO 2's final lane

ECO3_LANE := $(ECO3)/lane
ECO3_LANE_ORFS := $(ECO3)/lane_flow
ECO3_LANE_RTL = $(addprefix $(PROJECT_ROOT)/$(ECO3)/,$(shell python3 -c \
  'import json; print(*json.load(open("designs/uruk_lane.json"))["files"])'))

.PHONY: eco3-lane-synth
eco3-lane-synth: $(ECO3_LANE)/synth.v

$(ECO3_LANE)/synth.hash: $(ECO3)/rtl.stamp FORCE
	@mkdir -p $(ECO3_LANE)
	@$(STAGE_HASH) $@ $(patsubst $(PROJECT_ROOT)/%,%,$(ECO3_LANE_RTL)) flow/lane/config.mk flow/lane/uruk_lane.sdc

$(ECO3_LANE)/synth.v: $(ECO3_LANE)/synth.hash
	@mkdir -p $(ECO3_LANE)/logs $(ECO3_LANE)/reports
	/usr/bin/time -f "synth %e s" -a -o $(ECO3_LANE)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(ECO3_LANE_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  LANE_RTL="$(ECO3_LANE_RTL)" clean_synth synth > $(ECO3_LANE)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(ECO3_LANE)/logs/synth.log; exit 1; }
	cp $(ECO3_LANE_ORFS)/reports/ihp-sg13g2/uruk_lane/base/synth_stat.txt $(ECO3_LANE)/reports/synth_stat.txt
	cp $(ECO3_LANE_ORFS)/results/ihp-sg13g2/uruk_lane/base/1_2_yosys.v $@

ECO3_LANE_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: eco3-lane-cones eco3-lane-patch eco3-lane-formal
eco3-lane-cones: $(ECO3_LANE)/edits.tcl
eco3-lane-patch: $(ECO3_LANE)/patch.odb

$(ECO3_LANE)/cones.hash: $(ECO3_LANE)/synth.v $(ECO2_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/cones.py $(ECO3_LANE)/synth.v $(ECO2_LANE)/final/uruk_lane.v $(ECO2_LANE)/final.def

$(ECO3_LANE)/edits.tcl: $(ECO3_LANE)/cones.hash
	@mkdir -p $(ECO3_LANE)/reports $(ECO3_LANE)/logs
	/usr/bin/time -f "cones %e s" -a -o $(ECO3_LANE)/logs/times.txt \
	  python3 flow/eco3/cones.py --prefix eco3 --new $(ECO3_LANE)/synth.v --old $(ECO2_LANE)/final/uruk_lane.v \
	  --def $(ECO2_LANE)/final.def --lib $(ECO3_LANE_LIBS) \
	  --tcl $@.tmp --report $(ECO3_LANE)/reports/cones.txt --cut $(ECO3_LANE)/cut > $(ECO3_LANE)/logs/cones.log 2>&1 \
	  || { tail -n 20 $(ECO3_LANE)/logs/cones.log; exit 1; }
	mv $@.tmp $@

eco3-lane-formal: $(ECO3_LANE)/reports/cut_proof.txt
$(ECO3_LANE)/reports/cut_proof.txt: $(ECO3_LANE)/edits.tcl flow/eco1/cut_proof.sh
	bash flow/eco1/cut_proof.sh $(ECO3_LANE)/cut $@

$(ECO3_LANE)/patch.hash: $(ECO3_LANE)/edits.tcl $(ECO2_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/lane_patch.tcl flow/eco3/gates.tcl flow/eco2/edit.tcl $(LANE_COMMON) $(ECO3_LANE)/edits.tcl \
	  $(ECO2_LANE)/final.odb

$(ECO3_LANE)/patch.odb: $(ECO3_LANE)/patch.hash
	$(call openroad_stage,eco3/lane,flow/eco3/lane_patch.tcl,patch,ECO3_EDITS=$(ECO3_LANE)/edits.tcl,8)

# Final database, GDS and the lane's views for the top, as the 1.0 lane's
ECO3_LANE_VIEWS := $(ECO3_LANE)/final/uruk_lane.lef $(ECO3_LANE)/final/uruk_lane_slow.lib \
  $(ECO3_LANE)/final/uruk_lane_typ.lib $(ECO3_LANE)/final/uruk_lane_fast.lib
.PHONY: eco3-lane-final eco3-lane-views
eco3-lane-final: $(ECO3_LANE)/final.gds $(ECO3_LANE_VIEWS)
eco3-lane-views: $(ECO3_LANE_VIEWS)

$(ECO3_LANE)/final.hash: $(ECO3_LANE)/patch.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/lane_final.tcl $(LANE_COMMON) $(ECO3_LANE)/patch.odb

$(ECO3_LANE)/final.odb: $(ECO3_LANE)/final.hash
	$(call openroad_stage,eco3/lane,flow/eco3/lane_final.tcl,final)

$(ECO3_LANE)/stream.hash: $(ECO3_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/lane_stream.sh $(ECO3_LANE)/final.def

$(ECO3_LANE)/final.gds: $(ECO3_LANE)/stream.hash
	@flock $(ECO3_LANE)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of the ECO 3 lane"; \
	  /usr/bin/time -f "stream %e s" -a -o $(ECO3_LANE)/logs/times.txt \
	  flow/eco3/lane_stream.sh > $(ECO3_LANE)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(ECO3_LANE)/logs/stream.log; exit 1; }'

$(ECO3_LANE)/views.hash: $(ECO3_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/lane_abstract.tcl flow/eco3/lane_view.tcl $(LANE_COMMON) $(ECO3_LANE)/final.odb

$(ECO3_LANE)/final/uruk_lane.lef: $(ECO3_LANE)/views.hash
	$(call openroad_stage,eco3/lane,flow/eco3/lane_abstract.tcl,abstract)

$(ECO3_LANE)/final/uruk_lane_%.lib: $(ECO3_LANE)/views.hash
	$(call openroad_stage,eco3/lane,flow/eco3/lane_view.tcl,view_$*,VIEW_CORNER=$*)

# ---------------------------------------------------------------------------
# Chip: synthesis of the patched RTL on the ECO 3 lane's views, then the
# patch on ECO 2's final chip

ECO3_CHIP := $(ECO3)/chip
# The chip that is signed off: ECO 3's with its ports on Metal5
# (flow/eco3_ports/ports.mk)
ECO3_SIGNED := $(ECO3)/ports
ECO3_CHIP_ORFS := $(ECO3)/chip_flow
ECO3_CHIP_RTL = $(addprefix $(PROJECT_ROOT)/$(ECO3)/,$(filter-out rtl/uruk_lane.sv rtl/lane_%.sv,$(ECO3_RTL_FILES)))
ECO3_CHIP_ENV := LANE_VIEWS=$(ECO3_LANE)/final
ECO3_START := $(ECO2_CHIP)/final.odb

.PHONY: eco3-chip-synth eco3-chip-cones eco3-chip-patch eco3-chip-formal
eco3-chip-synth: $(ECO3_CHIP)/synth.v
eco3-chip-cones: $(ECO3_CHIP)/edits.tcl
eco3-chip-patch: $(ECO3_CHIP)/patch.odb

$(ECO3_CHIP)/synth.hash: $(ECO3)/rtl.stamp $(ECO3_LANE_VIEWS) FORCE
	@mkdir -p $(ECO3_CHIP)
	@$(STAGE_HASH) $@ $(patsubst $(PROJECT_ROOT)/%,%,$(ECO3_CHIP_RTL)) flow/chip/config.mk $(ECO3_LANE_VIEWS)

$(ECO3_CHIP)/synth.v: $(ECO3_CHIP)/synth.hash
	@mkdir -p $(ECO3_CHIP)/logs $(ECO3_CHIP)/reports
	/usr/bin/time -f "synth %e s" -a -o $(ECO3_CHIP)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/chip/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(ECO3_CHIP_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  CHIP_RTL="$(ECO3_CHIP_RTL)" LANE_VIEWS=$(abspath $(ECO3_LANE)/final) clean_synth synth \
	  > $(ECO3_CHIP)/logs/synth.log 2>&1 || { tail -n 40 $(ECO3_CHIP)/logs/synth.log; exit 1; }
	cp $(ECO3_CHIP_ORFS)/reports/ihp-sg13g2/uruk_chip/base/synth_stat.txt $(ECO3_CHIP)/reports/synth_stat.txt
	cp $(ECO3_CHIP_ORFS)/results/ihp-sg13g2/uruk_chip/base/1_2_yosys.v $@

ECO3_CHIP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(SRAMS_ALL),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) \
  $(ECO3_LANE)/final/uruk_lane_typ.lib

$(ECO3_CHIP)/cones.hash: $(ECO3_CHIP)/synth.v $(ECO3_START) FORCE
	@$(STAGE_HASH) $@ flow/eco3/cones.py eco/eco3/vectors.txt $(ECO3_CHIP)/synth.v \
	  $(ECO2_CHIP)/final/uruk_chip.v \
	  $(ECO2_CHIP)/final.def $(ECO3_LANE)/final/uruk_lane_typ.lib

$(ECO3_CHIP)/edits.tcl: $(ECO3_CHIP)/cones.hash
	@mkdir -p $(ECO3_CHIP)/reports $(ECO3_CHIP)/logs
	/usr/bin/time -f "cones %e s" -a -o $(ECO3_CHIP)/logs/times.txt \
	  python3 flow/eco3/cones.py --prefix eco3 --new $(ECO3_CHIP)/synth.v --old $(ECO2_CHIP)/final/uruk_chip.v \
	  --def $(ECO2_CHIP)/final.def --lib $(ECO3_CHIP_LIBS) --ignore $(ECO1_SCAN_ENDPOINTS) --vectors eco/eco3/vectors.txt \
	  --words 2048 \
	  --tcl $@.tmp --report $(ECO3_CHIP)/reports/cones.txt --cut $(ECO3_CHIP)/cut > $(ECO3_CHIP)/logs/cones.log 2>&1 \
	  || { tail -n 20 $(ECO3_CHIP)/logs/cones.log; exit 1; }
	mv $@.tmp $@

eco3-chip-formal: $(ECO3_CHIP)/reports/cut_proof.txt
$(ECO3_CHIP)/reports/cut_proof.txt: $(ECO3_CHIP)/edits.tcl flow/eco1/cut_proof.sh
	bash flow/eco1/cut_proof.sh $(ECO3_CHIP)/cut $@

$(ECO3_CHIP)/patch.hash: $(ECO3_CHIP)/edits.tcl $(ECO3_LANE_VIEWS) FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_patch.tcl flow/eco3/gates.tcl flow/eco2/edit.tcl $(ECO3_CHIP)/edits.tcl $(CHIP_ROUTED_COMMON) \
	  $(ECO3_START) $(ECO3_LANE_VIEWS)

$(ECO3_CHIP)/patch.odb: $(ECO3_CHIP)/patch.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_patch.tcl,patch,$(ECO3_CHIP_ENV) ECO3_START=$(ECO3_START) ECO3_EDITS=$(ECO3_CHIP)/edits.tcl,8)

# Setup and hold on the patch's extraction, in function and then in scan shift
.PHONY: eco3-chip-repair eco3-chip-final
eco3-chip-repair: $(ECO3_CHIP)/repair.odb

$(ECO3_CHIP)/repair_func.hash: $(ECO3_CHIP)/patch.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_repair.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/patch.odb

$(ECO3_CHIP)/repair_func.odb: $(ECO3_CHIP)/repair_func.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_repair.tcl,repair_func,$(ECO3_CHIP_ENV) ECO3_MODE=func,8)

$(ECO3_CHIP)/repair.hash: $(ECO3_CHIP)/repair_func.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_repair.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/repair_func.odb

$(ECO3_CHIP)/repair.odb: $(ECO3_CHIP)/repair.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_repair.tcl,repair_scan,$(ECO3_CHIP_ENV) ECO3_MODE=scan,8)

# A timing round on the repaired database, with the start cells on the
# failing paths free to take a larger size
$(ECO3_CHIP)/reports/start_cells.txt: $(ECO3_START)
	@mkdir -p $(ECO3_CHIP)/reports
	awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" {print $$2}' $(ECO2_CHIP)/final.def > $@.tmp
	mv $@.tmp $@

$(ECO3_CHIP)/timing1.hash: $(ECO3_CHIP)/repair.odb $(ECO3_CHIP)/reports/start_cells.txt FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_timing.tcl flow/eco3/keep_places.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/repair.odb \
	  $(ECO3_CHIP)/reports/start_cells.txt

$(ECO3_CHIP)/timing1.odb: $(ECO3_CHIP)/timing1.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_timing.tcl,timing1,$(ECO3_CHIP_ENV) ECO3_ROUND=1,8)

$(ECO3_CHIP)/timing.hash: $(ECO3_CHIP)/timing1.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_timing.tcl flow/eco3/keep_places.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/timing1.odb \
	  $(ECO3_CHIP)/reports/start_cells.txt

$(ECO3_CHIP)/timing.odb: $(ECO3_CHIP)/timing.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_timing.tcl,timing2,$(ECO3_CHIP_ENV) ECO3_ROUND=2,8)

$(ECO3_CHIP)/unchain.hash: $(ECO3_CHIP)/timing.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_unchain.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/timing.odb \
	  $(ECO3_CHIP)/reports/start_cells.txt

$(ECO3_CHIP)/unchain.odb: $(ECO3_CHIP)/unchain.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_unchain.tcl,unchain,$(ECO3_CHIP_ENV),8)

$(ECO3_CHIP)/slew.hash: $(ECO3_CHIP)/unchain.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_slew.tcl flow/eco3/keep_places.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) \
	  $(ECO3_CHIP)/unchain.odb $(ECO3_CHIP)/reports/start_cells.txt

$(ECO3_CHIP)/slew.odb: $(ECO3_CHIP)/slew.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_slew.tcl,slew,$(ECO3_CHIP_ENV),8)

$(ECO3_CHIP)/split.hash: $(ECO3_CHIP)/slew.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_split.tcl flow/eco3/clock_slews.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) \
	  $(ECO3_CHIP)/slew.odb $(ECO3_LANE_VIEWS)

$(ECO3_CHIP)/split.odb: $(ECO3_CHIP)/split.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_split.tcl,split,$(ECO3_CHIP_ENV),8)

# 600 um2, 0.0145% of the core, takes the flat utilization from 53.0035% to
# about 52.989%, where the patch alone had left it
$(ECO3_CHIP)/payback.hash: $(ECO3_CHIP)/split.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_payback.tcl flow/eco2/edit.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) \
	  $(ECO3_CHIP)/split.odb $(ECO3_CHIP)/reports/start_cells.txt

$(ECO3_CHIP)/payback.odb: $(ECO3_CHIP)/payback.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_payback.tcl,payback,$(ECO3_CHIP_ENV) ECO3_PAYBACK_UM2=600 ECO3_PAYBACK_CELLS=170,8)

$(ECO3_CHIP)/final.hash: $(ECO3_CHIP)/payback.odb FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_final.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/payback.odb

$(ECO3_CHIP)/final.odb: $(ECO3_CHIP)/final.hash
	$(call openroad_stage,eco3/chip,flow/eco3/chip_final.tcl,final,$(ECO3_CHIP_ENV))

$(ECO3_CHIP)/stream.hash: $(ECO3_CHIP)/final.odb $(ECO3_LANE)/final.gds FORCE
	@$(STAGE_HASH) $@ flow/eco3/chip_stream.sh flow/chip/seal_ring.py flow/chip/fill.py $(ECO3_CHIP)/final.def \
	  $(ECO3_LANE)/final.gds flow/chip/critical_nets.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/final.odb \
	  $(ECO3_CHIP)/final/uruk_chip.spef

$(ECO3_CHIP)/final.gds: $(ECO3_CHIP)/stream.hash
	@flock $(ECO3_CHIP)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of the ECO 3 chip"; \
	  /usr/bin/time -f "stream %e s" -a -o $(ECO3_CHIP)/logs/times.txt \
	  flow/eco3/chip_stream.sh > $(ECO3_CHIP)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(ECO3_CHIP)/logs/stream.log; exit 1; }'

eco3-chip-final: $(ECO3_CHIP)/final.gds

.PHONY: eco3
eco3: eco3-lane-final eco3-lane-formal eco3-chip-final eco3-chip-formal

# The committed [frozen] tables must be these patches'
.PHONY: eco3-frozen
eco3-frozen: $(ECO3_LANE)/patch.odb $(ECO3_CHIP)/split.odb $(ECO3_SIGNED)/final.odb flow/eco3/frozen.py
	@mkdir -p $(ECO3)/reports
	python3 flow/eco3/frozen.py uruk_lane $(ECO2_LANE)/final.odb $(ECO3_LANE)/reports/cones.txt $(ECO3_LANE)/edits.tcl \
	  $(ECO3_LANE)/reports/gates.txt > $(ECO3)/reports/uruk_lane_eco3.frozen.toml
	python3 flow/eco3/frozen.py uruk_chip $(ECO3_START) $(ECO3_CHIP)/reports/cones.txt $(ECO3_CHIP)/edits.tcl \
	  $(ECO3_CHIP)/reports/gates.txt $(ECO3_CHIP)/reports/split.txt $(ECO3_SIGNED)/reports/ports.txt \
	  > $(ECO3)/reports/uruk_chip_eco3.frozen.toml
	@for level in uruk_lane uruk_chip; do \
	  cmp -s $(ECO3)/reports/$${level}_eco3.frozen.toml signoff/$${level}_eco3.frozen.toml \
	  || { diff $(ECO3)/reports/$${level}_eco3.frozen.toml signoff/$${level}_eco3.frozen.toml | head -20; \
	       echo "eco3-frozen: signoff/$${level}_eco3.frozen.toml is not this patch's; write it again with flow/eco3/frozen.py"; \
	       exit 1; }; done

# ---------------------------------------------------------------------------
# The ECO's whole sign-off of both levels with --record, then every own
# check on its layout

ECO3_LANE_SIGNOFF_OUT := build/signoff/uruk_lane_eco3_full
ECO3_CHIP_SIGNOFF_OUT := build/signoff/uruk_chip_eco3_full
ECO3_OWN := build/own_eco3
ECO3_OWN_ENV := OWN_LANE_DB=$(ECO3_LANE)/final.odb OWN_LANE_SIGNOFF=$(ECO3_LANE_SIGNOFF_OUT) \
  OWN_CHIP_SIGNOFF=$(ECO3_CHIP_SIGNOFF_OUT)
ECO3_WORKLOAD_TESTS := workload t16_l32

.PHONY: eco3-signoff eco3-own eco3-own-scan eco3-own-area eco3-own-area-lane eco3-own-clocks eco3-own-clocks-scan \
  eco3-own-timing eco3-own-timing-lane eco3-own-workload eco3-own-bench10 eco3-own-bench-eco1 \
  eco3-own-fourstate eco3-own-fill-timing eco3-own-bench-eco2
eco3-signoff: eco3 eco3-tb
	signoff run signoff/uruk_lane_eco3.toml -j 6 --record --out $(ECO3_LANE_SIGNOFF_OUT)
	signoff run signoff/uruk_chip_eco3.toml -j 6 --record --out $(ECO3_CHIP_SIGNOFF_OUT)
	$(MAKE) -k eco3-own

eco3-own: eco3-own-scan eco3-own-area eco3-own-area-lane eco3-own-clocks eco3-own-clocks-scan eco3-own-timing \
  eco3-own-timing-lane eco3-own-workload eco3-own-bench10 eco3-own-bench-eco1 eco3-own-bench-eco2 \
  eco3-own-fourstate eco3-rtl-equiv eco3-lane-formal eco3-chip-formal eco3-frozen

eco3-own-scan:
	OWN_CHIP_DB=$(ECO3_SIGNED)/final.odb OWN_LANE_DB=$(ECO3_LANE)/final.odb OWN_BUILD=$(ECO3_OWN)/scan \
	  scripts/own/scan_shift.sh

eco3-own-area:
	@mkdir -p $(ECO3_OWN)/area
	OWN_DB=$(ECO3_SIGNED)/final.odb OWN_LANE_DB=$(ECO3_LANE)/final.odb $(OWN_OPENROAD) scripts/own/area.tcl \
	  > $(ECO3_OWN)/area/uruk_chip.log 2>&1 || { $(call own_failed,$(ECO3_OWN)/area/uruk_chip.log,area eco3); }
	@grep -E "^(PASS|FAIL|NOTE)" $(ECO3_OWN)/area/uruk_chip.log

eco3-own-area-lane:
	@mkdir -p $(ECO3_OWN)/area
	OWN_DB=$(ECO3_LANE)/final.odb $(OWN_OPENROAD) scripts/own/area.tcl \
	  > $(ECO3_OWN)/area/uruk_lane.log 2>&1 || { $(call own_failed,$(ECO3_OWN)/area/uruk_lane.log,area eco3 lane); }
	@grep -E "^(PASS|FAIL|NOTE)" $(ECO3_OWN)/area/uruk_lane.log

eco3-own-clocks:
	@mkdir -p $(ECO3_OWN)/clocks
	OWN_LEVEL=uruk_chip OWN_CHIP_DB=$(ECO3_SIGNED)/final.odb $(ECO3_OWN_ENV) OWN_OUT=$(ECO3_OWN)/clocks \
	  $(OWN_STA) scripts/own/clocks.tcl > $(ECO3_OWN)/clocks/uruk_chip.log 2>&1 \
	  || { $(call own_failed,$(ECO3_OWN)/clocks/uruk_chip.log,clocks eco3); }
	@grep -E "^(PASS|FAIL)" $(ECO3_OWN)/clocks/uruk_chip.log
	@cat $(ECO3_OWN)/clocks/uruk_chip_handoff.txt

eco3-own-clocks-scan:
	@mkdir -p $(ECO3_OWN)/clocks_scan
	OWN_LEVEL=uruk_chip OWN_MODE=scan OWN_CHIP_DB=$(ECO3_SIGNED)/final.odb $(ECO3_OWN_ENV) \
	  OWN_OUT=$(ECO3_OWN)/clocks_scan $(OWN_STA) scripts/own/clocks.tcl > $(ECO3_OWN)/clocks_scan/uruk_chip.log 2>&1 \
	  || { $(call own_failed,$(ECO3_OWN)/clocks_scan/uruk_chip.log,clocks eco3 scan); }
	@grep -E "^(PASS|FAIL)" $(ECO3_OWN)/clocks_scan/uruk_chip.log
	@cat $(ECO3_OWN)/clocks_scan/uruk_chip_handoff.txt

eco3-own-timing:
	OWN_CHIP_DB=$(ECO3_SIGNED)/final.odb $(ECO3_OWN_ENV) OWN_OUT=$(ECO3_OWN)/timing scripts/own/flat_timing.sh uruk_chip

eco3-own-timing-lane:
	$(ECO3_OWN_ENV) OWN_OUT=$(ECO3_OWN)/timing scripts/own/flat_timing.sh uruk_lane

eco3-own-workload: eco3-rtl eco3-tb
	for test in $(ECO3_WORKLOAD_TESTS); do \
	  OWN_CHIP_NETLIST=$(ECO3_SIGNED)/final/uruk_chip.v OWN_LANE_NETLIST=$(ECO3_LANE)/final/uruk_lane.v \
	    OWN_BENCH_DIR=$(ECO3)/tb OWN_DESIGN=designs/uruk_chip_eco3.json \
	    OWN_TEST=$$test OWN_BUILD=$(ECO3_OWN)/workload_$$test scripts/own/workload_netlist.sh || exit 1; \
	done

# The 1.0 bench, ECO 1's and ECO 2's as they stand, their twelve runs each
# on ECO 3's final netlists and on its RTL
eco3-own-bench10: eco3-rtl
	@mkdir -p $(ECO3_OWN)/bench10
	python3 -c "import json; print(*json.load(open('designs/uruk_chip.json'))['bench']['plusargs'], sep='\n')" \
	  > $(ECO3_OWN)/bench10/runs.txt
	OWN_CHIP_NETLIST=$(ECO3_SIGNED)/final/uruk_chip.v OWN_LANE_NETLIST=$(ECO3_LANE)/final/uruk_lane.v \
	  OWN_BENCH_DIR=tb OWN_DESIGN=designs/uruk_chip_eco3.json \
	  OWN_RUNS=$(ECO3_OWN)/bench10/runs.txt OWN_BUILD=$(ECO3_OWN)/bench10 scripts/own/workload_netlist.sh

eco3-own-bench-eco1: eco3-rtl eco1-tb
	@mkdir -p $(ECO3_OWN)/bench_eco1
	python3 -c "import json; print(*json.load(open('designs/uruk_chip_eco1.json'))['bench']['plusargs'], sep='\n')" \
	  > $(ECO3_OWN)/bench_eco1/runs.txt
	OWN_CHIP_NETLIST=$(ECO3_SIGNED)/final/uruk_chip.v OWN_LANE_NETLIST=$(ECO3_LANE)/final/uruk_lane.v \
	  OWN_BENCH_DIR=$(ECO1)/tb OWN_DESIGN=designs/uruk_chip_eco3.json \
	  OWN_RUNS=$(ECO3_OWN)/bench_eco1/runs.txt OWN_BUILD=$(ECO3_OWN)/bench_eco1 scripts/own/workload_netlist.sh

eco3-own-bench-eco2: eco3-rtl eco2-tb
	@mkdir -p $(ECO3_OWN)/bench_eco2
	python3 -c "import json; print(*json.load(open('designs/uruk_chip_eco2.json'))['bench']['plusargs'], sep='\n')" \
	  > $(ECO3_OWN)/bench_eco2/runs.txt
	OWN_CHIP_NETLIST=$(ECO3_SIGNED)/final/uruk_chip.v OWN_LANE_NETLIST=$(ECO3_LANE)/final/uruk_lane.v \
	  OWN_BENCH_DIR=$(ECO2)/tb OWN_DESIGN=designs/uruk_chip_eco3.json \
	  OWN_RUNS=$(ECO3_OWN)/bench_eco2/runs.txt OWN_BUILD=$(ECO3_OWN)/bench_eco2 scripts/own/workload_netlist.sh

# Every register of the modules that the patch changes, proved against
# release 1.2's RTL with the gates as enables (scan_en at 0); the check is
# seen to fail on a copy with one clear left out of an enable
.PHONY: eco3-rtl-equiv eco3-rtl-equiv-bad
eco3-rtl-equiv: eco3-rtl eco2-rtl
	bash flow/eco3/rtl_equiv.sh $(ECO2)/rtl $(ECO3)/rtl $(ECO3)/rtl_equiv

eco3-rtl-equiv-bad: eco3-rtl eco2-rtl
	bash flow/eco3/rtl_equiv_bad.sh $(ECO2)/rtl $(ECO3)/rtl $(ECO3)/rtl_equiv_bad

eco3-own-fourstate: eco3-rtl
	tb/fourstate_run.sh $(ECO3)/rtl

# Flat timing with the ECO GDS's metal fill, apart from eco3-own as for 1.0
eco3-own-fill-timing:
	OWN_CHIP_DB=$(ECO3_SIGNED)/final.odb OWN_FILL_GDS=$(ECO3_SIGNED)/final.gds OWN_LANE_DB=$(ECO3_LANE)/final.odb \
	  OWN_CHIP_SIGNOFF=$(ECO3_CHIP_SIGNOFF_OUT) OWN_LANE_SIGNOFF=$(ECO3_LANE_SIGNOFF_OUT) OWN_FILL_OUT=$(ECO3_OWN)/fill \
	  scripts/own/fill_timing.sh

# The stricter antenna deck of the kit's notes, once on the chip's GDS; it
# reports what it marks and judges nothing (ratios up to 220 may stand)
.PHONY: eco3-antenna-strict
eco3-antenna-strict:
	scripts/own/antenna_strict.sh $(ECO3_SIGNED)/final.gds uruk_chip $(ECO3_OWN)/antenna

# Picture of the ECO 3 chip for the run record
runs/eco3_routed.png: $(ECO3_SIGNED)/final.gds flow/lane/picture.py
	$(PYTHON_EXE) flow/lane/picture.py $(ECO3_SIGNED)/final.gds $@
