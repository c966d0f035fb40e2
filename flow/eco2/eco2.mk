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
	@$(STAGE_HASH) $@ $(ECO2_TB_FILES) eco/tb.patch eco/eco2/tb.patch eco/eco2/unit.patch

$(ECO2)/tb.stamp: $(ECO2)/tb.hash
	rm -rf $(ECO2)/tb
	mkdir -p $(ECO2)
	cp -r tb $(ECO2)/tb
	patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < eco/tb.patch
	patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < eco/eco2/tb.patch
	patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < eco/eco2/unit.patch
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

$(ECO2_LANE)/cones.hash: $(ECO2_LANE)/synth.v $(LANE)/final.odb FORCE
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

$(ECO2_LANE)/patch.hash: $(ECO2_LANE)/edits.tcl $(LANE)/final.odb FORCE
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
	@$(STAGE_HASH) $@ flow/eco2/cones.py eco/eco2/vectors.txt $(ECO2_CHIP)/synth.v build/eco1/final/uruk_chip.v \
	  build/eco1/final.def $(ECO2_LANE)/final/uruk_lane_typ.lib

$(ECO2_CHIP)/edits.tcl: $(ECO2_CHIP)/cones.hash
	@mkdir -p $(ECO2_CHIP)/reports $(ECO2_CHIP)/logs
	/usr/bin/time -f "cones %e s" -a -o $(ECO2_CHIP)/logs/times.txt \
	  python3 flow/eco2/cones.py --prefix eco2 --new $(ECO2_CHIP)/synth.v --old build/eco1/final/uruk_chip.v \
	  --def build/eco1/final.def --lib $(ECO2_CHIP_LIBS) --ignore $(ECO1_SCAN_ENDPOINTS) --vectors eco/eco2/vectors.txt \
	  --tcl $@.tmp --report $(ECO2_CHIP)/reports/cones.txt --cut $(ECO2_CHIP)/cut > $(ECO2_CHIP)/logs/cones.log 2>&1 \
	  || { tail -n 20 $(ECO2_CHIP)/logs/cones.log; exit 1; }
	mv $@.tmp $@

eco2-chip-formal: $(ECO2_CHIP)/reports/cut_proof.txt
$(ECO2_CHIP)/reports/cut_proof.txt: $(ECO2_CHIP)/edits.tcl flow/eco1/cut_proof.sh
	bash flow/eco1/cut_proof.sh $(ECO2_CHIP)/cut $@

$(ECO2_CHIP)/patch.hash: $(ECO2_CHIP)/edits.tcl $(ECO2_LANE_VIEWS) FORCE
	@$(STAGE_HASH) $@ flow/eco2/chip_patch.tcl flow/eco2/edit.tcl $(ECO2_CHIP)/edits.tcl $(CHIP_ROUTED_COMMON) \
	  $(ECO2_START) $(ECO2_LANE_VIEWS)

$(ECO2_CHIP)/patch.odb: $(ECO2_CHIP)/patch.hash
	$(call openroad_stage,eco2/chip,flow/eco2/chip_patch.tcl,patch,$(ECO2_CHIP_ENV) ECO2_START=$(ECO2_START) ECO2_EDITS=$(ECO2_CHIP)/edits.tcl,8)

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

# The committed [frozen] tables must be these patches'
ECO2_LANE_FROZEN_ARGS := "p_large:new output port, the range flag" "seq_restart:new input port, the restart of P" \
  "part_valid:keeps its pin; p_large now sits next to it" "seq_clear:keeps its pin; seq_restart now sits next to it"
.PHONY: eco2-frozen
eco2-frozen: $(ECO2_LANE)/edits.tcl $(ECO2_CHIP)/edits.tcl $(ECO2_CHIP)/patch.odb flow/eco2/frozen.py
	@mkdir -p $(ECO2)/reports
	python3 flow/eco2/frozen.py uruk_lane $(LANE)/final.odb $(ECO2_LANE)/reports/cones.txt $(ECO2_LANE_FROZEN_ARGS) \
	  > $(ECO2)/reports/uruk_lane_eco2.frozen.toml
	python3 flow/eco2/frozen.py uruk_chip $(ECO2_START) $(ECO2_CHIP)/reports/cones.txt \
	  --new-cells $(ECO2_CHIP)/reports/new_cells.txt > $(ECO2)/reports/uruk_chip_eco2.frozen.toml
	@for level in uruk_lane uruk_chip; do \
	  cmp -s $(ECO2)/reports/$${level}_eco2.frozen.toml signoff/$${level}_eco2.frozen.toml \
	  || { diff $(ECO2)/reports/$${level}_eco2.frozen.toml signoff/$${level}_eco2.frozen.toml | head -20; \
	       echo "eco2-frozen: signoff/$${level}_eco2.frozen.toml is not this patch's; write it again with flow/eco2/frozen.py"; \
	       exit 1; }; done

