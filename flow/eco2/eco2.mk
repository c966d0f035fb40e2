# Functional ECO 2 on release 1.1: the range hold of the RLS update. The RTL
# and bench changes are patches in eco/eco2, applied on top of ECO 1's to
# copies under build/eco2. The lane starts from its 1.0 final database and
# the chip from ECO 1's; neither is rebuilt from synthesis or placement.

ECO2 := build/eco2
ECO2_RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: eco2-rtl eco2-tb
eco2-rtl: $(ECO2)/rtl.stamp
eco2-tb: $(ECO2)/tb.stamp

# Patched copies of the RTL and the bench
$(ECO2)/rtl.hash: FORCE
	@$(STAGE_HASH) $@ $(ECO2_RTL_FILES) eco/rtl.patch eco/eco2/rtl.patch

$(ECO2)/rtl.stamp: $(ECO2)/rtl.hash
	rm -rf $(ECO2)/rtl
	mkdir -p $(ECO2)
	cp -r rtl $(ECO2)/rtl
	patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < eco/eco2/rtl.patch
	touch $@

ECO2_TB_FILES := $(shell find tb -type f | sort)

$(ECO2)/tb.hash: FORCE
	@$(STAGE_HASH) $@ $(ECO2_TB_FILES) eco/tb.patch $(wildcard eco/eco2/tb.patch)

$(ECO2)/tb.stamp: $(ECO2)/tb.hash
	rm -rf $(ECO2)/tb
	mkdir -p $(ECO2)
	cp -r tb $(ECO2)/tb
	patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < eco/tb.patch
	if [ -f eco/eco2/tb.patch ]; then patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < eco/eco2/tb.patch; fi
	touch $@

# ---------------------------------------------------------------------------
# Lane: synthesis of the patched RTL as the 1.0 lane's, then the patch on
# the 1.0 lane's final database

ECO2_LANE := $(ECO2)/lane
ECO2_LANE_ORFS := $(ECO2)/lane_flow
ECO2_LANE_RTL = $(addprefix $(PROJECT_ROOT)/$(ECO2)/,$(shell python3 -c \
  'import json; print(*json.load(open("designs/uruk_lane.json"))["files"])'))

.PHONY: eco2-lane-synth
eco2-lane-synth: $(ECO2_LANE)/synth.v

$(ECO2_LANE)/synth.hash: $(ECO2)/rtl.stamp FORCE
	@mkdir -p $(ECO2_LANE)
	@$(STAGE_HASH) $@ $(patsubst $(PROJECT_ROOT)/%,%,$(ECO2_LANE_RTL)) flow/lane/config.mk flow/lane/uruk_lane.sdc

$(ECO2_LANE)/synth.v: $(ECO2_LANE)/synth.hash
	@mkdir -p $(ECO2_LANE)/logs $(ECO2_LANE)/reports
	/usr/bin/time -f "synth %e s" -a -o $(ECO2_LANE)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(ECO2_LANE_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  LANE_RTL="$(ECO2_LANE_RTL)" clean_synth synth > $(ECO2_LANE)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(ECO2_LANE)/logs/synth.log; exit 1; }
	cp $(ECO2_LANE_ORFS)/reports/ihp-sg13g2/uruk_lane/base/synth_stat.txt $(ECO2_LANE)/reports/synth_stat.txt
	cp $(ECO2_LANE_ORFS)/results/ihp-sg13g2/uruk_lane/base/1_2_yosys.v $@

ECO2_LANE_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: eco2-lane-cones eco2-lane-patch eco2-lane-formal
eco2-lane-cones: $(ECO2_LANE)/edits.tcl
eco2-lane-patch: $(ECO2_LANE)/patch.odb

$(ECO2_LANE)/cones.hash: $(ECO2_LANE)/synth.v FORCE
	@$(STAGE_HASH) $@ flow/eco2/cones.py $(ECO2_LANE)/synth.v $(LANE)/final/uruk_lane.v $(LANE)/final.def

