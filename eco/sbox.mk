# ------------------------------------------------------------------------------
# sbox.mk
# Release 2.0: the uniform masked S-box
# ------------------------------------------------------------------------------

SBOX              := $(ECO_BUILD)/sbox
SBOX_PATCHES      := eco/egress/rtl.patch eco/rate/rtl.patch eco/fixes/rtl.patch eco/sbox/rtl.patch
SBOX_BASE         := $(SBOX)/base
SBOX_BASE_PATCHES := eco/egress/rtl.patch eco/rate/rtl.patch eco/sbox/rtl.patch

.PHONY: sbox-rtl sbox-bench sbox-leakage

sbox-rtl: $(SBOX)/rtl/done

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------

# The patch is stacked on the egress and admission patches of releases 1.2
# and 1.3 and on the fixes of release 1.3.1 (eco/fixes.mk), on a copy of the
# frozen RTL.
$(SBOX)/rtl.sha: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) $(SBOX_PATCHES)

$(SBOX)/rtl/done: $(SBOX)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)
	$(foreach patch,$(SBOX_PATCHES),patch -s -p2 -d $(@D) < $(patch) &&) true
	touch $@

# The same copy without the fixes, from which the lane is laid out before
# the fixes' ECO
$(SBOX_BASE)/rtl.sha: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) $(SBOX_BASE_PATCHES)

$(SBOX_BASE)/rtl/done: $(SBOX_BASE)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)
	$(foreach patch,$(SBOX_BASE_PATCHES),patch -s -p2 -d $(@D) < $(patch) &&) true
	touch $@

# ------------------------------------------------------------------------------
# S-box bench and leakage computation
# ------------------------------------------------------------------------------

# The registers of release 2.0's S-box must follow its sharing cycle by
# cycle, and release 1.3's S-box must fail against it.
sbox-bench: $(SBOX)/rtl/done
	RTL_DIR=$(SBOX)/rtl SHARING=2.0 BUILD_DIR=$(CURDIR)/$(SBOX)/bench sh tests/leakage/run.sh
	! SHARING=2.0 BUILD_DIR=$(CURDIR)/$(SBOX)/bench_1_3 sh tests/leakage/run.sh > $(SBOX)/bench_1_3.log 2>&1
	tail -2 $(SBOX)/bench_1_3.log

# The exact computation over all secrets, for both sharings. Release 1.3
# must give its recorded figures, and its report must fail the expectation
# of release 2.0.
SBOX_LEAKAGE_JOBS ?= 8

sbox-leakage:
	mkdir -p $(SBOX)/leakage
	$(PYTHON) -m model.leakage --sharing 2.0 --jobs $(SBOX_LEAKAGE_JOBS) \
		--expect tests/cases/sbox_leakage_2_0.txt > $(SBOX)/leakage/release_2_0.txt
	tail -1 $(SBOX)/leakage/release_2_0.txt
	$(PYTHON) -m model.leakage --sharing 1.3 --jobs $(SBOX_LEAKAGE_JOBS) \
		--expect tests/cases/sbox_leakage_1_3.txt > $(SBOX)/leakage/release_1_3.txt
	tail -1 $(SBOX)/leakage/release_1_3.txt
	! $(PYTHON) -c 'import sys; from model.leakage import expected_lines; \
		sys.exit(1 if expected_lines(open(sys.argv[1]).read(), open(sys.argv[2]).read()) else 0)' \
		$(SBOX)/leakage/release_1_3.txt tests/cases/sbox_leakage_2_0.txt

# ------------------------------------------------------------------------------
# Both levels through their own stages
# ------------------------------------------------------------------------------

