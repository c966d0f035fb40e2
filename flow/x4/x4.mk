# Derivative x4: release 1.3 with four lanes. Its RTL is release 1.3's (the
# 1.0 sources with ECO 1, ECO 2 and ECO 3) with the lane and top renamed to
# uruk_lane_x4 and uruk_chip_x4 and x4/rtl.patch applied; its bench is
# release 1.3's with x4/tb.patch. Everything is built under build/x4.

X4 := build/x4

.PHONY: x4-rtl x4-tb
x4-rtl: $(X4)/rtl.stamp
x4-tb: $(X4)/tb.stamp

# Patched copies of the RTL and the bench
$(X4)/rtl.hash: $(ECO3)/rtl.stamp FORCE
	@mkdir -p $(X4)
	@$(STAGE_HASH) $@ $(ECO3_RTL_FILES) eco/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch x4/rtl.patch

$(X4)/rtl.stamp: $(X4)/rtl.hash
	rm -rf $(X4)/rtl
	cp -r $(ECO3)/rtl $(X4)/rtl
	mv $(X4)/rtl/uruk_lane.sv $(X4)/rtl/uruk_lane_x4.sv
	mv $(X4)/rtl/uruk_chip.sv $(X4)/rtl/uruk_chip_x4.sv
	patch -s -d $(X4) -p1 --no-backup-if-mismatch < x4/rtl.patch
	touch $@
