# Derivative x4 lane: the 1.0 lane's stages on the x4 RTL, under build/x4/lane


X4_LANE := build/x4/lane
X4_LANE_ORFS := build/x4/lane_flow
X4_LANE_ORFS_RESULTS := $(X4_LANE_ORFS)/results/ihp-sg13g2/uruk_lane_x4/base
X4_LANE_RTL = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json; print(*json.load(open("designs/uruk_lane_x4.json"))["files"])'))
X4_LANE_COMMON := flow/common/views.tcl flow/common/checks.tcl flow/common/stage_report.tcl \
  flow/common/repair.tcl flow/x4/lane/uruk_lane_x4.sdc flow/x4/lane/ports.tcl

.PHONY: x4-lane-synth x4-lane-place x4-lane-timing x4-lane-abstract x4-lane-early x4-lane-cts \
  x4-lane-route x4-lane-final x4-lane-signoff
x4-lane-synth: $(X4_LANE)/synth.v
x4-lane-place: $(X4_LANE)/placed.odb
x4-lane-timing: $(X4_LANE)/reports/placed_func.tsv $(X4_LANE)/reports/placed_scan.tsv
x4-lane-abstract: $(X4_LANE)/uruk_lane_x4.lef $(X4_LANE)/uruk_lane_x4_slow.lib $(X4_LANE)/uruk_lane_x4_typ.lib \
  $(X4_LANE)/uruk_lane_x4_fast.lib
x4-lane-early: $(X4_LANE)/placed.odb
	signoff run signoff/uruk_lane_x4.toml --early $(X4_LANE)/placed.odb

# Synthesis in ORFS, whose netlist the project's own stages take from here on
$(X4_LANE)/synth.hash: $(X4)/rtl.stamp FORCE
	@mkdir -p $(X4_LANE)
	@$(STAGE_HASH) $@ $(patsubst $(PROJECT_ROOT)/%,%,$(X4_LANE_RTL)) flow/x4/lane/config.mk flow/x4/lane/uruk_lane_x4.sdc

$(X4_LANE)/synth.v: $(X4_LANE)/synth.hash
	@mkdir -p $(X4_LANE)/logs $(X4_LANE)/reports
	@flock $(X4_LANE)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "ORFS synthesis of uruk_lane_x4"; \
	  /usr/bin/time -f "synth %e s" -a -o $(X4_LANE)/logs/times.txt \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/x4/lane/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(X4_LANE_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  LANE_RTL="$(X4_LANE_RTL)" clean_synth synth > $(X4_LANE)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(X4_LANE)/logs/synth.log; exit 1; }; \
	  cp $(X4_LANE_ORFS)/reports/ihp-sg13g2/uruk_lane_x4/base/synth_stat.txt $(X4_LANE)/reports/synth_stat.txt; \
	  cp $(X4_LANE_ORFS_RESULTS)/1_2_yosys.v $@'

# Floorplan: outline, bank, rows, tracks, ports
$(X4_LANE)/floorplan.hash: $(X4_LANE)/synth.v FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/floorplan.tcl $(X4_LANE_COMMON) $(X4_LANE)/synth.v

$(X4_LANE)/floorplan.odb: $(X4_LANE)/floorplan.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/floorplan.tcl,floorplan)

# Scan flop swap, ahead of the grid because scan_replace fails after it
$(X4_LANE)/scan.hash: $(X4_LANE)/floorplan.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/scan.tcl $(X4_LANE_COMMON) $(X4_LANE)/floorplan.odb

$(X4_LANE)/scan.odb: $(X4_LANE)/scan.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/scan.tcl,scan)

# Power grid
$(X4_LANE)/grid.hash: $(X4_LANE)/scan.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/grid.tcl $(X4_LANE_COMMON) $(X4_LANE)/scan.odb

$(X4_LANE)/grid.odb: $(X4_LANE)/grid.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/grid.tcl,grid)

# Global placement and chain stitching
$(X4_LANE)/global_place.hash: $(X4_LANE)/grid.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/global_place.tcl $(X4_LANE_COMMON) $(X4_LANE)/grid.odb

$(X4_LANE)/global_place.odb: $(X4_LANE)/global_place.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/global_place.tcl,global_place)

# Resizing at the slow corner
$(X4_LANE)/resize.hash: $(X4_LANE)/global_place.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/resize.tcl $(X4_LANE_COMMON) $(X4_LANE)/global_place.odb

$(X4_LANE)/resize.odb: $(X4_LANE)/resize.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/resize.tcl,resize)

# Detailed placement
$(X4_LANE)/placed.hash: $(X4_LANE)/resize.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/detail_place.tcl $(X4_LANE_COMMON) $(X4_LANE)/resize.odb

$(X4_LANE)/placed.odb: $(X4_LANE)/placed.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/detail_place.tcl,detail_place)

# Placed timing in each sign-off mode
$(X4_LANE)/placed_timing.hash: $(X4_LANE)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/placed_timing.tcl $(X4_LANE_COMMON) $(X4_LANE)/placed.odb

$(X4_LANE)/reports/placed_%.tsv: $(X4_LANE)/placed_timing.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/placed_timing.tcl,placed_timing_$*,SIGNOFF_MODE=$*)

