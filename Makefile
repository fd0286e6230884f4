# ------------------------------------------------------------------------------
# Makefile
# Build of the ECHIDNA-CE levels
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# Stamps are written under make -n as well, so that a dry run lists only
# the stages whose inputs changed.
dry_run  = $(findstring n,$(firstword -$(MAKEFLAGS)))
STAMP    = +$(PYTHON) flow/common/stamp.py $(if $(dry_run),--dry-run)
comma   := ,
empty   :=
space   := $(empty) $(empty)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all FORCE ci signoff check-duplicate lane-floorplan-check lane-routed-check ce-routed-check \
        lane-scan-shift ce-scan-shift
FORCE:

all: lane

# picture DEF PNG
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(2).log 2>&1 && test -s $(2)

include tools/tools.mk
include flow/lane/lane.mk
-include flow/ce/ce.mk
include flow/handoff/handoff.mk
include flow/kit/kit.mk
include eco/eco.mk
include eco/egress.mk
include eco/rate_lane.mk
include eco/rate_top.mk
include eco/rate_tests.mk
include eco/sbox.mk
include eco/fixes.mk

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The duplicate datapath must survive synthesis register for register.
check-duplicate: $(LANE_BUILD)/synth/synth.v
	$(PYTHON) tests/check_duplicate.py $< --self-test
	! $(PYTHON) tests/check_duplicate.py tests/cases/duplicate_merged.v

lane-floorplan-check: $(LANE_BUILD)/place/place.odb
	$(PYTHON) tests/check_floorplan.py $(LANE_BUILD)/place/place.def --start-def $(LANE_BUILD)/scan/scan.def \
		--lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef

# The same floorplan and scan checks on the routed layouts
lane-routed-check: $(LANE_BUILD)/final/final.odb
	$(PYTHON) tests/check_floorplan.py $(LANE_BUILD)/final/final.def --start-def $(LANE_BUILD)/scan/scan.def \
		--lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef

ce-routed-check: $(CE_BUILD)/final/final.odb
	$(PYTHON) tests/check_floorplan.py $(CE_BUILD)/final/final.def --settings $(CE_SETTINGS) \
		--lane-def $(LANE_BUILD)/final/final.def \
		--lef $(CE_LANE_LEF) $(foreach lef,$(CE_SRAM_LEFS),--lef $(lef)) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	$(PYTHON) tests/check_tm2_spacing.py $(CE_BUILD)/final/final.def
	$(PYTHON) flow/ce/power_sources.py --def $(CE_BUILD)/final/final.def --toml signoff/echidna_ce.toml --check
	! $(PYTHON) flow/ce/power_sources.py --def tests/cases/tm2_close_straps.def --toml signoff/echidna_ce.toml --check

# Scan shift through every chain of the routed netlists, with the self-test
# that sees it fail on altered chains
lane-scan-shift: $(LANE_BUILD)/final/final.odb
	sh tests/scan_shift/run.sh lane --self-test

ce-scan-shift: $(CE_BUILD)/final/final.odb $(LANE_BUILD)/final/final.odb
	sh tests/scan_shift/run.sh ce --self-test

# ------------------------------------------------------------------------------
# Held-result margin of the egress
# ------------------------------------------------------------------------------

# The directed run must reach the least margin of 4 cycles on the released
# RTL. A copy that frees a held result 4 cycles late, or whose drain rests a
# cycle after each block, must fail it, and a copy that frees it 3 cycles
# late must show a margin of 1.
MARGIN_BUILD := build/egress_margin
MARGIN_RUN    = RTL_DIR=$(CURDIR)/$(MARGIN_BUILD)/$(1)/rtl BUILD_DIR=$(CURDIR)/$(MARGIN_BUILD)/$(1)/bench \
                sh tests/egress_margin/run.sh $(2) > $(MARGIN_BUILD)/$(1).log 2>&1

.PHONY: egress-margin egress-margin-survey