# ---------------------------------------------------------------------------
# The ECO's whole sign-off of both levels with --record, then every own
# check on its layout

ECO2_LANE_SIGNOFF_OUT := build/signoff/uruk_lane_eco2_full
ECO2_CHIP_SIGNOFF_OUT := build/signoff/uruk_chip_eco2_full
ECO2_OWN := build/own_eco2
ECO2_OWN_ENV := OWN_LANE_DB=$(ECO2_LANE)/final.odb OWN_LANE_SIGNOFF=$(ECO2_LANE_SIGNOFF_OUT) \
  OWN_CHIP_SIGNOFF=$(ECO2_CHIP_SIGNOFF_OUT)
ECO2_WORKLOAD_TESTS := workload t16_l32

.PHONY: eco2-signoff eco2-own eco2-own-scan eco2-own-area eco2-own-area-lane eco2-own-clocks eco2-own-clocks-scan \
  eco2-own-timing eco2-own-timing-lane eco2-own-workload eco2-own-bench10 eco2-own-bench-eco1 \
  eco2-own-fourstate eco2-own-fill-timing
eco2-signoff: eco2 eco2-tb
	signoff run signoff/uruk_lane_eco2.toml -j 6 --record --out $(ECO2_LANE_SIGNOFF_OUT)
	signoff run signoff/uruk_chip_eco2.toml -j 6 --record --out $(ECO2_CHIP_SIGNOFF_OUT)
	$(MAKE) -k eco2-own

eco2-own: eco2-own-scan eco2-own-area eco2-own-area-lane eco2-own-clocks eco2-own-clocks-scan eco2-own-timing \
  eco2-own-timing-lane eco2-own-workload eco2-own-bench10 eco2-own-bench-eco1 eco2-own-fourstate \
  eco2-lane-formal eco2-chip-formal eco2-frozen

eco2-own-scan:
	OWN_CHIP_DB=$(ECO2_CHIP)/final.odb OWN_LANE_DB=$(ECO2_LANE)/final.odb OWN_BUILD=$(ECO2_OWN)/scan \
	  scripts/own/scan_shift.sh

eco2-own-area:
	@mkdir -p $(ECO2_OWN)/area
	OWN_DB=$(ECO2_CHIP)/final.odb OWN_LANE_DB=$(ECO2_LANE)/final.odb $(OWN_OPENROAD) scripts/own/area.tcl \
	  > $(ECO2_OWN)/area/uruk_chip.log 2>&1 || { $(call own_failed,$(ECO2_OWN)/area/uruk_chip.log,area eco2); }
	@grep -E "^(PASS|FAIL|NOTE)" $(ECO2_OWN)/area/uruk_chip.log

eco2-own-area-lane:
	@mkdir -p $(ECO2_OWN)/area
	OWN_DB=$(ECO2_LANE)/final.odb $(OWN_OPENROAD) scripts/own/area.tcl \
	  > $(ECO2_OWN)/area/uruk_lane.log 2>&1 || { $(call own_failed,$(ECO2_OWN)/area/uruk_lane.log,area eco2 lane); }
	@grep -E "^(PASS|FAIL|NOTE)" $(ECO2_OWN)/area/uruk_lane.log

eco2-own-clocks:
	@mkdir -p $(ECO2_OWN)/clocks
	OWN_LEVEL=uruk_chip OWN_CHIP_DB=$(ECO2_CHIP)/final.odb $(ECO2_OWN_ENV) OWN_OUT=$(ECO2_OWN)/clocks \
	  $(OWN_STA) scripts/own/clocks.tcl > $(ECO2_OWN)/clocks/uruk_chip.log 2>&1 \
	  || { $(call own_failed,$(ECO2_OWN)/clocks/uruk_chip.log,clocks eco2); }
	@grep -E "^(PASS|FAIL)" $(ECO2_OWN)/clocks/uruk_chip.log
	@cat $(ECO2_OWN)/clocks/uruk_chip_handoff.txt