# Views for the top, each written with one corner loaded
$(X4_LANE)/abstract.hash: $(X4_LANE)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/abstract.tcl flow/x4/lane/timing_view.tcl $(X4_LANE_COMMON) \
	  $(X4_LANE)/placed.odb

$(X4_LANE)/uruk_lane_x4.lef: $(X4_LANE)/abstract.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/abstract.tcl,abstract)

$(X4_LANE)/uruk_lane_x4_%.lib: $(X4_LANE)/abstract.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/timing_view.tcl,timing_view_$*,VIEW_CORNER=$*)

# Clock tree, then setup and hold repair against the tree's arrivals
x4-lane-cts: $(X4_LANE)/cts.odb

$(X4_LANE)/clock_tree.hash: $(X4_LANE)/placed.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/clock_tree.tcl $(X4_LANE_COMMON) $(X4_LANE)/placed.odb

$(X4_LANE)/clock_tree.odb: $(X4_LANE)/clock_tree.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/clock_tree.tcl,clock_tree)

$(X4_LANE)/cts_setup.hash: $(X4_LANE)/clock_tree.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/cts_setup.tcl $(X4_LANE_COMMON) $(X4_LANE)/clock_tree.odb

$(X4_LANE)/cts_setup.odb: $(X4_LANE)/cts_setup.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/cts_setup.tcl,cts_setup)

$(X4_LANE)/cts.hash: $(X4_LANE)/cts_setup.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/cts_hold.tcl $(X4_LANE_COMMON) $(X4_LANE)/cts_setup.odb

$(X4_LANE)/cts.odb: $(X4_LANE)/cts.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/cts_hold.tcl,cts_hold)

# Global and detailed routing; the detailed router runs on 8 threads
x4-lane-route: $(X4_LANE)/routed.odb

# The first global route and its repair, with repair's serial rebuffer
# chains taken out, then a second route in a session of its own
$(X4_LANE)/route_repair.hash: $(X4_LANE)/cts.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/global_route.tcl $(X4_LANE_COMMON) $(X4_LANE)/cts.odb

$(X4_LANE)/route_repair.odb: $(X4_LANE)/route_repair.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/global_route.tcl,route_repair)

$(X4_LANE)/global_route.hash: $(X4_LANE)/route_repair.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/global_route_final.tcl flow/x4/lane/unchain.tcl $(X4_LANE_COMMON) $(X4_LANE)/route_repair.odb

$(X4_LANE)/global_route.odb: $(X4_LANE)/global_route.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/global_route_final.tcl,global_route)

$(X4_LANE)/routed.hash: $(X4_LANE)/global_route.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/detail_route.tcl $(X4_LANE_COMMON) $(X4_LANE)/global_route.odb

$(X4_LANE)/routed.odb: $(X4_LANE)/routed.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/detail_route.tcl,detail_route,,8)

# Final database, GDS and the routed lane's views for the top
X4_LANE_FINAL_VIEWS := $(X4_LANE)/final/uruk_lane_x4.lef $(X4_LANE)/final/uruk_lane_x4_slow.lib \
  $(X4_LANE)/final/uruk_lane_x4_typ.lib $(X4_LANE)/final/uruk_lane_x4_fast.lib
x4-lane-final: $(X4_LANE)/final.gds $(X4_LANE_FINAL_VIEWS)

$(X4_LANE)/final.hash: $(X4_LANE)/routed.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/final.tcl $(X4_LANE_COMMON) $(X4_LANE)/routed.odb

$(X4_LANE)/final.odb: $(X4_LANE)/final.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/final.tcl,final)

$(X4_LANE)/stream.hash: $(X4_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/stream.sh $(X4_LANE)/final.def

$(X4_LANE)/final.gds: $(X4_LANE)/stream.hash
	@flock $(X4_LANE)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of uruk_lane_x4"; \
	  /usr/bin/time -f "stream %e s" -a -o $(X4_LANE)/logs/times.txt \
	  flow/x4/lane/stream.sh > $(X4_LANE)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(X4_LANE)/logs/stream.log; exit 1; }'

$(X4_LANE)/final_views.hash: $(X4_LANE)/final.odb FORCE
	@$(STAGE_HASH) $@ flow/x4/lane/final_abstract.tcl flow/x4/lane/final_view.tcl $(X4_LANE_COMMON) \
	  $(X4_LANE)/final.odb

$(X4_LANE)/final/uruk_lane_x4.lef: $(X4_LANE)/final_views.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/final_abstract.tcl,final_abstract)

$(X4_LANE)/final/uruk_lane_x4_%.lib: $(X4_LANE)/final_views.hash
	$(call openroad_stage,x4/lane,flow/x4/lane/final_view.tcl,final_view_$*,VIEW_CORNER=$*)

# Whole sign-off of the routed lane, both modes and every corner
x4-lane-signoff: x4-lane-final x4-tb
	signoff run signoff/uruk_lane_x4.toml $(SIGNOFF_ARGS) --out build/signoff/uruk_lane_x4_full


# Picture of the routed lane for the run record
runs/x4_lane_routed.png: $(X4_LANE)/final.gds flow/x4/lane/picture.py
	$(PYTHON_EXE) flow/x4/lane/picture.py $(X4_LANE)/final.gds $@
