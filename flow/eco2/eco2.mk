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
