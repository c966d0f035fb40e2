# Derivative x4 chip level: ORFS synthesis with the x4 lane as a black box,
# then our own openroad stages, each redone only when the content of its
# inputs changes. Everything is built under build/x4/chip.

X4_CHIP := build/x4/chip
X4_CHIP_ORFS := build/x4/chip_flow
X4_CHIP_ORFS_RESULTS := $(X4_CHIP_ORFS)/results/ihp-sg13g2/uruk_chip_x4/base
X4_CHIP_SOURCES := $(filter-out build/x4/rtl/uruk_lane_x4.sv build/x4/rtl/lane_%.sv,$(shell python3 -c \
  'import json; print(*json.load(open("designs/uruk_chip_x4.json"))["files"])'))
X4_CHIP_RTL := $(addprefix $(PROJECT_ROOT)/,$(X4_CHIP_SOURCES))

# The routed lane's views; CI places the chip on the placed lane's abstract
# with X4_LANE_VIEWS=$(X4_LANE).
X4_LANE_VIEWS ?= $(X4_LANE)/final
# The stage reports count the lanes flat from the lane's database after its
# clock tree, or from its placed one until the tree is built.
X4_LANE_DB ?= $(firstword $(wildcard $(X4_LANE)/cts.odb) $(X4_LANE)/placed.odb)
X4_CHIP_LANE_VIEWS := $(X4_LANE_VIEWS)/uruk_lane_x4.lef $(X4_LANE_VIEWS)/uruk_lane_x4_slow.lib \
  $(X4_LANE_VIEWS)/uruk_lane_x4_typ.lib $(X4_LANE_VIEWS)/uruk_lane_x4_fast.lib
X4_CHIP_COMMON := flow/common/views.tcl flow/common/stage_report.tcl flow/x4/chip/setup.tcl \
  flow/x4/chip/uruk_chip_x4.sdc $(X4_CHIP_LANE_VIEWS)
X4_CHIP_ENV := LANE_VIEWS=$(X4_LANE_VIEWS) LANE_DB=$(X4_LANE_DB)

.PHONY: x4-chip-synth x4-chip-floorplan x4-chip-place x4-chip-timing x4-chip-early x4-chip-check x4-chip-check-bad \
  x4-chip-picture
x4-chip-synth: $(X4_CHIP)/synth.v
x4-chip-floorplan: $(X4_CHIP)/floorplan.odb
x4-chip-place: $(X4_CHIP)/placed.odb
x4-chip-timing: $(X4_CHIP)/reports/placed_func.tsv $(X4_CHIP)/reports/placed_scan.tsv
x4-chip-early: $(X4_CHIP)/placed.odb
	signoff run signoff/uruk_chip_x4.toml --early $(X4_CHIP)/placed.odb -j 4 --out build/signoff/x4_chip_early
x4-chip-check: $(X4_CHIP)/placed.odb
	CHECK_DB=$(X4_CHIP)/placed.odb LANE_DB=$(X4_LANE_DB) $(OPENROAD_BATCH) flow/x4/chip/check_floorplan.tcl
x4-chip-picture: $(X4_CHIP)/placed.png
# The floorplan check on a bad input: clk's pin back on TopMetal2
x4-chip-check-bad: $(X4_CHIP)/placed.odb
	@mkdir -p $(X4_CHIP)/bad
	IN_DB=$(X4_CHIP)/placed.odb OUT_DB=$(X4_CHIP)/bad/port_tm2.odb $(OPENROAD_BATCH) flow/x4/chip/bad_port.tcl \
	  > $(X4_CHIP)/bad/port_tm2.log 2>&1 || { tail -n 20 $(X4_CHIP)/bad/port_tm2.log; exit 1; }
	CHECK_DB=$(X4_CHIP)/bad/port_tm2.odb LANE_DB=$(X4_LANE_DB) $(OPENROAD_BATCH) flow/x4/chip/check_floorplan.tcl \
	  > $(X4_CHIP)/bad/check.log 2>&1; test $$? -ne 0 && grep "^FAIL routing_layers" $(X4_CHIP)/bad/check.log

