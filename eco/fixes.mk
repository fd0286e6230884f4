# ------------------------------------------------------------------------------
# fixes.mk
# Kept slot of key loads and reset crossings
# ------------------------------------------------------------------------------

# Release 2.0 carries two fixes of release 1.3.1 as one patch, stacked on
# the egress and admission patches and under the S-box patch (eco/sbox.mk).
# The copy built here is release 1.3.1 with the fixes alone, so that each
# test shows the fix on its own.
FIXES         := $(ECO_BUILD)/fixes
FIXES_PATCHES := eco/egress/rtl.patch eco/rate/rtl.patch eco/fixes/rtl.patch
FIXES_TESTS   := eco/rate/tests.patch eco/fixes/tests.patch

.PHONY: fixes-rtl fixes-bench fixes-checks k1-load-time reset-domains handshake-reset ring-reset-timing clear-reset

fixes-rtl: $(FIXES)/rtl/done
fixes-bench: $(FIXES)/tb/done
fixes-checks: k1-load-time reset-domains handshake-reset ring-reset-timing clear-reset

# ------------------------------------------------------------------------------
# Patched RTL and lane bench
# ------------------------------------------------------------------------------

$(FIXES)/rtl.sha: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) $(FIXES_PATCHES)

$(FIXES)/rtl/done: $(FIXES)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)
	$(foreach patch,$(FIXES_PATCHES),patch -s -p2 -d $(@D) < $(patch) &&) true
	touch $@