$(ECO2_LANE)/edits.tcl: $(ECO2_LANE)/cones.hash
	@mkdir -p $(ECO2_LANE)/reports $(ECO2_LANE)/logs
	/usr/bin/time -f "cones %e s" -a -o $(ECO2_LANE)/logs/times.txt \
	  python3 flow/eco2/cones.py --prefix eco2 --new $(ECO2_LANE)/synth.v --old $(LANE)/final/uruk_lane.v \
	  --def $(LANE)/final.def --lib $(ECO2_LANE_LIBS) \
	  --tcl $@.tmp --report $(ECO2_LANE)/reports/cones.txt --cut $(ECO2_LANE)/cut > $(ECO2_LANE)/logs/cones.log 2>&1 \
	  || { tail -n 20 $(ECO2_LANE)/logs/cones.log; exit 1; }
	mv $@.tmp $@

eco2-lane-formal: $(ECO2_LANE)/reports/cut_proof.txt
$(ECO2_LANE)/reports/cut_proof.txt: $(ECO2_LANE)/edits.tcl flow/eco1/cut_proof.sh
	bash flow/eco1/cut_proof.sh $(ECO2_LANE)/cut $@

$(ECO2_LANE)/patch.hash: $(ECO2_LANE)/edits.tcl FORCE
	@$(STAGE_HASH) $@ flow/eco2/lane_patch.tcl flow/eco2/edit.tcl $(LANE_COMMON) $(ECO2_LANE)/edits.tcl $(LANE)/final.odb

$(ECO2_LANE)/patch.odb: $(ECO2_LANE)/patch.hash
	$(call openroad_stage,eco2/lane,flow/eco2/lane_patch.tcl,patch,ECO2_EDITS=$(ECO2_LANE)/edits.tcl,8)

# Final database, GDS and the lane's views for the top, as the 1.0 lane's
ECO2_LANE_VIEWS := $(ECO2_LANE)/final/uruk_lane.lef $(ECO2_LANE)/final/uruk_lane_slow.lib \
  $(ECO2_LANE)/final/uruk_lane_typ.lib $(ECO2_LANE)/final/uruk_lane_fast.lib
.PHONY: eco2-lane-final eco2-lane-views
eco2-lane-final: $(ECO2_LANE)/final.gds $(ECO2_LANE_VIEWS)
eco2-lane-views: $(ECO2_LANE_VIEWS)

$(ECO2_LANE)/final.hash: $(ECO2_LANE)/patch.odb FORCE
	@$(STAGE_HASH) $@ flow/eco2/lane_final.tcl $(LANE_COMMON) $(ECO2_LANE)/patch.odb

$(ECO2_LANE)/final.odb: $(ECO2_LANE)/final.hash
	$(call openroad_stage,eco2/lane,flow/eco2/lane_final.tcl,final)

