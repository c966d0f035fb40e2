# Uruk-TEQ build: the lane partition here, the chip level from flow/chip/chip.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_ROOT := $(CURDIR)
THREADS := 4
OPENROAD_BATCH := openroad -no_init -exit -threads $(THREADS)
STAGE_HASH := scripts/stage_hash

.PHONY: all FORCE
all: lane-abstract chip-place
FORCE:

# An OpenROAD stage of a level: log, run time and the tail of the log on failure
# $(1) level, $(2) script, $(3) log name, $(4) environment for the script,
# $(5) threads if not $(THREADS)
# The chip's make builds the lane's views too, so two makes can reach one
# stage at once. The level's lock lets one run it; the other then finds the
# output newer than its stamp and leaves it.
define openroad_stage
	@mkdir -p build/$(1)/logs
	@flock build/$(1)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "openroad $(2) $(4)"; \
	  /usr/bin/time -f "$(3) %e s" -a -o build/$(1)/logs/times.txt \
	  env $(4) openroad -no_init -exit -threads $(or $(5),$(THREADS)) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 40 build/$(1)/logs/$(3).log; exit 1; }'
endef

# ---------------------------------------------------------------------------
# Lane

LANE := build/lane
LANE_ORFS := build/lane_flow
LANE_ORFS_RESULTS := $(LANE_ORFS)/results/ihp-sg13g2/uruk_lane/base
LANE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json; print(*json.load(open("designs/uruk_lane.json"))["files"])'))
LANE_COMMON := flow/common/views.tcl flow/common/checks.tcl flow/common/stage_report.tcl \
  flow/common/repair.tcl flow/lane/uruk_lane.sdc flow/lane/ports.tcl

.PHONY: lane-synth lane-place lane-timing lane-abstract lane-early lane-cts lane-route lane-final \
  lane-signoff
lane-synth: $(LANE)/synth.v
lane-place: $(LANE)/placed.odb
lane-timing: $(LANE)/reports/placed_func.tsv $(LANE)/reports/placed_scan.tsv
lane-abstract: $(LANE)/uruk_lane.lef $(LANE)/uruk_lane_slow.lib $(LANE)/uruk_lane_typ.lib \
  $(LANE)/uruk_lane_fast.lib
lane-early: $(LANE)/placed.odb
	signoff run signoff/uruk_lane.toml --early $(LANE)/placed.odb

# Synthesis in ORFS, whose netlist the project's own stages take from here on
$(LANE)/synth.hash: FORCE
	@$(STAGE_HASH) $@ $(LANE_RTL) flow/lane/config.mk flow/lane/uruk_lane.sdc

$(LANE)/synth.v: $(LANE)/synth.hash
	@mkdir -p $(LANE)/logs $(LANE)/reports
	@flock $(LANE)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "ORFS synthesis of uruk_lane"; \
	  /usr/bin/time -f "synth %e s" -a -o $(LANE)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(LANE_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  LANE_RTL="$(LANE_RTL)" clean_synth synth > $(LANE)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(LANE)/logs/synth.log; exit 1; }; \
	  cp $(LANE_ORFS)/reports/ihp-sg13g2/uruk_lane/base/synth_stat.txt $(LANE)/reports/synth_stat.txt; \
	  cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $@'

# Floorplan: outline, bank, rows, tracks, ports
$(LANE)/floorplan.hash: $(LANE)/synth.v FORCE
	@$(STAGE_HASH) $@ flow/lane/floorplan.tcl $(LANE_COMMON) $(LANE)/synth.v

$(LANE)/floorplan.odb: $(LANE)/floorplan.hash
	$(call openroad_stage,lane,flow/lane/floorplan.tcl,floorplan)

# Scan flop swap, ahead of the grid because scan_replace fails after it
$(LANE)/scan.hash: $(LANE)/floorplan.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/scan.tcl $(LANE_COMMON) $(LANE)/floorplan.odb

$(LANE)/scan.odb: $(LANE)/scan.hash
	$(call openroad_stage,lane,flow/lane/scan.tcl,scan)

# Power grid
$(LANE)/grid.hash: $(LANE)/scan.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/grid.tcl $(LANE_COMMON) $(LANE)/scan.odb