# Release 2.0's lane is built as the frozen lane was from the copy without
# the fixes, taken to the updated kit by the kit-update ECO, and given the
# kept-slot fix by a functional ECO (eco/fixes.mk). The fixed copy's
# synthesis is the reference of the equivalence check. The fix adds one
# flop and 28 cells, which an ECO places without moving the rest, where a
# run of the whole lane from the fixed copy missed setup by 2.8 ns after
# its global route. The top is built from the fixed copy through its own
# stages on the lane before the fixes, and its kit-update ECO takes the
# fixed lane. The lane's die is sized from the frozen lane's counts, so that it
# keeps the frozen lane's frame, while the floorplan check holds the start
# utilization of the new netlist. The top's frame comes from its settings.
# The ECOs of this build also pad output ports that miss hold, which the
# new lane's output registers did at the fast corner on the updated kit,
# place the hold pads of SRAM pins at the pins, and move the leaf buffers
# whose clock pins are over 0.20 ns of slew at the slow corner to their
# registers, which keeps the typical corner that sign-off holds to 150 ps.
SBOX_LANE          := $(SBOX)/echidna_lane
SBOX_LANE_ECO      := $(SBOX)/echidna_lane_eco
SBOX_BASE_LANE     := $(SBOX_BASE)/echidna_lane
SBOX_BASE_LANE_ECO := $(SBOX_BASE)/echidna_lane_eco
SBOX_CE            := $(SBOX)/echidna_ce
SBOX_CE_ECO        := $(SBOX)/echidna_ce_eco
SBOX_LANE_RTL      := $(patsubst rtl/%,$(SBOX)/rtl/%,$(LANE_RTL))
SBOX_BASE_LANE_RTL := $(patsubst rtl/%,$(SBOX_BASE)/rtl/%,$(LANE_RTL))
SBOX_CE_RTL        := $(patsubst rtl/%,$(SBOX)/rtl/%,$(CE_RTL))
SBOX_MAKE           = $(MAKE) --no-print-directory HOLD_PAD_PINS=1 CLOCK_PIN_SLEW=0.20 LANE_BUILD=$(SBOX_BASE_LANE) \
                      LANE_RTL='$(SBOX_BASE_LANE_RTL)' LANE_PLAN_COUNTS=$(LANE_BUILD)/synth/counts.json \
                      LANE_ECO=$(SBOX_BASE_LANE_ECO) CE_BUILD=$(SBOX_CE) CE_RTL='$(SBOX_CE_RTL)' \
                      CE_LANE_VIEWS=$(SBOX_BASE_LANE)/views CE_LANE_GDS=$(SBOX_BASE_LANE)/final/final.gds \
                      CE_ECO=$(SBOX_CE_ECO) CE_ECO_LANE=$(SBOX_LANE_ECO)
SBOX_SYNTH_MAKE     = $(MAKE) --no-print-directory LANE_BUILD=$(SBOX_LANE) LANE_RTL='$(SBOX_LANE_RTL)'

.PHONY: sbox-lane sbox-top

sbox-lane: $(SBOX)/rtl/done $(SBOX_BASE)/rtl/done $(LANE_BUILD)/synth/synth.v
	$(SBOX_MAKE) lane lane-eco fixes-lane-eco
	$(SBOX_SYNTH_MAKE) $(SBOX_LANE)/synth/synth.v

sbox-top: sbox-lane
	$(SBOX_MAKE) ce ce-eco

# ------------------------------------------------------------------------------
# Project checks on both layouts of release 2.0
# ------------------------------------------------------------------------------

# The checks of the earlier layouts, with the frames held to the lane after
# the kit-update ECO and the frozen top, the share cones of every S-box held to release
# 2.0's sharing, and flat timing across both levels.
SBOX_LANE_DEF := $(SBOX_LANE_ECO)/final/final.def
SBOX_CE_DEF   := $(SBOX_CE_ECO)/final/final.def
SBOX_CONES     = $(PYTHON) tests/check_share_cones.py --sharing 2.0 --cell-libs $(KIT_LIBS)

.PHONY: sbox-checks sbox-cones sbox-flat