$(ECO2_LANE)/stream.hash: $(ECO2_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/eco2/lane_stream.sh $(ECO2_LANE)/final.def

$(ECO2_LANE)/final.gds: $(ECO2_LANE)/stream.hash
	@flock $(ECO2_LANE)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of the ECO 2 lane"; \
	  /usr/bin/time -f "stream %e s" -a -o $(ECO2_LANE)/logs/times.txt \
	  flow/eco2/lane_stream.sh > $(ECO2_LANE)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(ECO2_LANE)/logs/stream.log; exit 1; }'

$(ECO2_LANE)/views.hash: $(ECO2_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/eco2/lane_abstract.tcl flow/eco2/lane_view.tcl $(LANE_COMMON) $(ECO2_LANE)/final.odb

$(ECO2_LANE)/final/uruk_lane.lef: $(ECO2_LANE)/views.hash
	$(call openroad_stage,eco2/lane,flow/eco2/lane_abstract.tcl,abstract)

$(ECO2_LANE)/final/uruk_lane_%.lib: $(ECO2_LANE)/views.hash
	$(call openroad_stage,eco2/lane,flow/eco2/lane_view.tcl,view_$*,VIEW_CORNER=$*)

# ---------------------------------------------------------------------------
# Chip: synthesis of the patched RTL on the ECO 2 lane's views, then the
# patch on ECO 1's final chip

ECO2_CHIP := $(ECO2)/chip
ECO2_CHIP_ORFS := $(ECO2)/chip_flow
ECO2_CHIP_RTL = $(addprefix $(PROJECT_ROOT)/$(ECO2)/,$(filter-out rtl/uruk_lane.sv rtl/lane_%.sv,$(ECO2_RTL_FILES)))
ECO2_CHIP_ENV := LANE_VIEWS=$(ECO2_LANE)/final
ECO2_START := build/eco1/final.odb

.PHONY: eco2-chip-synth eco2-chip-cones eco2-chip-patch eco2-chip-formal
eco2-chip-synth: $(ECO2_CHIP)/synth.v
eco2-chip-cones: $(ECO2_CHIP)/edits.tcl
eco2-chip-patch: $(ECO2_CHIP)/patch.odb

$(ECO2_CHIP)/synth.hash: $(ECO2)/rtl.stamp $(ECO2_LANE_VIEWS) FORCE
	@mkdir -p $(ECO2_CHIP)
	@$(STAGE_HASH) $@ $(patsubst $(PROJECT_ROOT)/%,%,$(ECO2_CHIP_RTL)) flow/chip/config.mk $(ECO2_LANE_VIEWS)

$(ECO2_CHIP)/synth.v: $(ECO2_CHIP)/synth.hash
	@mkdir -p $(ECO2_CHIP)/logs $(ECO2_CHIP)/reports
	/usr/bin/time -f "synth %e s" -a -o $(ECO2_CHIP)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/chip/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(ECO2_CHIP_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  CHIP_RTL="$(ECO2_CHIP_RTL)" LANE_VIEWS=$(abspath $(ECO2_LANE)/final) clean_synth synth \
	  > $(ECO2_CHIP)/logs/synth.log 2>&1 || { tail -n 40 $(ECO2_CHIP)/logs/synth.log; exit 1; }
	cp $(ECO2_CHIP_ORFS)/reports/ihp-sg13g2/uruk_chip/base/synth_stat.txt $(ECO2_CHIP)/reports/synth_stat.txt
	cp $(ECO2_CHIP_ORFS)/results/ihp-sg13g2/uruk_chip/base/1_2_yosys.v $@

ECO2_CHIP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(SRAMS_ALL),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) \
  $(ECO2_LANE)/final/uruk_lane_typ.lib

$(ECO2_CHIP)/cones.hash: $(ECO2_CHIP)/synth.v $(ECO2_START) FORCE
	@$(STAGE_HASH) $@ flow/eco2/cones.py eco/vectors.txt $(ECO2_CHIP)/synth.v build/eco1/final/uruk_chip.v \
	  build/eco1/final.def $(ECO2_LANE)/final/uruk_lane_typ.lib

$(ECO2_CHIP)/edits.tcl: $(ECO2_CHIP)/cones.hash
	@mkdir -p $(ECO2_CHIP)/reports $(ECO2_CHIP)/logs
	/usr/bin/time -f "cones %e s" -a -o $(ECO2_CHIP)/logs/times.txt \
	  python3 flow/eco2/cones.py --prefix eco2 --new $(ECO2_CHIP)/synth.v --old build/eco1/final/uruk_chip.v \
	  --def build/eco1/final.def --lib $(ECO2_CHIP_LIBS) --ignore $(ECO1_SCAN_ENDPOINTS) --vectors eco/vectors.txt \
	  --tcl $@.tmp --report $(ECO2_CHIP)/reports/cones.txt --cut $(ECO2_CHIP)/cut > $(ECO2_CHIP)/logs/cones.log 2>&1 \
	  || { tail -n 20 $(ECO2_CHIP)/logs/cones.log; exit 1; }
	mv $@.tmp $@

eco2-chip-formal: $(ECO2_CHIP)/reports/cut_proof.txt
$(ECO2_CHIP)/reports/cut_proof.txt: $(ECO2_CHIP)/edits.tcl flow/eco1/cut_proof.sh
	bash flow/eco1/cut_proof.sh $(ECO2_CHIP)/cut $@

$(ECO2_CHIP)/patch.hash: $(ECO2_CHIP)/edits.tcl $(ECO2_LANE_VIEWS) FORCE
	@$(STAGE_HASH) $@ flow/eco2/chip_patch.tcl flow/eco2/edit.tcl $(ECO2_CHIP)/edits.tcl $(CHIP_ROUTED_COMMON) \
	  build/eco1/final.def $(ECO2_LANE_VIEWS)

$(ECO2_CHIP)/patch.odb: $(ECO2_CHIP)/patch.hash
	$(call openroad_stage,eco2/chip,flow/eco2/chip_patch.tcl,patch,$(ECO2_CHIP_ENV) ECO2_START_DEF=build/eco1/final.def ECO2_EDITS=$(ECO2_CHIP)/edits.tcl,8)

# Setup and hold on the patch's extraction, in function and then in scan shift
.PHONY: eco2-chip-repair eco2-chip-final
eco2-chip-repair: $(ECO2_CHIP)/repair.odb

$(ECO2_CHIP)/repair_func.hash: $(ECO2_CHIP)/patch.odb FORCE
	@$(STAGE_HASH) $@ flow/eco2/chip_repair.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO2_CHIP)/patch.odb

$(ECO2_CHIP)/repair_func.odb: $(ECO2_CHIP)/repair_func.hash
	$(call openroad_stage,eco2/chip,flow/eco2/chip_repair.tcl,repair_func,$(ECO2_CHIP_ENV) ECO2_MODE=func,8)

$(ECO2_CHIP)/repair.hash: $(ECO2_CHIP)/repair_func.odb FORCE
	@$(STAGE_HASH) $@ flow/eco2/chip_repair.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO2_CHIP)/repair_func.odb