# Synthesis in ORFS
$(X4_CHIP)/synth.hash: $(X4)/rtl.stamp $(X4_CHIP_LANE_VIEWS) FORCE
	@mkdir -p $(X4_CHIP)
	@$(STAGE_HASH) $@ $(X4_CHIP_SOURCES) flow/x4/chip/config.mk flow/x4/chip/uruk_chip_x4.sdc \
	  $(X4_CHIP_LANE_VIEWS)

$(X4_CHIP)/synth.v: $(X4_CHIP)/synth.hash
	@mkdir -p $(X4_CHIP)/logs $(X4_CHIP)/reports
	/usr/bin/time -f "synth %e s" -a -o $(X4_CHIP)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/x4/chip/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(X4_CHIP_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  X4_CHIP_RTL="$(X4_CHIP_RTL)" LANE_VIEWS=$(abspath $(X4_LANE_VIEWS)) clean_synth synth \
	  > $(X4_CHIP)/logs/synth.log 2>&1 || { tail -n 40 $(X4_CHIP)/logs/synth.log; exit 1; }
	cp $(X4_CHIP_ORFS)/reports/ihp-sg13g2/uruk_chip_x4/base/synth_stat.txt $(X4_CHIP)/reports/synth_stat.txt
	cp $(X4_CHIP_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: outline, pad ring, macros, rows, tracks
$(X4_CHIP)/floorplan.hash: $(X4_CHIP)/synth.v FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/floorplan.tcl flow/x4/chip/pads.tcl doc/interface.rst $(X4_CHIP_COMMON) \
	  $(X4_CHIP)/synth.v

$(X4_CHIP)/floorplan.odb: $(X4_CHIP)/floorplan.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/floorplan.tcl,floorplan,$(X4_CHIP_ENV))

# Scan flop swap, ahead of the grid because scan_replace fails after it
$(X4_CHIP)/scan.hash: $(X4_CHIP)/floorplan.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/scan.tcl $(X4_CHIP_COMMON) $(X4_CHIP)/floorplan.odb

$(X4_CHIP)/scan.odb: $(X4_CHIP)/scan.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/scan.tcl,scan,$(X4_CHIP_ENV))

# Power grid
$(X4_CHIP)/grid.hash: $(X4_CHIP)/scan.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/grid.tcl $(X4_CHIP_COMMON) $(X4_CHIP)/scan.odb

$(X4_CHIP)/grid.odb: $(X4_CHIP)/grid.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/grid.tcl,grid,$(X4_CHIP_ENV))

# Global placement and chain stitching
$(X4_CHIP)/global_place.hash: $(X4_CHIP)/grid.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/global_place.tcl $(X4_CHIP_COMMON) $(X4_CHIP)/grid.odb

$(X4_CHIP)/global_place.odb: $(X4_CHIP)/global_place.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/global_place.tcl,global_place,$(X4_CHIP_ENV))

# Resizing at the slow corner
$(X4_CHIP)/resize.hash: $(X4_CHIP)/global_place.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/resize.tcl $(X4_CHIP_COMMON) $(X4_CHIP)/global_place.odb

$(X4_CHIP)/resize.odb: $(X4_CHIP)/resize.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/resize.tcl,resize,$(X4_CHIP_ENV))

# Detailed placement
$(X4_CHIP)/placed.hash: $(X4_CHIP)/resize.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/detail_place.tcl $(X4_CHIP_COMMON) $(X4_CHIP)/resize.odb

$(X4_CHIP)/placed.odb: $(X4_CHIP)/placed.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/detail_place.tcl,detail_place,$(X4_CHIP_ENV))

# Placed timing in each sign-off mode
$(X4_CHIP)/placed_timing.hash: $(X4_CHIP)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/placed_timing.tcl $(X4_CHIP_COMMON) $(X4_CHIP)/placed.odb

$(X4_CHIP)/reports/placed_%.tsv: $(X4_CHIP)/placed_timing.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/placed_timing.tcl,placed_timing_$*,$(X4_CHIP_ENV) SIGNOFF_MODE=$*)