$(LANE)/grid.odb: $(LANE)/grid.hash
	$(call openroad_stage,lane,flow/lane/grid.tcl,grid)

# Global placement and chain stitching
$(LANE)/global_place.hash: $(LANE)/grid.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/global_place.tcl $(LANE_COMMON) $(LANE)/grid.odb

$(LANE)/global_place.odb: $(LANE)/global_place.hash
	$(call openroad_stage,lane,flow/lane/global_place.tcl,global_place)

# Resizing at the slow corner
$(LANE)/resize.hash: $(LANE)/global_place.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/resize.tcl $(LANE_COMMON) $(LANE)/global_place.odb

$(LANE)/resize.odb: $(LANE)/resize.hash
	$(call openroad_stage,lane,flow/lane/resize.tcl,resize)

# Detailed placement
$(LANE)/placed.hash: $(LANE)/resize.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/detail_place.tcl $(LANE_COMMON) $(LANE)/resize.odb

$(LANE)/placed.odb: $(LANE)/placed.hash
	$(call openroad_stage,lane,flow/lane/detail_place.tcl,detail_place)

# Placed timing in each sign-off mode
$(LANE)/placed_timing.hash: $(LANE)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/placed_timing.tcl $(LANE_COMMON) $(LANE)/placed.odb

$(LANE)/reports/placed_%.tsv: $(LANE)/placed_timing.hash
	$(call openroad_stage,lane,flow/lane/placed_timing.tcl,placed_timing_$*,SIGNOFF_MODE=$*)

# Views for the top, each written with one corner loaded
$(LANE)/abstract.hash: $(LANE)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/abstract.tcl flow/lane/timing_view.tcl $(LANE_COMMON) \
	  $(LANE)/placed.odb

$(LANE)/uruk_lane.lef: $(LANE)/abstract.hash
	$(call openroad_stage,lane,flow/lane/abstract.tcl,abstract)

$(LANE)/uruk_lane_%.lib: $(LANE)/abstract.hash
	$(call openroad_stage,lane,flow/lane/timing_view.tcl,timing_view_$*,VIEW_CORNER=$*)

# Clock tree, then setup and hold repair against the tree's arrivals
lane-cts: $(LANE)/cts.odb

$(LANE)/clock_tree.hash: $(LANE)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/clock_tree.tcl $(LANE_COMMON) $(LANE)/placed.odb

$(LANE)/clock_tree.odb: $(LANE)/clock_tree.hash
	$(call openroad_stage,lane,flow/lane/clock_tree.tcl,clock_tree)

$(LANE)/cts_setup.hash: $(LANE)/clock_tree.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/cts_setup.tcl $(LANE_COMMON) $(LANE)/clock_tree.odb

$(LANE)/cts_setup.odb: $(LANE)/cts_setup.hash
	$(call openroad_stage,lane,flow/lane/cts_setup.tcl,cts_setup)

$(LANE)/cts.hash: $(LANE)/cts_setup.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/cts_hold.tcl $(LANE_COMMON) $(LANE)/cts_setup.odb

$(LANE)/cts.odb: $(LANE)/cts.hash
	$(call openroad_stage,lane,flow/lane/cts_hold.tcl,cts_hold)

# Global and detailed routing; the detailed router runs on 8 threads
lane-route: $(LANE)/routed.odb

$(LANE)/global_route.hash: $(LANE)/cts.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/global_route.tcl $(LANE_COMMON) $(LANE)/cts.odb

$(LANE)/global_route.odb: $(LANE)/global_route.hash
	$(call openroad_stage,lane,flow/lane/global_route.tcl,global_route)

$(LANE)/routed.hash: $(LANE)/global_route.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/detail_route.tcl $(LANE_COMMON) $(LANE)/global_route.odb

$(LANE)/routed.odb: $(LANE)/routed.hash
	$(call openroad_stage,lane,flow/lane/detail_route.tcl,detail_route,,8)

# Final database, GDS and the routed lane's views for the top
LANE_FINAL_VIEWS := $(LANE)/final/uruk_lane.lef $(LANE)/final/uruk_lane_slow.lib \
  $(LANE)/final/uruk_lane_typ.lib $(LANE)/final/uruk_lane_fast.lib