eco2-own-clocks-scan:
	@mkdir -p $(ECO2_OWN)/clocks_scan
	OWN_LEVEL=uruk_chip OWN_MODE=scan OWN_CHIP_DB=$(ECO2_CHIP)/final.odb $(ECO2_OWN_ENV) \
	  OWN_OUT=$(ECO2_OWN)/clocks_scan $(OWN_STA) scripts/own/clocks.tcl > $(ECO2_OWN)/clocks_scan/uruk_chip.log 2>&1 \
	  || { $(call own_failed,$(ECO2_OWN)/clocks_scan/uruk_chip.log,clocks eco2 scan); }
	@grep -E "^(PASS|FAIL)" $(ECO2_OWN)/clocks_scan/uruk_chip.log
	@cat $(ECO2_OWN)/clocks_scan/uruk_chip_handoff.txt

eco2-own-timing:
	OWN_CHIP_DB=$(ECO2_CHIP)/final.odb $(ECO2_OWN_ENV) OWN_OUT=$(ECO2_OWN)/timing scripts/own/flat_timing.sh uruk_chip

eco2-own-timing-lane:
	$(ECO2_OWN_ENV) OWN_OUT=$(ECO2_OWN)/timing scripts/own/flat_timing.sh uruk_lane

eco2-own-workload: eco2-rtl eco2-tb
	for test in $(ECO2_WORKLOAD_TESTS); do \
	  OWN_CHIP_NETLIST=$(ECO2_CHIP)/final/uruk_chip.v OWN_LANE_NETLIST=$(ECO2_LANE)/final/uruk_lane.v \
	    OWN_BENCH_DIR=$(ECO2)/tb OWN_DESIGN=designs/uruk_chip_eco2.json \
	    OWN_TEST=$$test OWN_BUILD=$(ECO2_OWN)/workload_$$test scripts/own/workload_netlist.sh || exit 1; \
	done

# The 1.0 bench and ECO 1's bench as they stand, their twelve runs each on
# ECO 2's final netlists and on its RTL
eco2-own-bench10: eco2-rtl
	@mkdir -p $(ECO2_OWN)/bench10
	python3 -c "import json; print(*json.load(open('designs/uruk_chip.json'))['bench']['plusargs'], sep='\n')" \
	  > $(ECO2_OWN)/bench10/runs.txt
	OWN_CHIP_NETLIST=$(ECO2_CHIP)/final/uruk_chip.v OWN_LANE_NETLIST=$(ECO2_LANE)/final/uruk_lane.v \
	  OWN_BENCH_DIR=tb OWN_DESIGN=designs/uruk_chip_eco2.json \
	  OWN_RUNS=$(ECO2_OWN)/bench10/runs.txt OWN_BUILD=$(ECO2_OWN)/bench10 scripts/own/workload_netlist.sh

eco2-own-bench-eco1: eco2-rtl eco1-tb
	@mkdir -p $(ECO2_OWN)/bench_eco1
	python3 -c "import json; print(*json.load(open('designs/uruk_chip_eco1.json'))['bench']['plusargs'], sep='\n')" \
	  > $(ECO2_OWN)/bench_eco1/runs.txt
	OWN_CHIP_NETLIST=$(ECO2_CHIP)/final/uruk_chip.v OWN_LANE_NETLIST=$(ECO2_LANE)/final/uruk_lane.v \
	  OWN_BENCH_DIR=$(ECO1)/tb OWN_DESIGN=designs/uruk_chip_eco2.json \
	  OWN_RUNS=$(ECO2_OWN)/bench_eco1/runs.txt OWN_BUILD=$(ECO2_OWN)/bench_eco1 scripts/own/workload_netlist.sh

eco2-own-fourstate: eco2-rtl
	tb/fourstate_run.sh $(ECO2)/rtl

# Flat timing with the ECO GDS's metal fill, apart from eco2-own as for 1.0
eco2-own-fill-timing:
	OWN_CHIP_DB=$(ECO2_CHIP)/final.odb OWN_FILL_GDS=$(ECO2_CHIP)/final.gds OWN_LANE_DB=$(ECO2_LANE)/final.odb \
	  OWN_CHIP_SIGNOFF=$(ECO2_CHIP_SIGNOFF_OUT) OWN_FILL_OUT=$(ECO2_OWN)/fill scripts/own/fill_timing.sh

# The stricter antenna deck of the kit's notes, once on the chip's GDS; it
# reports what it marks and judges nothing (ratios up to 220 may stand)
.PHONY: eco2-antenna-strict
eco2-antenna-strict:
	scripts/own/antenna_strict.sh $(ECO2_CHIP)/final.gds uruk_chip $(ECO2_OWN)/antenna

# Picture of the ECO 2 chip for the run record
runs/eco2_routed.png: $(ECO2_CHIP)/final.gds flow/lane/picture.py
	$(PYTHON_EXE) flow/lane/picture.py $(ECO2_CHIP)/final.gds $@