# Picture of the placed chip from its DEF, written with the placed database
$(X4_CHIP)/placed.png: $(X4_CHIP)/placed.odb flow/x4/chip/picture.py
	$(PYTHON_EXE) flow/x4/chip/picture.py $(X4_CHIP)/placed.def $@ $(X4_LANE_VIEWS)/uruk_lane_x4.lef

# ---------------------------------------------------------------------------
# Clock tree of the placed chip, on the routed lane's views

X4_CHIP_ROUTED_COMMON := flow/common/views.tcl flow/common/stage_report.tcl flow/common/repair.tcl \
  flow/x4/chip/setup.tcl flow/x4/chip/uruk_chip_x4.sdc $(X4_LANE_FINAL_VIEWS)
X4_CHIP_ROUTED_ENV := LANE_VIEWS=$(X4_LANE)/final LANE_DB=$(X4_LANE_DB)

.PHONY: x4-chip-cts
x4-chip-cts: $(X4_CHIP)/cts.odb

# Clock tree from the clk pad
$(X4_CHIP)/clock_tree.hash: $(X4_CHIP)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/clock_tree.tcl flow/x4/chip/trunk.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/placed.odb

$(X4_CHIP)/clock_tree.odb: $(X4_CHIP)/clock_tree.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/clock_tree.tcl,clock_tree,$(X4_CHIP_ROUTED_ENV))

# SRAM clocks toward their flops, twice, each pass in a session of its own
$(X4_CHIP)/clock_srams1.hash: $(X4_CHIP)/clock_tree.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/clock_srams.tcl flow/x4/chip/trunk.tcl $(X4_CHIP_ROUTED_COMMON) \
	  $(X4_CHIP)/clock_tree.odb

$(X4_CHIP)/clock_srams1.odb: $(X4_CHIP)/clock_srams1.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/clock_srams.tcl,clock_srams1,$(X4_CHIP_ROUTED_ENV) \
	  CLOCK_SRAMS_PASS=1 CLOCK_SRAMS_IN=$(X4_CHIP)/clock_tree.odb CLOCK_SRAMS_OUT=$(X4_CHIP)/clock_srams1.odb)

$(X4_CHIP)/clock_srams.hash: $(X4_CHIP)/clock_srams1.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/clock_srams.tcl flow/x4/chip/trunk.tcl $(X4_CHIP_ROUTED_COMMON) \
	  $(X4_CHIP)/clock_srams1.odb

$(X4_CHIP)/clock_srams.odb: $(X4_CHIP)/clock_srams.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/clock_srams.tcl,clock_srams2,$(X4_CHIP_ROUTED_ENV) \
	  CLOCK_SRAMS_PASS=2 CLOCK_SRAMS_IN=$(X4_CHIP)/clock_srams1.odb CLOCK_SRAMS_OUT=$(X4_CHIP)/clock_srams.odb)

# Setup repair in function after the tree
$(X4_CHIP)/cts_setup.hash: $(X4_CHIP)/clock_srams.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/cts_setup.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/clock_srams.odb

$(X4_CHIP)/cts_setup.odb: $(X4_CHIP)/cts_setup.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/cts_setup.tcl,cts_setup,$(X4_CHIP_ROUTED_ENV))

# Hold repair at both corners, in function and then in scan shift, on one
# thread as the 2-lane chip's
$(X4_CHIP)/cts_hold_func.hash: $(X4_CHIP)/cts_setup.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/cts_hold.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/cts_setup.odb

$(X4_CHIP)/cts_hold_func.odb: $(X4_CHIP)/cts_hold_func.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/cts_hold.tcl,cts_hold_func,$(X4_CHIP_ROUTED_ENV) CHIP_HOLD_MODE=func,1)

$(X4_CHIP)/cts.hash: $(X4_CHIP)/cts_hold_func.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/cts_hold.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/cts_hold_func.odb

$(X4_CHIP)/cts.odb: $(X4_CHIP)/cts.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/cts_hold.tcl,cts_hold_scan,$(X4_CHIP_ROUTED_ENV) CHIP_HOLD_MODE=scan,1)