# The lane's sign-off bench predicts in_ready from the kept-slot rule, so
# release 2.0's lane runs it with both bench patches.
$(FIXES)/tb.sha: FORCE
	@$(STAMP) $@ $(wildcard tb/*.sv tb/models/*) $(FIXES_TESTS)

$(FIXES)/tb/done: $(FIXES)/tb.sha
	rm -rf $(@D)
	cp -r tb $(@D)
	$(foreach patch,$(FIXES_TESTS),patch -s -p1 -d $(FIXES) < $(patch) &&) true
	touch $@

# ------------------------------------------------------------------------------
# K1 load time under full-rate traffic
# ------------------------------------------------------------------------------

# Loads at random points of a full-rate stream, each timed by the first
# word of the next load. Release 1.3.1 must exceed 400 cycles, and both
# fixed copies must stay within them.
K1_TIME    := $(FIXES)/k1_load_time
k1_time_run = RTL_DIR=$(CURDIR)/$(2) BUILD_DIR=$(CURDIR)/$(K1_TIME)/$(1) sh tests/k1_load_time/run.sh \
	> $(K1_TIME)/$(1).log 2>&1

k1-load-time: $(RATE_TOP)/rtl/done $(FIXES)/rtl/done $(SBOX)/rtl/done
	rm -rf $(K1_TIME)
	mkdir -p $(K1_TIME)
	$(call k1_time_run,release_1_3_1_fixed,$(FIXES)/rtl)
	$(call k1_time_run,release_2_0,$(SBOX)/rtl)
	! $(call k1_time_run,release_1_3_1,$(RATE_TOP)/rtl)
	grep -H 'k1_load_time:\|over 400' $(K1_TIME)/*.log
	grep -q '^k1_load_time: PASS$$' $(K1_TIME)/release_1_3_1_fixed.log
	grep -q '^k1_load_time: PASS$$' $(K1_TIME)/release_2_0.log
	grep -q '^k1_load_time: FAIL$$' $(K1_TIME)/release_1_3_1.log

# ------------------------------------------------------------------------------
# Reset-domain crossings
# ------------------------------------------------------------------------------

# No register may take data in the same cycle from a register that a reset
# clears asynchronously unless that reset clears it too. The first stages
# of synchronizers and the handshakes' capture registers are the crossing
# points. Release 2.0's final top must pass, the top of release 1.1 to 1.3.1
# (whose reset crossings the ECOs left as they were) must fail with the
# counts among its violations, and so must the bad hand-written case.
RESET_DOMAINS_LIBS := $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
RESET_DOMAINS       = $(PYTHON) tests/check_reset_domains.py $(foreach lib,$(RESET_DOMAINS_LIBS),--liberty $(lib)) \
	--reset rst_n --reset ring_rst_n --constant test_mode=0 --constant scan_en=0 \
	--macro 'RM_IHPSG13_1P_*=ignore:SRAM contents are undefined after a reset, so their inputs are not judged' \
	--macro 'echidna_lane=register:rst_n' \
	--exempt '*sync.meta*=first stage of a two-flop synchronizer'
RESET_CAPTURE       = --exempt '*_crossing.captured*=capture register of a handshake, used only when the source reset was not seen'

reset-domains: sbox-top
	mkdir -p $(FIXES)/reset_domains
	sh tests/check_reset_domains_negative.sh $(FIXES)/reset_domains/cases $(RESET_DOMAINS_LIBS)
	$(RESET_DOMAINS) $(RESET_CAPTURE) --liberty $(SBOX_LANE_ECO)/views/echidna_lane_slow.lib \
		$(SBOX_CE_ECO)/final/final.v | tee $(FIXES)/reset_domains/release_2_0.log
	! $(RESET_DOMAINS) --liberty $(LANE_ECO)/views/echidna_lane_slow.lib $(CE_ECO)/final/final.v \
		> $(FIXES)/reset_domains/release_1_1.log 2>&1
	tail -1 $(FIXES)/reset_domains/release_1_1.log
	grep -q 'VIOLATION ring_rst_n clk u_ring.g_count' $(FIXES)/reset_domains/release_1_1.log

# ------------------------------------------------------------------------------
# Handshake under random resets
# ------------------------------------------------------------------------------

# The ring slice's handshake alone, in both directions of its clocks, under
# independent resets of 100 to 300 ns on either side
handshake-reset: $(FIXES)/rtl/done
	sh tests/handshake_reset/run.sh $(FIXES)/rtl $(FIXES)/handshake_reset

# Edges at which each reset acts in the other domain, clears at a core
# reset and the crossing delays, on the ring slice inside the top with the
# other units as stand-ins. Release 1.3.1 and three changed copies must fail.
ring-reset-timing: $(FIXES)/rtl/done $(RATE_TOP)/rtl/done
	sh tests/ring_reset_timing/run.sh $(FIXES)/rtl $(RATE_TOP)/rtl $(FIXES)/ring_reset_timing

# REFUSED_COUNT read at the ports 2 us after a clear, a core reset of 100 to
# 130 ns at a random time after the clear's data flit and a refused unit
# from the release, on the whole top of release 2.0.1's copy. The same copy
# with release 2.0's ring files must read 0 in some trial.
clear-reset: $(SBOX)/rtl/done
	sh tests/clear_reset/run.sh $(SBOX)/rtl $(FIXES)/clear_reset

# ------------------------------------------------------------------------------
# Kept-slot ECO of release 2.0's lane
# ------------------------------------------------------------------------------

# The lane of the copy without the fixes, after its kit-update ECO, is
# copied, and only the fix's logic is added, on the updated kit's cells
# and extraction rules. Its views are written one corner a session.
FIXES_LANE_ENV      = FLOW_DIR=$(CURDIR)/flow LANE_BUILD=$(CURDIR)/$(SBOX_LANE_ECO) ECO_DIR=$(CURDIR)/eco \
                      CELL_LIB_DIR=$(abspath $(KIT_LIBS)) EXTRACT_RULES=$(abspath $(KIT_RULES)) \
                      KIT_BUILD=$(abspath $(KIT_BUILD)) BANNED_CELLS=$(abspath $(KIT_BUILD))/banned_cells.txt
FIXES_LANE_SCRIPTS := eco/fixes_lane_eco.tcl eco/egress_cells.tcl eco/rate_lane_trees.tcl eco/legalize.tcl \
                      eco/arrivals.tcl eco/path_repair.tcl flow/common/electrical.tcl flow/common/hold_pad.tcl \
                      flow/common/parasitics.tcl flow/common/extract.tcl
FIXES_VIEWS_SDC    := $(SBOX_BASE_LANE)/views/echidna_lane.views.sdc

.PHONY: fixes-lane-eco

fixes-lane-eco: $(SBOX_LANE_ECO)/final/final.gds $(SBOX_LANE_ECO)/views/echidna_lane.lef

$(SBOX_LANE_ECO)/inputs.sha: $(SBOX_BASE_LANE_ECO)/final/final.odb FORCE
	@$(STAMP) $@ $(SBOX_BASE_LANE_ECO)/final/final.def $(KIT_BUILD)/kit.rpt $(LANE_FUNC_SDC) $(LANE_SETUP) \
		flow/lane/reports.tcl $(FIXES_LANE_SCRIPTS)

$(SBOX_LANE_ECO)/final/final.odb: $(SBOX_LANE_ECO)/inputs.sha
	rm -rf $(SBOX_LANE_ECO)/place $(SBOX_LANE_ECO)/route $(SBOX_LANE_ECO)/final $(SBOX_LANE_ECO)/views
	mkdir -p $(SBOX_LANE_ECO)/final
	cp $(SBOX_BASE_LANE_ECO)/final/final.odb $(SBOX_LANE_ECO)/start.odb
	$(FIXES_LANE_ENV) CORNERS='$(LANE_CORNERS)' SDC=$(CURDIR)/$(LANE_FUNC_SDC) \
		ECO_START=$(CURDIR)/$(SBOX_LANE_ECO)/start.odb $(call run_pnr_route,eco/fixes_lane_eco.tcl,$(@D)/eco.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/eco.log $(PNR_SDC_FAULTS) --need 'Number of violations = 0\.$$' \
		--need 'ECO cells: '
	test ! -s $(@D)/drc.rpt
	cat $(@D)/eco.rpt $(@D)/summary.rpt

$(SBOX_LANE_ECO)/final/final.gds: $(SBOX_LANE_ECO)/final/final.odb
	$(PYTHON) flow/common/gds_merge.py --def $(@D)/final.def $(LANE_GDS_INPUTS) --top echidna_lane --out $@
	$(call picture,$(@D)/final.def,$(@D)/final.png)

$(SBOX_LANE_ECO)/views/echidna_lane.lef: $(SBOX_LANE_ECO)/final/final.odb
	mkdir -p $(@D)
	cp $(FIXES_VIEWS_SDC) $(@D)/echidna_lane.views.sdc
	$(foreach corner,$(LANE_VIEW_CORNERS), \
		$(FIXES_LANE_ENV) VIEWS_SDC=$(CURDIR)/$(@D)/echidna_lane.views.sdc VIEW=$(word 1,$(subst :, ,$(corner))) \
		CORNER=$(word 2,$(subst :, ,$(corner))) \
		$(call run_pnr,flow/lane/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log) &&) true
	ls -l $(@D)/echidna_lane.lef $(@D)/echidna_lane_slow.lib $(@D)/echidna_lane_typ.lib $(@D)/echidna_lane_fast.lib
