# Functional ECO 1 on the routed 1.0 chip: TRAIN_LEN, a training length of 8
# or 16 symbols. The RTL and bench changes are patches in eco/, applied to
# copies under build/eco1; the layout starts from the 1.0 chip's final
# database and is never rebuilt from synthesis or placement.

ECO1 := build/eco1
ECO1_ORFS := build/eco1_flow
ECO1_ORFS_RESULTS := $(ECO1_ORFS)/results/ihp-sg13g2/uruk_chip/base
ECO1_RTL_FILES := $(sort $(wildcard rtl/*.sv))
ECO1_CHIP_RTL = $(addprefix $(PROJECT_ROOT)/$(ECO1)/,$(filter-out rtl/uruk_lane.sv rtl/lane_%.sv,$(ECO1_RTL_FILES)))

.PHONY: eco1-rtl eco1-synth eco1-proofs
eco1-rtl: $(ECO1)/rtl.stamp
eco1-synth: $(ECO1)/synth.v

# Patched copies of the RTL and the bench
$(ECO1)/rtl.hash: FORCE
	@$(STAGE_HASH) $@ $(ECO1_RTL_FILES) eco/rtl.patch

$(ECO1)/rtl.stamp: $(ECO1)/rtl.hash
	rm -rf $(ECO1)/rtl
	mkdir -p $(ECO1)
	cp -r rtl $(ECO1)/rtl
	patch -s -d $(ECO1) -p1 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

# Equivalence proofs of the mutant survivors on the patched RTL, each with a
# variant that must fail. They take about 15 minutes and stay out of CI.
eco1-proofs: eco1-rtl
	bash eco/proofs/run.sh $(ECO1)/rtl $(ECO1)/proofs

# Synthesis of the patched RTL, as the 1.0 chip's
$(ECO1)/synth.hash: $(ECO1)/rtl.stamp $(CHIP_LANE_VIEWS) FORCE
	@$(STAGE_HASH) $@ $(patsubst $(PROJECT_ROOT)/%,%,$(ECO1_CHIP_RTL)) flow/chip/config.mk $(CHIP_LANE_VIEWS)

$(ECO1)/synth.v: $(ECO1)/synth.hash
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	/usr/bin/time -f "synth %e s" -a -o $(ECO1)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/chip/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(ECO1_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  CHIP_RTL="$(ECO1_CHIP_RTL)" LANE_VIEWS=$(abspath $(LANE_VIEWS)) clean_synth synth \
	  > $(ECO1)/logs/synth.log 2>&1 || { tail -n 40 $(ECO1)/logs/synth.log; exit 1; }
	cp $(ECO1_ORFS)/reports/ihp-sg13g2/uruk_chip/base/synth_stat.txt $(ECO1)/reports/synth_stat.txt
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@

# The patch: cones of the changed endpoints from the new synthesis, for the
# 1.0 chip's final netlist, checked at every endpoint by simulation
ECO1_START := build/chip/final.odb
ECO1_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(SRAMS_ALL),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) \
  $(LANE)/final/uruk_lane_typ.lib
SRAMS_ALL := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# Scan insertion rewired these endpoints after synthesis
ECO1_SCAN_ENDPOINTS := '*/scan_in' 'u_pads.*scan_out*/c2p'

.PHONY: eco1-cones eco1-patch eco1-formal
eco1-cones: $(ECO1)/edits.tcl
eco1-patch: $(ECO1)/patch.odb

$(ECO1)/cones.hash: $(ECO1)/synth.v $(ECO1_START) FORCE
	@$(STAGE_HASH) $@ flow/eco1/cones.py eco/vectors.txt $(ECO1)/synth.v $(CHIP)/final/uruk_chip.v $(CHIP)/final.def

$(ECO1)/edits.tcl: $(ECO1)/cones.hash
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	/usr/bin/time -f "cones %e s" -a -o $(ECO1)/logs/times.txt \
	  python3 flow/eco1/cones.py --new $(ECO1)/synth.v --old $(CHIP)/final/uruk_chip.v \
	  --def $(CHIP)/final.def --lib $(ECO1_LIBS) --ignore $(ECO1_SCAN_ENDPOINTS) --vectors eco/vectors.txt \
	  --tcl $@.tmp --report $(ECO1)/reports/cones.txt --cut $(ECO1)/cut > $(ECO1)/logs/cones.log 2>&1 \
	  || { tail -n 20 $(ECO1)/logs/cones.log; exit 1; }
	mv $@.tmp $@

# The cut netlists of the patched and the new synthesis, proved equal by SAT
eco1-formal: $(ECO1)/reports/cut_proof.txt
$(ECO1)/reports/cut_proof.txt: $(ECO1)/edits.tcl flow/eco1/cut_proof.sh
	bash flow/eco1/cut_proof.sh $(ECO1)/cut $@

# Cells, nets and routes of the patch on the 1.0 database
$(ECO1)/patch.hash: $(ECO1)/edits.tcl FORCE
	@$(STAGE_HASH) $@ flow/eco1/patch.tcl $(ECO1)/edits.tcl $(CHIP_ROUTED_COMMON) $(ECO1_START)

$(ECO1)/patch.odb: $(ECO1)/patch.hash
	$(call openroad_stage,eco1,flow/eco1/patch.tcl,patch,$(CHIP_ROUTED_ENV) ECO1_START=$(ECO1_START) ECO1_EDITS=$(ECO1)/edits.tcl,8)

# The bench's patched copy
.PHONY: eco1-tb
eco1-tb: $(ECO1)/tb.stamp
ECO1_TB_FILES := $(shell find tb -type f | sort)

$(ECO1)/tb.hash: FORCE
	@$(STAGE_HASH) $@ $(ECO1_TB_FILES) eco/tb.patch

$(ECO1)/tb.stamp: $(ECO1)/tb.hash
	rm -rf $(ECO1)/tb
	mkdir -p $(ECO1)
	cp -r tb $(ECO1)/tb
	patch -s -d $(ECO1) -p1 --no-backup-if-mismatch < eco/tb.patch
	touch $@

# Setup and hold on the patch's extraction, in function and then in scan
# shift, by the ECO's own cells and new buffers
.PHONY: eco1-repair eco1-final eco1
eco1-repair: $(ECO1)/repair.odb

$(ECO1)/repair_func.hash: $(ECO1)/patch.odb FORCE
	@$(STAGE_HASH) $@ flow/eco1/repair.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO1)/patch.odb

$(ECO1)/repair_func.odb: $(ECO1)/repair_func.hash
	$(call openroad_stage,eco1,flow/eco1/repair.tcl,repair_func,$(CHIP_ROUTED_ENV) ECO1_MODE=func,8)

$(ECO1)/repair.hash: $(ECO1)/repair_func.odb FORCE
	@$(STAGE_HASH) $@ flow/eco1/repair.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(ECO1)/repair_func.odb

$(ECO1)/repair.odb: $(ECO1)/repair.hash
	$(call openroad_stage,eco1,flow/eco1/repair.tcl,repair_scan,$(CHIP_ROUTED_ENV) ECO1_MODE=scan,8)

# Final database, DEF, netlist and parasitics
$(ECO1)/final.hash: $(ECO1)/repair.odb FORCE
	@$(STAGE_HASH) $@ flow/eco1/final.tcl $(CHIP_ROUTED_COMMON) $(ECO1)/repair.odb

$(ECO1)/final.odb: $(ECO1)/final.hash
	$(call openroad_stage,eco1,flow/eco1/final.tcl,final,$(CHIP_ROUTED_ENV))

# GDS as the 1.0 chip's, from the ECO's final DEF
$(ECO1)/stream.hash: $(ECO1)/final.odb $(LANE)/final.gds FORCE
	@$(STAGE_HASH) $@ flow/eco1/stream.sh flow/chip/seal_ring.py flow/chip/fill.py $(ECO1)/final.def \
	  $(LANE)/final.gds flow/chip/critical_nets.tcl $(CHIP_ROUTED_COMMON) $(ECO1)/final.odb \
	  $(ECO1)/final/uruk_chip.spef

$(ECO1)/final.gds: $(ECO1)/stream.hash
	@flock $(ECO1)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of the ECO 1 chip"; \
	  /usr/bin/time -f "stream %e s" -a -o $(ECO1)/logs/times.txt \
	  flow/eco1/stream.sh > $(ECO1)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(ECO1)/logs/stream.log; exit 1; }'

eco1-final: $(ECO1)/final.gds

# The committed [frozen] table must name this patch's removed and added cells
.PHONY: eco1-frozen
eco1-frozen: $(ECO1)/edits.tcl flow/eco1/frozen.py
	python3 flow/eco1/frozen.py $(ECO1)/reports/cones.txt > $(ECO1)/reports/frozen.toml
	@cmp -s $(ECO1)/reports/frozen.toml signoff/uruk_chip_eco1.frozen.toml \
	  || { diff $(ECO1)/reports/frozen.toml signoff/uruk_chip_eco1.frozen.toml | head -20; \
	       echo "eco1-frozen: signoff/uruk_chip_eco1.frozen.toml is not this patch's; write it again with flow/eco1/frozen.py"; \
	       exit 1; }

eco1: eco1-final eco1-formal eco1-frozen

# ---------------------------------------------------------------------------
# The ECO's whole sign-off with --record, then every own check on its layout

ECO1_SIGNOFF_OUT := build/signoff/uruk_chip_eco1_full
ECO1_OWN := build/own_eco1
# The workload at T = 8 (24 symbols) and at T = 16 on its shortest valid
# frame (t16_l32), each on both final netlists and on the RTL
ECO1_WORKLOAD_TESTS := workload t16_l32

.PHONY: eco1-signoff eco1-own eco1-own-scan eco1-own-area eco1-own-clocks eco1-own-clocks-scan \
  eco1-own-timing eco1-own-workload eco1-own-fourstate eco1-own-fill-timing
# make signoff has run the lane's sign-off already and calls the second
# target; alone, the first runs the lane's too, which the levels check reads.
.PHONY: eco1-signoff-after-lane
eco1-signoff: SIGNOFF_ARGS = -j 6 --record
eco1-signoff: lane-signoff
	$(MAKE) eco1-signoff-after-lane

eco1-signoff-after-lane: eco1 eco1-tb
	signoff run signoff/uruk_chip_eco1.toml -j 6 --record --out $(ECO1_SIGNOFF_OUT)
	$(MAKE) -k eco1-own

eco1-own: eco1-own-scan eco1-own-area eco1-own-clocks eco1-own-clocks-scan eco1-own-timing \
  eco1-own-workload eco1-own-bench10 eco1-own-fourstate eco1-formal eco1-frozen

eco1-own-scan:
	OWN_CHIP_DB=$(ECO1)/final.odb OWN_LANE_DB=$(OWN_LANE_DB) OWN_BUILD=$(ECO1_OWN)/scan scripts/own/scan_shift.sh

eco1-own-area:
	@mkdir -p $(ECO1_OWN)/area
	OWN_DB=$(ECO1)/final.odb OWN_LANE_DB=$(OWN_LANE_DB) $(OWN_OPENROAD) scripts/own/area.tcl \
	  > $(ECO1_OWN)/area/uruk_chip.log 2>&1 || { $(call own_failed,$(ECO1_OWN)/area/uruk_chip.log,area eco1); }
	@grep -E "^(PASS|FAIL|NOTE)" $(ECO1_OWN)/area/uruk_chip.log

eco1-own-clocks:
	@mkdir -p $(ECO1_OWN)/clocks
	OWN_LEVEL=uruk_chip OWN_CHIP_DB=$(ECO1)/final.odb OWN_CHIP_SIGNOFF=$(ECO1_SIGNOFF_OUT) OWN_OUT=$(ECO1_OWN)/clocks \
	  $(OWN_STA) scripts/own/clocks.tcl > $(ECO1_OWN)/clocks/uruk_chip.log 2>&1 \
	  || { $(call own_failed,$(ECO1_OWN)/clocks/uruk_chip.log,clocks eco1); }
	@grep -E "^(PASS|FAIL)" $(ECO1_OWN)/clocks/uruk_chip.log
	@cat $(ECO1_OWN)/clocks/uruk_chip_handoff.txt

eco1-own-clocks-scan:
	@mkdir -p $(ECO1_OWN)/clocks_scan
	OWN_LEVEL=uruk_chip OWN_MODE=scan OWN_CHIP_DB=$(ECO1)/final.odb OWN_CHIP_SIGNOFF=$(ECO1_SIGNOFF_OUT) \
	  OWN_OUT=$(ECO1_OWN)/clocks_scan $(OWN_STA) scripts/own/clocks.tcl > $(ECO1_OWN)/clocks_scan/uruk_chip.log 2>&1 \
	  || { $(call own_failed,$(ECO1_OWN)/clocks_scan/uruk_chip.log,clocks eco1 scan); }
	@grep -E "^(PASS|FAIL)" $(ECO1_OWN)/clocks_scan/uruk_chip.log
	@cat $(ECO1_OWN)/clocks_scan/uruk_chip_handoff.txt

eco1-own-timing:
	OWN_CHIP_DB=$(ECO1)/final.odb OWN_CHIP_SIGNOFF=$(ECO1_SIGNOFF_OUT) OWN_OUT=$(ECO1_OWN)/timing \
	  scripts/own/flat_timing.sh uruk_chip

eco1-own-workload: eco1-rtl eco1-tb
	for test in $(ECO1_WORKLOAD_TESTS); do \
	  OWN_CHIP_NETLIST=$(ECO1)/final/uruk_chip.v OWN_BENCH_DIR=$(ECO1)/tb OWN_DESIGN=designs/uruk_chip_eco1.json \
	    OWN_TEST=$$test OWN_BUILD=$(ECO1_OWN)/workload_$$test scripts/own/workload_netlist.sh || exit 1; \
	done

# The 1.0 bench as it stands, its twelve runs on the ECO's final netlists and
# on its RTL, at TRAIN_LEN = 8
.PHONY: eco1-own-bench10
eco1-own-bench10: eco1-rtl
	@mkdir -p $(ECO1_OWN)/bench10
	python3 -c "import json; print(*json.load(open('designs/uruk_chip.json'))['bench']['plusargs'], sep='\n')" \
	  > $(ECO1_OWN)/bench10/runs.txt
	OWN_CHIP_NETLIST=$(ECO1)/final/uruk_chip.v OWN_BENCH_DIR=tb OWN_DESIGN=designs/uruk_chip_eco1.json \
	  OWN_RUNS=$(ECO1_OWN)/bench10/runs.txt OWN_BUILD=$(ECO1_OWN)/bench10 scripts/own/workload_netlist.sh

eco1-own-fourstate: eco1-rtl
	tb/fourstate_run.sh $(ECO1)/rtl

# Flat timing with the ECO GDS's metal fill, apart from eco1-own as for 1.0
eco1-own-fill-timing:
	OWN_CHIP_DB=$(ECO1)/final.odb OWN_FILL_GDS=$(ECO1)/final.gds OWN_LANE_DB=$(OWN_LANE_DB) OWN_CHIP_SIGNOFF=$(ECO1_SIGNOFF_OUT) \
	  OWN_FILL_OUT=$(ECO1_OWN)/fill scripts/own/fill_timing.sh
