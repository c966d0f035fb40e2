# ECO 3's chip with its ports on Metal5, on ECO 3's final database: the
# database, DEF, netlist and extraction (flow/eco3_ports/final.tcl), then the
# GDS by ECO 3's stream script (flow/eco3_ports/stream.sh). This is the ECO 3
# chip that signoff/uruk_chip_eco3.toml, the hand-off and ECO 3's own checks
# read; ECO 3's own stages stay as they were.

.PHONY: eco3-ports
eco3-ports: $(ECO3_SIGNED)/final.gds
eco3: eco3-ports

$(ECO3_SIGNED)/final.hash: $(ECO3_CHIP)/final.odb FORCE
	@mkdir -p $(ECO3_SIGNED)
	@$(STAGE_HASH) $@ flow/eco3_ports/final.tcl $(CHIP_ROUTED_COMMON) $(ECO3_CHIP)/final.odb $(ECO3_LANE_VIEWS)

$(ECO3_SIGNED)/final.odb: $(ECO3_SIGNED)/final.hash
	$(call openroad_stage,eco3/ports,flow/eco3_ports/final.tcl,final,$(ECO3_CHIP_ENV) PORTS_IN=$(ECO3_CHIP)/final.odb PORTS_OUT=$(ECO3_SIGNED))

$(ECO3_SIGNED)/stream.hash: $(ECO3_SIGNED)/final.odb $(ECO3_LANE)/final.gds FORCE
	@$(STAGE_HASH) $@ flow/eco3_ports/stream.sh flow/eco3/chip_stream.sh flow/chip/seal_ring.py flow/chip/fill.py \
	  flow/chip/critical_nets.tcl $(CHIP_ROUTED_COMMON) $(ECO3_SIGNED)/final.def $(ECO3_SIGNED)/final.odb \
	  $(ECO3_SIGNED)/final/uruk_chip.spef $(ECO3_LANE)/final.gds

$(ECO3_SIGNED)/final.gds: $(ECO3_SIGNED)/stream.hash
	@flock $(ECO3_SIGNED)/.lock $(SHELL) -c '[ $@ -nt $< ] && exit 0; \
	  echo "KLayout stream of the ECO 3 chip with its ports on Metal5"; \
	  /usr/bin/time -f "stream %e s" -a -o $(ECO3_SIGNED)/logs/times.txt \
	  env PORTS_OUT=$(ECO3_SIGNED) flow/eco3_ports/stream.sh > $(ECO3_SIGNED)/logs/stream.log 2>&1 \
	  || { tail -n 40 $(ECO3_SIGNED)/logs/stream.log; exit 1; }'