egress-margin: $(EGRESS)/rtl/done
	rm -rf $(MARGIN_BUILD)
	for copy in released late_free late_free_3 slow_drain; do \
	    mkdir -p $(MARGIN_BUILD)/$$copy && cp -r $(EGRESS)/rtl $(MARGIN_BUILD)/$$copy/rtl || exit 1; \
	done
	patch -s -p1 -d $(MARGIN_BUILD)/late_free/rtl < tests/egress_margin/late_free.patch
	patch -s -p1 -d $(MARGIN_BUILD)/late_free_3/rtl < tests/egress_margin/late_free.patch
	sed -i 's/FREE_DELAY = 4;/FREE_DELAY = 3;/' $(MARGIN_BUILD)/late_free_3/rtl/echidna_dispatch_egress.sv
	grep -q 'FREE_DELAY = 3;' $(MARGIN_BUILD)/late_free_3/rtl/echidna_dispatch_egress.sv
	patch -s -p1 -d $(MARGIN_BUILD)/slow_drain/rtl < tests/egress_margin/slow_drain.patch
	$(call MARGIN_RUN,released,) & \
	$(call MARGIN_RUN,late_free,) & \
	$(call MARGIN_RUN,late_free_3,+expect_margin=1) & \
	$(call MARGIN_RUN,slow_drain,) & \
	wait
	grep -h 'MARGIN least\|egress_margin:' $(MARGIN_BUILD)/*.log
	grep -q '^egress_margin: PASS$$' $(MARGIN_BUILD)/released.log
	grep -q '^egress_margin: PASS$$' $(MARGIN_BUILD)/late_free_3.log
	grep -q '^egress_margin: FAIL$$' $(MARGIN_BUILD)/late_free.log
	grep -q 'ERROR egress fault at cycle' $(MARGIN_BUILD)/late_free.log
	grep -q '^egress_margin: FAIL$$' $(MARGIN_BUILD)/slow_drain.log
	grep -q 'ERROR least margin 1 cycles, expected 4' $(MARGIN_BUILD)/slow_drain.log

# The monitor bound into every run of the sign-off bench and into the
# project's top-level tests, on the released RTL and its fault benches
egress-margin-survey: $(EGRESS)/rtl/done
	rm -rf $(MARGIN_BUILD)_survey
	mkdir -p $(MARGIN_BUILD)_survey/copy/tests
	cp -r tests/fault tests/common $(MARGIN_BUILD)_survey/copy/tests
	cp -r tb $(MARGIN_BUILD)_survey/copy
	patch -s -p1 -d $(MARGIN_BUILD)_survey/copy < eco/egress/tests.patch
	$(PYTHON) tests/egress_margin/survey.py --rtl $(EGRESS)/rtl --fault-tests $(MARGIN_BUILD)_survey/copy/tests \
		--build $(MARGIN_BUILD)_survey/runs --jobs 4

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels rebuilt to GDS from the committed files, the updated kit and
# both kit-update ECOs, then release 2.0 through its own stages and its
# kit-update ECO, the project's own checks on every layout, the slot model,
# the margin checks of release 1.3 with their bad copies, the S-box,
# leakage, rate, margin and fix tests of release 2.0, and six
# whole sign-off runs one after the other: the frozen lane and top, the
# post-ECO lane and top, whose levels checks read the lane's runs, and the
# lane and top of release 2.0. It runs outside CI, and so do the sweeps of
# K1 load times (make rate-sweeps). Every step runs even when an earlier one
# fails, and the target fails at the end if any did. SIGNOFF_ARGS goes to
# every run (--record after a change that moves the main figures). Only the
# line of the project steps calls make, so that make -n signoff prints the
# sign-off runs and the steps' commands and runs none of them.
#
# The functional ECOs of releases 1.2 to 1.3.1 (egress-eco, rate-lane-eco,
# rate-top-eco, their checks and their sign-off configurations) are not part
# of it, because release 2.0 is built through its own stages. Their scripts
# stay in eco/ and still build by name.
SIGNOFF_ARGS  ?=
SIGNOFF_FAILED := build/signoff_failed_steps.txt
SIGNOFF_STEPS := lane-routed-check lane-scan-shift ce-routed-check ce-flat ce-scan-shift eco-checks ce-eco-flat \
                 slot-model rate-margin sbox-bench sbox-leakage sbox-checks sbox-flat sbox-tests fixes-checks
SIGNOFF_RUNS  := echidna_lane echidna_ce echidna_lane_eco echidna_ce_eco echidna_lane_sbox echidna_ce_sbox

signoff: lane ce lane-eco ce-eco sbox-top fixes-bench
	mkdir -p build
	rm -f $(SIGNOFF_FAILED)
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_FAILED); done
	sh tests/xcheck/run.sh || echo xcheck >> $(SIGNOFF_FAILED)
	for run in $(SIGNOFF_RUNS); do \
	    signoff run signoff/$$run.toml -j 8 $(SIGNOFF_ARGS) || echo signoff-$$run >> $(SIGNOFF_FAILED); \
	done
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	echo "make signoff: every step passed"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	$(PYTHON) tests/run_ci.py