lane-final: $(LANE)/final.gds $(LANE_FINAL_VIEWS)

$(LANE)/final.hash: $(LANE)/routed.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/final.tcl $(LANE_COMMON) $(LANE)/routed.odb

$(LANE)/final.odb: $(LANE)/final.hash
	$(call openroad_stage,lane,flow/lane/final.tcl,final)

$(LANE)/stream.hash: $(LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/stream.sh $(LANE)/final.def

$(LANE)/final.gds: $(LANE)/stream.hash
	@flock $(LANE)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of uruk_lane"; \
	  /usr/bin/time -f "stream %e s" -a -o $(LANE)/logs/times.txt \
	  flow/lane/stream.sh > $(LANE)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(LANE)/logs/stream.log; exit 1; }'

$(LANE)/final_views.hash: $(LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/lane/final_abstract.tcl flow/lane/final_view.tcl $(LANE_COMMON) \
	  $(LANE)/final.odb

$(LANE)/final/uruk_lane.lef: $(LANE)/final_views.hash
	$(call openroad_stage,lane,flow/lane/final_abstract.tcl,final_abstract)

$(LANE)/final/uruk_lane_%.lib: $(LANE)/final_views.hash
	$(call openroad_stage,lane,flow/lane/final_view.tcl,final_view_$*,VIEW_CORNER=$*)

# Whole sign-off of the routed lane, both modes and every corner
# make signoff adds --record, which writes the figures to runs/signoff.csv.
SIGNOFF_ARGS ?= -j 6
lane-signoff: lane-final
	signoff run signoff/uruk_lane.toml $(SIGNOFF_ARGS) --out build/signoff/uruk_lane_full

# ---------------------------------------------------------------------------
# Chip level

include flow/chip/chip.mk
include flow/eco1/eco1.mk
include flow/eco2/eco2.mk
include flow/eco3/eco3.mk
include flow/eco3_ports/ports.mk
include flow/x4/x4.mk
include flow/x4/lane.mk
include flow/x4/chip.mk
include flow/x4/own.mk

# ---------------------------------------------------------------------------
# The project's own checks

include flow/own.mk
include flow/handoff.mk

# Both levels of release 1.0 from a clean checkout to GDS, ECO 1 on the 1.0
# chip's database, ECO 2 on the 1.0 lane's and ECO 1's, and ECO 3 on ECO 2's,
# each level's whole sign-off with --record as soon as its layout is built (a
# top's after that of the lane that its levels check reads), then every own
# check of the four, which run to the end and fail if any of them fails.
# With make -j3 the chains and sign-offs that don't wait on each other run
# side by side.
.PHONY: signoff signoff-eco1-run signoff-eco2-lane-run signoff-eco2-chip-run signoff-eco3-lane-run \
  signoff-eco3-chip-run
signoff: SIGNOFF_ARGS = -j 6 --record
signoff: lane-signoff chip-signoff signoff-eco1-run signoff-eco2-lane-run signoff-eco2-chip-run \
  signoff-eco3-lane-run signoff-eco3-chip-run
	$(MAKE) -k own eco1-own eco2-own eco3-own

signoff-eco1-run: lane-signoff eco1 eco1-tb
	signoff run signoff/uruk_chip_eco1.toml -j 6 --record --out $(ECO1_SIGNOFF_OUT)

signoff-eco2-lane-run: eco2-lane-final eco2-lane-formal eco2-tb
	signoff run signoff/uruk_lane_eco2.toml -j 6 --record --out $(ECO2_LANE_SIGNOFF_OUT)

signoff-eco2-chip-run: signoff-eco2-lane-run eco2 eco2-tb
	signoff run signoff/uruk_chip_eco2.toml -j 6 --record --out $(ECO2_CHIP_SIGNOFF_OUT)

signoff-eco3-lane-run: eco3-lane-final eco3-lane-formal eco3-tb
	signoff run signoff/uruk_lane_eco3.toml -j 6 --record --out $(ECO3_LANE_SIGNOFF_OUT)

signoff-eco3-chip-run: signoff-eco3-lane-run eco3 eco3-tb
	signoff run signoff/uruk_chip_eco3.toml -j 6 --record --out $(ECO3_CHIP_SIGNOFF_OUT)
