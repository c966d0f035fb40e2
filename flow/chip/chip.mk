# Chip level: ORFS synthesis with the lane as a black box, then our own
# openroad stages, each redone only when the content of its inputs changes

CHIP := build/chip
CHIP_ORFS := build/chip_flow
CHIP_ORFS_RESULTS := $(CHIP_ORFS)/results/ihp-sg13g2/uruk_chip/base
CHIP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/uruk_lane.sv rtl/lane_%.sv,$(sort $(wildcard rtl/*.sv))))
LANE_VIEWS ?= $(LANE)/final
CHIP_LANE_VIEWS := $(LANE_VIEWS)/uruk_lane.lef $(LANE_VIEWS)/uruk_lane_slow.lib \
  $(LANE_VIEWS)/uruk_lane_typ.lib $(LANE_VIEWS)/uruk_lane_fast.lib
CHIP_COMMON := flow/common/views.tcl flow/common/stage_report.tcl flow/chip/setup.tcl \
  flow/chip/uruk_chip.sdc $(CHIP_LANE_VIEWS)
CHIP_ENV := LANE_VIEWS=$(LANE_VIEWS)

.PHONY: chip-synth chip-place chip-timing chip-early chip-check chip-picture
chip-synth: $(CHIP)/synth.v
chip-place: $(CHIP)/placed.odb
chip-timing: $(CHIP)/reports/placed_func.tsv $(CHIP)/reports/placed_scan.tsv
chip-early: $(CHIP)/placed.odb
	signoff run signoff/uruk_chip.toml --early $(CHIP)/placed.odb
chip-check: $(CHIP)/placed.odb
	$(OPENROAD_BATCH) scripts/check_floorplan.tcl
chip-picture: runs/chip_placed.png

# Synthesis in ORFS
$(CHIP)/synth.hash: $(CHIP_LANE_VIEWS) FORCE
	@$(STAGE_HASH) $@ $(CHIP_RTL) flow/chip/config.mk $(CHIP_LANE_VIEWS)

$(CHIP)/synth.v: $(CHIP)/synth.hash
	@mkdir -p $(CHIP)/logs $(CHIP)/reports
	/usr/bin/time -f "synth %e s" -a -o $(CHIP)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/chip/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(CHIP_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  CHIP_RTL="$(CHIP_RTL)" LANE_VIEWS=$(abspath $(LANE_VIEWS)) clean_synth synth \
	  > $(CHIP)/logs/synth.log 2>&1 || { tail -n 40 $(CHIP)/logs/synth.log; exit 1; }
	cp $(CHIP_ORFS)/reports/ihp-sg13g2/uruk_chip/base/synth_stat.txt $(CHIP)/reports/synth_stat.txt
	cp $(CHIP_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: outline, pad ring, macros, rows, tracks
$(CHIP)/floorplan.hash: $(CHIP)/synth.v FORCE
	@$(STAGE_HASH) $@ flow/chip/floorplan.tcl flow/chip/pads.tcl doc/interface.rst $(CHIP_COMMON) \
	  $(CHIP)/synth.v

$(CHIP)/floorplan.odb: $(CHIP)/floorplan.hash
	$(call openroad_stage,chip,flow/chip/floorplan.tcl,floorplan,$(CHIP_ENV))

# Scan flop swap, ahead of the grid because scan_replace fails after it
$(CHIP)/scan.hash: $(CHIP)/floorplan.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/scan.tcl $(CHIP_COMMON) $(CHIP)/floorplan.odb

$(CHIP)/scan.odb: $(CHIP)/scan.hash
	$(call openroad_stage,chip,flow/chip/scan.tcl,scan,$(CHIP_ENV))

# Power grid
$(CHIP)/grid.hash: $(CHIP)/scan.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/grid.tcl $(CHIP_COMMON) $(CHIP)/scan.odb

$(CHIP)/grid.odb: $(CHIP)/grid.hash
	$(call openroad_stage,chip,flow/chip/grid.tcl,grid,$(CHIP_ENV))

# Global placement and chain stitching
$(CHIP)/global_place.hash: $(CHIP)/grid.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/global_place.tcl $(CHIP_COMMON) $(CHIP)/grid.odb

$(CHIP)/global_place.odb: $(CHIP)/global_place.hash
	$(call openroad_stage,chip,flow/chip/global_place.tcl,global_place,$(CHIP_ENV))

# Resizing at the slow corner
$(CHIP)/resize.hash: $(CHIP)/global_place.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/resize.tcl $(CHIP_COMMON) $(CHIP)/global_place.odb

$(CHIP)/resize.odb: $(CHIP)/resize.hash
	$(call openroad_stage,chip,flow/chip/resize.tcl,resize,$(CHIP_ENV))

# Detailed placement
$(CHIP)/placed.hash: $(CHIP)/resize.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/detail_place.tcl $(CHIP_COMMON) $(CHIP)/resize.odb

$(CHIP)/placed.odb: $(CHIP)/placed.hash
	$(call openroad_stage,chip,flow/chip/detail_place.tcl,detail_place,$(CHIP_ENV))

# Placed timing in each sign-off mode
$(CHIP)/placed_timing.hash: $(CHIP)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/placed_timing.tcl $(CHIP_COMMON) $(CHIP)/placed.odb

$(CHIP)/reports/placed_%.tsv: $(CHIP)/placed_timing.hash
	$(call openroad_stage,chip,flow/chip/placed_timing.tcl,placed_timing_$*,$(CHIP_ENV) SIGNOFF_MODE=$*)

# Picture of the placed chip from its DEF, written with the placed database
runs/chip_placed.png: $(CHIP)/placed.odb flow/chip/picture.py
	$(PYTHON_EXE) flow/chip/picture.py $(CHIP)/placed.def $@ $(LANE_VIEWS)/uruk_lane.lef

# ---------------------------------------------------------------------------
# From the placed chip to GDS, on the routed lane's views

CHIP_ROUTED_COMMON := flow/common/views.tcl flow/common/stage_report.tcl flow/common/repair.tcl \
  flow/chip/setup.tcl flow/chip/uruk_chip.sdc $(LANE_FINAL_VIEWS)
CHIP_ROUTED_ENV := LANE_VIEWS=$(LANE)/final

.PHONY: chip-cts chip-route chip-final chip-signoff
chip-cts: $(CHIP)/cts.odb
chip-route: $(CHIP)/routed.odb
chip-final: $(CHIP)/final.gds runs/chip_routed.png

# Clock tree from the clk pad
$(CHIP)/clock_tree.hash: $(CHIP)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/clock_tree.tcl flow/chip/trunk.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/placed.odb

$(CHIP)/clock_tree.odb: $(CHIP)/clock_tree.hash
	$(call openroad_stage,chip,flow/chip/clock_tree.tcl,clock_tree,$(CHIP_ROUTED_ENV))

# Setup repair in function after the tree
$(CHIP)/cts_setup.hash: $(CHIP)/clock_tree.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/cts_setup.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/clock_tree.odb

$(CHIP)/cts_setup.odb: $(CHIP)/cts_setup.hash
	$(call openroad_stage,chip,flow/chip/cts_setup.tcl,cts_setup,$(CHIP_ROUTED_ENV))

# Hold repair at both corners, in function and then in scan shift. On four
# threads the timer's arrival search crashed once (signal 11 in
# ExceptionThru::matches) where a rerun passed, so these run on one.
$(CHIP)/cts_hold_func.hash: $(CHIP)/cts_setup.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/cts_hold.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/cts_setup.odb

$(CHIP)/cts_hold_func.odb: $(CHIP)/cts_hold_func.hash
	$(call openroad_stage,chip,flow/chip/cts_hold.tcl,cts_hold_func,$(CHIP_ROUTED_ENV) CHIP_HOLD_MODE=func,1)

$(CHIP)/cts.hash: $(CHIP)/cts_hold_func.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/cts_hold.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/cts_hold_func.odb

$(CHIP)/cts.odb: $(CHIP)/cts.hash
	$(call openroad_stage,chip,flow/chip/cts_hold.tcl,cts_hold_scan,$(CHIP_ROUTED_ENV) CHIP_HOLD_MODE=scan,1)

# Global route with the lanes' diodes, repair on the routes and antennas
$(CHIP)/global_route.hash: $(CHIP)/cts.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/global_route.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/cts.odb

$(CHIP)/global_route.odb: $(CHIP)/global_route.hash
	$(call openroad_stage,chip,flow/chip/global_route.tcl,global_route,$(CHIP_ROUTED_ENV))

# Fill and detailed route on 8 threads
$(CHIP)/routed.hash: $(CHIP)/global_route.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/detail_route.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/global_route.odb

$(CHIP)/routed.odb: $(CHIP)/routed.hash
	$(call openroad_stage,chip,flow/chip/detail_route.tcl,detail_route,$(CHIP_ROUTED_ENV),8)

# ECO on the routed chip: slew, load and hold on extracted parasitics, in
# function and then in scan shift, each with its own incremental route
$(CHIP)/eco_func.hash: $(CHIP)/routed.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/eco.tcl flow/chip/trunk.tcl flow/chip/eco_func_order.txt flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/routed.odb

$(CHIP)/eco_func.odb: $(CHIP)/eco_func.hash
	$(call openroad_stage,chip,flow/chip/eco.tcl,eco_func,$(CHIP_ROUTED_ENV) CHIP_ECO_MODE=func,8)

$(CHIP)/eco.hash: $(CHIP)/eco_func.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/eco.tcl flow/chip/trunk.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/eco_func.odb

$(CHIP)/eco.odb: $(CHIP)/eco.hash
	$(call openroad_stage,chip,flow/chip/eco.tcl,eco_scan,$(CHIP_ROUTED_ENV) CHIP_ECO_MODE=scan,8)

# Last ECO round: function's setup and hold by resizing gates, on the
# routed result of both rounds
$(CHIP)/eco_polish.hash: $(CHIP)/eco.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/eco_polish.tcl flow/chip/extract.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/eco.odb

$(CHIP)/eco_polish.odb: $(CHIP)/eco_polish.hash
	$(call openroad_stage,chip,flow/chip/eco_polish.tcl,eco_polish,$(CHIP_ROUTED_ENV),8)

# Final database, DEF, netlist and parasitics
$(CHIP)/final.hash: $(CHIP)/eco_polish.odb FORCE
	@$(STAGE_HASH) $@ flow/chip/final.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/eco_polish.odb

$(CHIP)/final.odb: $(CHIP)/final.hash
	$(call openroad_stage,chip,flow/chip/final.tcl,final,$(CHIP_ROUTED_ENV))

# GDS with the lane's and the kit's layouts merged, the seal ring and fill
$(CHIP)/stream.hash: $(CHIP)/final.odb $(LANE)/final.gds FORCE
	@$(STAGE_HASH) $@ flow/chip/stream.sh flow/chip/seal_ring.py flow/chip/fill.py $(CHIP)/final.def \
	  $(LANE)/final.gds flow/chip/critical_nets.tcl $(CHIP_ROUTED_COMMON) $(CHIP)/final.odb \
	  $(CHIP)/final/uruk_chip.spef

$(CHIP)/final.gds: $(CHIP)/stream.hash
	@flock $(CHIP)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of uruk_chip"; \
	  /usr/bin/time -f "stream %e s" -a -o $(CHIP)/logs/times.txt \
	  flow/chip/stream.sh > $(CHIP)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(CHIP)/logs/stream.log; exit 1; }'

runs/chip_routed.png: $(CHIP)/final.gds flow/lane/picture.py
	$(PYTHON_EXE) flow/lane/picture.py $(CHIP)/final.gds $@

# Whole sign-off of the routed chip, both modes and every corner
# after the lane's, whose run the levels check reads
chip-signoff: chip-final lane-signoff
	signoff run signoff/uruk_chip.toml $(SIGNOFF_ARGS) --out build/signoff/uruk_chip_full