# ---------------------------------------------------------------------------
# From the clock tree to GDS, on the routed lane's views: global route,
# detailed route, the ECO rounds on the routed database, final database and
# GDS with seal ring and fill

.PHONY: x4-chip-route x4-chip-final
x4-chip-route: $(X4_CHIP)/routed.odb
x4-chip-final: $(X4_CHIP)/final.gds runs/x4_routed.png

# Global route with the lanes' diodes, repair on the routes and antennas
$(X4_CHIP)/global_route.hash: $(X4_CHIP)/cts.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/global_route.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/cts.odb

$(X4_CHIP)/global_route.odb: $(X4_CHIP)/global_route.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/global_route.tcl,global_route,$(X4_CHIP_ROUTED_ENV))

# Fill and detailed route on 8 threads
$(X4_CHIP)/routed.hash: $(X4_CHIP)/global_route.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/detail_route.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/global_route.odb

$(X4_CHIP)/routed.odb: $(X4_CHIP)/routed.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/detail_route.tcl,detail_route,$(X4_CHIP_ROUTED_ENV),8)

# ECO on the routed chip: slew, load and hold on extracted parasitics, in
# function and then in scan shift, each with its own incremental route
$(X4_CHIP)/eco_func.hash: $(X4_CHIP)/routed.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/eco.tcl flow/x4/chip/trunk.tcl flow/x4/chip/extract.tcl \
	  $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/routed.odb

$(X4_CHIP)/eco_func.odb: $(X4_CHIP)/eco_func.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/eco.tcl,eco_func,$(X4_CHIP_ROUTED_ENV) CHIP_ECO_MODE=func,8)

$(X4_CHIP)/eco.hash: $(X4_CHIP)/eco_func.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/eco.tcl flow/x4/chip/trunk.tcl flow/x4/chip/extract.tcl $(X4_CHIP_ROUTED_COMMON) \
	  $(X4_CHIP)/eco_func.odb

$(X4_CHIP)/eco.odb: $(X4_CHIP)/eco.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/eco.tcl,eco_scan,$(X4_CHIP_ROUTED_ENV) CHIP_ECO_MODE=scan,8)

# Last ECO round: function's setup and hold by resizing gates
$(X4_CHIP)/eco_polish.hash: $(X4_CHIP)/eco.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/eco_polish.tcl flow/x4/chip/extract.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/eco.odb

$(X4_CHIP)/eco_polish.odb: $(X4_CHIP)/eco_polish.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/eco_polish.tcl,eco_polish,$(X4_CHIP_ROUTED_ENV),8)

# Final database, DEF, netlist and parasitics
$(X4_CHIP)/final.hash: $(X4_CHIP)/eco_polish.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/final.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/eco_polish.odb

$(X4_CHIP)/final.odb: $(X4_CHIP)/final.hash
	$(call openroad_stage,x4/chip,flow/x4/chip/final.tcl,final,$(X4_CHIP_ROUTED_ENV))

# GDS with the lane's and the kit's layouts merged, the seal ring and fill
$(X4_CHIP)/stream.hash: $(X4_CHIP)/final.odb $(X4_LANE)/final.gds FORCE
	@$(STAGE_HASH) $@ flow/x4/chip/stream.sh flow/x4/chip/seal_ring.py flow/x4/chip/fill.py $(X4_CHIP)/final.def \
	  $(X4_LANE)/final.gds flow/x4/chip/critical_nets.tcl $(X4_CHIP_ROUTED_COMMON) $(X4_CHIP)/final.odb \
	  $(X4_CHIP)/final/uruk_chip_x4.spef

$(X4_CHIP)/final.gds: $(X4_CHIP)/stream.hash
	@flock $(X4_CHIP)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of uruk_chip_x4"; \
	  /usr/bin/time -f "stream %e s" -a -o $(X4_CHIP)/logs/times.txt \
	  flow/x4/chip/stream.sh > $(X4_CHIP)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(X4_CHIP)/logs/stream.log; exit 1; }'

runs/x4_routed.png: $(X4_CHIP)/final.gds flow/x4/lane/picture.py
	$(PYTHON_EXE) flow/x4/lane/picture.py $(X4_CHIP)/final.gds $@