sbox-checks: sbox-top sbox-cones
	$(PYTHON) tests/check_banned.py --list $(KIT_BUILD)/banned_cells.txt $(SBOX_LANE_ECO)/final/final.v \
		$(SBOX_CE_ECO)/final/final.v
	! $(PYTHON) tests/check_banned.py --list $(KIT_BUILD)/banned_cells.txt $(SBOX_BASE_LANE)/final/final.v
	$(PYTHON) tests/check_macros_kept.py --start $(LANE_ECO)/final/final.def --eco $(SBOX_LANE_DEF) \
		--macro 'RM_IHPSG13_.*'
	sed -E '0,/RM_IHPSG13_1P_512x32_c2_bm_bist \+ (FIXED|PLACED) \( ([0-9]+)/s//RM_IHPSG13_1P_512x32_c2_bm_bist + \1 ( 1\2/' \
		$(SBOX_LANE_DEF) > $(SBOX)/moved_macro.def
	! $(PYTHON) tests/check_macros_kept.py --start $(LANE_ECO)/final/final.def --eco $(SBOX)/moved_macro.def \
		--macro 'RM_IHPSG13_.*'
	$(PYTHON) tests/check_macros_kept.py --start $(CE_BUILD)/final/final.def --eco $(SBOX_CE_DEF) \
		--macro 'RM_IHPSG13_.*' --macro echidna_lane
	$(PYTHON) tests/check_floorplan.py --verbose $(SBOX_LANE_DEF) --start-def $(SBOX_BASE_LANE)/scan/scan.def \
		--lef $(KIT)/sg13g2_sram/lef/$(LANE_SRAM).lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	$(PYTHON) tests/check_floorplan.py $(SBOX_CE_DEF) --settings $(CE_SETTINGS) --lane-def $(SBOX_LANE_DEF) \
		--lef $(SBOX_LANE_ECO)/views/echidna_lane.lef $(foreach lef,$(CE_SRAM_LEFS),--lef $(lef)) \
		--lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	$(PYTHON) tests/check_tm2_spacing.py $(SBOX_CE_DEF)
	$(PYTHON) flow/ce/power_sources.py --def $(SBOX_CE_DEF) --toml signoff/echidna_ce_sbox.toml --check
	$(call views_apart,$(SBOX_LANE_ECO)/views/echidna_lane_fast.lib,$(SBOX_LANE_ECO)/views/echidna_lane_slow.lib)
	sh tests/scan_shift/run.sh lane $(SBOX_LANE_ECO)/final/final.v --build $(SBOX)/scan_shift/lane
	sh tests/scan_shift/run.sh ce $(SBOX_CE_ECO)/final/final.v $(SBOX_LANE_ECO)/final/final.v \
		--build $(SBOX)/scan_shift/ce
	RTL_DIR=$(CURDIR)/$(SBOX)/rtl LANE_NETLIST=$(SBOX_LANE_ECO)/final/final.v BUILD_DIR=$(CURDIR)/$(SBOX)/xcheck \
		sh tests/xcheck/run.sh

# Every share register's cone in both final netlists, a copy of the lane
# with one cone joined to a third share must fail, and so must release
# 1.1's lane, whose S-boxes are those of release 1.3, against release 2.0's
# sharing.
sbox-cones: sbox-top
	$(SBOX_CONES) $(SBOX_LANE_ECO)/final/final.v
	$(SBOX_CONES) --lane-views $(SBOX_LANE_ECO)/views $(SBOX_CE_ECO)/final/final.v
	sh tests/check_share_cones_negative.sh $(SBOX)/cones/joined_lane $(SBOX_LANE_ECO)/final/final.v \
		--sharing 2.0 --cell-libs $(KIT_LIBS)
	! $(SBOX_CONES) $(LANE_ECO)/final/final.v > $(SBOX)/cones/release_1_1_lane.log 2>&1
	tail -1 $(SBOX)/cones/release_1_1_lane.log

sbox-flat: sbox-top
	$(SBOX_MAKE) ce-eco-flat

# ------------------------------------------------------------------------------
# Release 1.3's project tests on release 2.0
# ------------------------------------------------------------------------------

# The rate, mask-byte, margin, egress-fault and forced-fault targets of
# release 1.3 on release 2.0's copy, with their own folders and log names,
# and the duplicate-datapath checks on release 2.0's lane netlist.
SBOX_TESTS_MAKE = $(MAKE) --no-print-directory RATE_COPY=$(SBOX)/rtl MASK_COPY=$(SBOX)/rtl \
                  RATE_MARGIN_LEAST=24 RATE_MARGIN_COPIES= RATE_EXTRA_LAST=1846 MASK_BYTES_ARGS=+open_load \
                  RATE_RELEASE=release_2_0 RATE_TESTS=$(SBOX)/rate_tests RATE_MARGIN=$(SBOX)/rate_margin \
                  MASK_BYTES=$(SBOX)/mask_bytes FAULT_COPY=$(SBOX)/rtl FAULT_WORK=$(SBOX)/faults

.PHONY: sbox-tests

sbox-tests: $(SBOX)/rtl/done sbox-lane
	$(SBOX_TESTS_MAKE) rate-tests rate-margin mask-bytes rate-top-fault-cases
	$(SBOX_SYNTH_MAKE) check-duplicate
	BUILD_DIR=$(CURDIR)/$(SBOX)/duplicate_fault sh tests/duplicate_fault/run.sh $(SBOX_LANE)/synth/synth.v