$(ECO2_CHIP)/repair.odb: $(ECO2_CHIP)/repair.hash
	$(call openroad_stage,eco2/chip,flow/eco2/chip_repair.tcl,repair_scan,$(ECO2_CHIP_ENV) ECO2_MODE=scan,8)

$(ECO2_CHIP)/final.hash: $(ECO2_CHIP)/repair.odb FORCE
	@$(STAGE_HASH) $@ flow/eco2/chip_final.tcl $(CHIP_ROUTED_COMMON) $(ECO2_CHIP)/repair.odb

$(ECO2_CHIP)/final.odb: $(ECO2_CHIP)/final.hash
	$(call openroad_stage,eco2/chip,flow/eco2/chip_final.tcl,final,$(ECO2_CHIP_ENV))

$(ECO2_CHIP)/stream.hash: $(ECO2_CHIP)/final.odb $(ECO2_LANE)/final.gds FORCE
	@$(STAGE_HASH) $@ flow/eco2/chip_stream.sh flow/chip/seal_ring.py flow/chip/fill.py $(ECO2_CHIP)/final.def \
	  $(ECO2_LANE)/final.gds flow/chip/critical_nets.tcl $(CHIP_ROUTED_COMMON) $(ECO2_CHIP)/final.odb \
	  $(ECO2_CHIP)/final/uruk_chip.spef

$(ECO2_CHIP)/final.gds: $(ECO2_CHIP)/stream.hash
	@flock $(ECO2_CHIP)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of the ECO 2 chip"; \
	  /usr/bin/time -f "stream %e s" -a -o $(ECO2_CHIP)/logs/times.txt \
	  flow/eco2/chip_stream.sh > $(ECO2_CHIP)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(ECO2_CHIP)/logs/stream.log; exit 1; }'

eco2-chip-final: $(ECO2_CHIP)/final.gds

.PHONY: eco2
eco2: eco2-lane-final eco2-lane-formal eco2-chip-final eco2-chip-formal
