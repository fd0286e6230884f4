# ------------------------------------------------------------------------------
# rate_top.mk
# Top of release 1.3 on the lane after its rate ECO
# ------------------------------------------------------------------------------

# RATE_TOP_LANE may name another routed lane with its views, such as
# release 1.2's, to run the stage before the new lane exists.
RATE_TOP        := $(ECO_BUILD)/echidna_ce_rate
RATE_TOP_LANE   ?= $(ECO_BUILD)/echidna_lane_rate
RATE_TOP_VIEWS  := $(RATE_TOP_LANE)/views
RATE_TOP_LEF    := $(RATE_TOP_VIEWS)/echidna_lane.lef
RATE_TOP_LIBS   := $(foreach corner,slow typ fast,$(RATE_TOP_VIEWS)/echidna_lane_$(corner).lib)
RATE_TOP_RTL    := $(patsubst rtl/%,$(RATE_TOP)/rtl/%,$(CE_RTL))
RATE_TOP_CONFIG := signoff/echidna_ce_rate_eco.toml

.PHONY: rate-top-rtl rate-top-synth rate-top-eco rate-top-flat rate-top-checks rate-top-fault-cases

rate-top-rtl: $(RATE_TOP)/rtl/done
rate-top-synth: $(RATE_TOP)/synth/synth.v
rate-top-eco: $(RATE_TOP)/final/final.gds
rate-top-flat: $(RATE_TOP)/flat/passed

# The lane's timing views are written with its abstract
$(RATE_TOP_LIBS): $(RATE_TOP_LEF) ;

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------

# The lane keeps the frame of release 1.2: its abstract may differ from the
# one that release 1.2's top was built on only in antenna values.
# lane_frame_kept OLD_LEF NEW_LEF
lane_frame_kept = diff <(sed '/^ *ANTENNA/d' $(1)) <(sed '/^ *ANTENNA/d' $(2)) > /dev/null \
	|| { echo "lane abstract $(2) differs from $(1) in more than its antenna values"; exit 1; }

# A view written with several corners loaded takes the slow clock-to-output
# times, so every clock-to-output arc of the fast view must be faster than
# the same arc of the slow view.
# views_apart FAST_LIB SLOW_LIB
clock_to_output = awk '/timing_type *: *rising_edge/ { edge = 1 } \
	edge && /values\(/ { sub(/.*values\("/, ""); sub(/[,"].*/, ""); print; edge = 0 }' $(1)
views_apart = paste <($(call clock_to_output,$(1))) <($(call clock_to_output,$(2))) \
	| awk 'NF != 2 || $$1 >= $$2 { bad++ } END { print NR " clock-to-output arcs, " bad + 0 " not faster in $(notdir $(1))"; \
	       exit (NR == 0 || bad > 0) }'

# ------------------------------------------------------------------------------
# Patched RTL and its synthesis
# ------------------------------------------------------------------------------

# The egress patch and then the rate patch on a copy of the frozen RTL. The
# rate patch changes the lane alone, so the top's own files equal those of
# release 1.2, and the lanes stay instances of their new views.
$(RATE_TOP)/rtl.sha: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) $(EGRESS_PATCH) eco/rate/rtl.patch

$(RATE_TOP)/rtl/done: $(RATE_TOP)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)
	patch -s -p2 -d $(@D) < $(EGRESS_PATCH)
	patch -s -p2 -d $(@D) < eco/rate/rtl.patch
	touch $@

# The reference netlist of the equivalence check
$(RATE_TOP)/synth/inputs.sha: $(RATE_TOP)/rtl/done $(RATE_TOP_LEF) $(RATE_TOP_VIEWS)/echidna_lane_slow.lib FORCE
	@$(STAMP) $@ $(RATE_TOP_RTL) $(CE_FUNC_SDC) $(RATE_TOP_LEF) $(RATE_TOP_VIEWS)/echidna_lane_slow.lib \
		tools/synth.tcl tools/tools.mk

$(RATE_TOP)/synth/synth.v: $(RATE_TOP)/synth/inputs.sha
	printf '%s\n' $(RATE_TOP_RTL) > $(@D)/files.f
	SYNTH_EXTRA_LIBS='$(RATE_TOP_VIEWS)/echidna_lane_slow.lib' SYNTH_EXTRA_LEFS='$(RATE_TOP_LEF)' \
		$(call run_synthesis,echidna_ce,$(@D)/files.f,$(CE_FUNC_SDC),$(@D),rst_n ring_rst_n,)
	$(call check_registers_kept,$(@D))

# ------------------------------------------------------------------------------
# Release 1.2's routed top on the new lane views
# ------------------------------------------------------------------------------

# A copy of the routed top after the egress ECO is timed on the new views
# and changed only where its timing or electrical limits call for a repair.
RATE_TOP_SCRIPTS := eco/rate_top_eco.tcl eco/rate_top_timing.tcl eco/legalize.tcl eco/arrivals.tcl \
                    flow/common/electrical.tcl flow/common/hold_pad.tcl flow/common/parasitics.tcl \
                    flow/common/extract.tcl eco/rate_top.mk
RATE_TOP_ENV      = $(CE_ECO_ENV) CE_LANE_LEF=$(abspath $(RATE_TOP_LEF)) CE_LANE_VIEWS=$(abspath $(RATE_TOP_VIEWS))

$(RATE_TOP)/inputs.sha: $(EGRESS)/final/final.odb $(RATE_TOP_LEF) $(RATE_TOP_LIBS) FORCE
	@$(STAMP) $@ $(EGRESS)/final/final.def $(KIT_BUILD)/kit.rpt $(CE_FUNC_SDC) $(CE_SHIFT_SDC) $(RATE_TOP_LEF) \
		$(RATE_TOP_LIBS) $(CE_STAGE_TCL) flow/ce/reports.tcl flow/ce/long_paths.tcl $(RATE_TOP_SCRIPTS)

$(RATE_TOP)/final/final.odb: $(RATE_TOP)/inputs.sha
	$(call lane_frame_kept,$(CE_ECO_VIEWS)/echidna_lane.lef,$(RATE_TOP_LEF))
	$(call views_apart,$(RATE_TOP_VIEWS)/echidna_lane_fast.lib,$(RATE_TOP_VIEWS)/echidna_lane_slow.lib)
	rm -rf $(@D)
	mkdir -p $(@D)/shift
	cp $(EGRESS)/final/final.odb $(RATE_TOP)/start.odb
	$(RATE_TOP_ENV) CE_DB=$(CURDIR)/$(RATE_TOP)/start.odb CE_RESULTS=$(CURDIR)/$(@D) \
		$(call run_pnr_route,eco/rate_top_eco.tcl,$(@D)/eco.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/eco.log $(PNR_SDC_FAULTS) --need '^repair called for: ' \
		--need '^cells changed: ' --need 'long paths:'
	test ! -s $(@D)/drc.rpt
	$(RATE_TOP_ENV) CE_SDC=$(CURDIR)/$(CE_SHIFT_SDC) CE_DB=$(CURDIR)/$(@D)/final.odb CE_SPEF=$(CURDIR)/$(@D)/final.spef \
		CE_RESULTS=$(CURDIR)/$(@D)/shift $(call run_pnr,eco/rate_top_timing.tcl,$(@D)/shift/timing.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/shift/timing.log $(PNR_SDC_FAULTS) --need 'long paths:'
	grep -h '^repair called for\|^cells changed' $(@D)/eco.log
	cat $(@D)/summary.rpt $(@D)/shift/summary.rpt

RATE_TOP_GDS_INPUTS = $(subst $(abspath $(CE_LANE_LEF)),$(abspath $(RATE_TOP_LEF)),$(subst \
	$(abspath $(CE_LANE_GDS)),$(abspath $(RATE_TOP_LANE))/final/final.gds,$(CE_GDS_INPUTS)))

$(RATE_TOP)/final/final.gds: $(RATE_TOP)/final/final.odb $(RATE_TOP_LANE)/final/final.gds
	$(PYTHON) flow/common/gds_merge.py --def $(@D)/final.def $(RATE_TOP_GDS_INPUTS) --top echidna_ce --out $(@D)/merged.gds
	$(PYTHON) flow/ce/gds_fold.py --gds $(@D)/merged.gds --top echidna_ce --out $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$(@D)/final.png \
		CE_LANE_LEF=$(RATE_TOP_LEF) PICTURE_WIRES=1 \
		openroad -no_init -exit flow/ce/picture.tcl > $(@D)/final.png.log 2>&1 && test -s $(@D)/final.png

# ------------------------------------------------------------------------------
# Flat timing across both levels
# ------------------------------------------------------------------------------

$(RATE_TOP)/flat/inputs.sha: $(RATE_TOP)/final/final.odb $(RATE_TOP_LANE)/final/final.odb FORCE
	@$(STAMP) $@ $(RATE_TOP)/final/final.v $(RATE_TOP)/final/final.spef $(RATE_TOP_LANE)/final/final.v \
		$(RATE_TOP_LANE)/final/final.spef $(CE_FUNC_SDC) $(CE_SHIFT_SDC) flow/ce/flat_timing.tcl \
		flow/common/parasitics.tcl

$(RATE_TOP)/flat/passed: $(RATE_TOP)/flat/inputs.sha
	rm -f $@ $(@D)/summary.rpt
	$(call flat_timing,$(@D),$(RATE_TOP)/final,$(RATE_TOP_LANE)/final,CELL_LIB_DIR=$(abspath $(KIT_LIBS)))
	touch $@

# ------------------------------------------------------------------------------
# Antennas against the new lane abstract
# ------------------------------------------------------------------------------

# The routed DEF with the new abstract, in the copy without the layer of each
# gate area that the top's flow reads. A copy whose gate areas are cut to
# 0.0001 um2 must show violations.
RATE_TOP_ANTENNAS := $(RATE_TOP)/antennas

# run_antennas NAME
run_antennas = CE_LANE_FLOW_LEF=$(CURDIR)/$(RATE_TOP_ANTENNAS)/$(1).lef CE_DEF=$(CURDIR)/$(RATE_TOP)/final/final.def \
	ANTENNA_REPORT=$(CURDIR)/$(RATE_TOP_ANTENNAS)/$(1).rpt \
	$(call run_pnr,eco/rate_top_antennas.tcl,$(RATE_TOP_ANTENNAS)/$(1).log)
antennas_clean = $(PYTHON) flow/common/log_scan.py $(RATE_TOP_ANTENNAS)/$(1).log --fail 'ERROR' \
	--need 'Found 0 net violations\.' --need 'Found 0 pin violations\.'

$(RATE_TOP_ANTENNAS)/passed: $(RATE_TOP)/final/final.odb $(RATE_TOP_LEF) eco/rate_top_antennas.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $(RATE_TOP_LEF) > $(@D)/echidna_lane.lef
	! grep -q 'ANTENNAGATEAREA .* LAYER' $(@D)/echidna_lane.lef
	sed -E 's/^( *ANTENNAGATEAREA) [0-9.]+/\1 0.0001/' $(@D)/echidna_lane.lef > $(@D)/small_gates.lef
	$(call run_antennas,echidna_lane)
	$(call antennas_clean,echidna_lane)
	$(call run_antennas,small_gates)
	! $(call antennas_clean,small_gates) > /dev/null
	grep -h 'ANT-000' $(@D)/echidna_lane.log
	touch $@

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The checks of the egress ECO, held to release 1.2's top. The top's DEF and
# netlist must equal release 1.2's (a copy with one cell moved must fail),
# because the sign-off run's frozen check holds only the frame to the frozen
# top of RTL freeze. The top's timing
# must be met at both corners in both modes, its wires must keep the antenna
# rules at the new lane pins, the fast lane view must be faster than the
# slow one (the slow view against itself must fail), the scan chains shift
# through the new lane netlist, and the four-state reset run and the egress
# fault cases take the copy with both patches.
rate-top-checks: $(RATE_TOP)/final/final.gds $(RATE_TOP_ANTENNAS)/passed rate-top-fault-cases
	$(PYTHON) tests/check_banned.py --list $(KIT_BUILD)/banned_cells.txt $(RATE_TOP)/final/final.v
	$(PYTHON) tests/check_layout_unchanged.py --before $(EGRESS)/final/final.def --after $(RATE_TOP)/final/final.def \
		--before-netlist $(EGRESS)/final/final.v --after-netlist $(RATE_TOP)/final/final.v
	sed -E '0,/ sg13g2_(\S+) \+ PLACED \( ([0-9]+)/s// sg13g2_\1 + PLACED ( 1\2/' \
		$(RATE_TOP)/final/final.def > $(RATE_TOP)/moved_cell.def
	! $(PYTHON) tests/check_layout_unchanged.py --before $(EGRESS)/final/final.def --after $(RATE_TOP)/moved_cell.def \
		--before-netlist $(EGRESS)/final/final.v --after-netlist $(RATE_TOP)/final/final.v
	$(PYTHON) tests/check_macros_kept.py --start $(EGRESS)/final/final.def --eco $(RATE_TOP)/final/final.def \
		--macro 'RM_IHPSG13_.*' --macro echidna_lane
	$(PYTHON) tests/check_floorplan.py $(RATE_TOP)/final/final.def --settings $(CE_SETTINGS) \
		--lane-def $(RATE_TOP_LANE)/final/final.def \
		--lef $(RATE_TOP_LEF) $(foreach lef,$(CE_SRAM_LEFS),--lef $(lef)) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	$(PYTHON) tests/check_tm2_spacing.py $(RATE_TOP)/final/final.def
	$(PYTHON) flow/ce/power_sources.py --def $(RATE_TOP)/final/final.def --toml $(RATE_TOP_CONFIG) --check
	! grep -E '^(setup|hold)_(slow|fast)_ns +-' $(RATE_TOP)/final/summary.rpt $(RATE_TOP)/final/shift/summary.rpt
	test $$(cat $(RATE_TOP)/final/summary.rpt $(RATE_TOP)/final/shift/summary.rpt | grep -cE '^(setup|hold)_(slow|fast)_ns ') -eq 8
	$(call views_apart,$(RATE_TOP_VIEWS)/echidna_lane_fast.lib,$(RATE_TOP_VIEWS)/echidna_lane_slow.lib)
	! $(call views_apart,$(RATE_TOP_VIEWS)/echidna_lane_slow.lib,$(RATE_TOP_VIEWS)/echidna_lane_slow.lib)
	sh tests/scan_shift/run.sh ce $(RATE_TOP)/final/final.v $(RATE_TOP_LANE)/final/final.v --build $(RATE_TOP)/scan_shift
	RTL_DIR=$(CURDIR)/$(RATE_TOP)/rtl LANE_NETLIST=$(RATE_TOP_LANE)/final/final.v BUILD_DIR=$(CURDIR)/$(RATE_TOP)/xcheck \
		sh tests/xcheck/run.sh

# The egress cases and the project's fault benches on the copy with both
# patches, the fault bench with the egress test patch, and each egress case
# must still fail on the frozen RTL. The extra_last case needs lane 3 a turn
# late when block 255 arrives, which its K1 load 50 cycles after the first
# block no longer gives with the spare mask bytes, so it runs with the load
# 1,794 cycles after the first block. A scan of load times found only 1,788
# to 1,800 to give the case's condition on release 1.3.
RATE_EXTRA_LAST           ?= 1794
RATE_CASE_ARGS_extra_last  = +load_delay=$(RATE_EXTRA_LAST)

# The copy under test and the folder of its runs. Release 2.0 runs the same
# cases on its own copy (eco/sbox.mk).
FAULT_COPY ?= $(RATE_TOP)/rtl
FAULT_WORK ?= $(RATE_TOP)

rate-top-fault-cases: $(FAULT_COPY)/done
	rm -rf $(FAULT_WORK)/tests $(FAULT_WORK)/tb $(FAULT_WORK)/cases
	mkdir -p $(FAULT_WORK)/tests $(FAULT_WORK)/cases
	cp -r tests/fault tests/common $(FAULT_WORK)/tests
	cp -r tb $(FAULT_WORK)
	patch -s -p1 -d $(FAULT_WORK) < eco/egress/tests.patch
	$(foreach case,$(EGRESS_CASES), \
		RTL_DIR=$(FAULT_COPY) BUILD_DIR=$(CURDIR)/$(FAULT_WORK)/cases/$(case) \
		    sh tests/egress_fault/run.sh +case=$(case) $(RATE_CASE_ARGS_$(case)) > $(FAULT_WORK)/cases/$(case).log 2>&1 \
		    || { tail -5 $(FAULT_WORK)/cases/$(case).log; exit 1; } && \
		! BUILD_DIR=$(CURDIR)/$(FAULT_WORK)/cases/frozen_$(case) \
		    sh tests/egress_fault/run.sh +case=$(case) $(RATE_CASE_ARGS_$(case)) \
		    > $(FAULT_WORK)/cases/frozen_$(case).log 2>&1 && \
		grep -q 'ERROR' $(FAULT_WORK)/cases/frozen_$(case).log &&) true
	$(foreach case,$(FAULT_CASES), \
		RTL_DIR=$(CURDIR)/$(FAULT_COPY) BUILD_DIR=$(CURDIR)/$(FAULT_WORK)/cases/fault_$(case) \
		    sh $(FAULT_WORK)/tests/fault/run.sh +case=$(case) > $(FAULT_WORK)/cases/fault_$(case).log 2>&1 \
		    || { tail -5 $(FAULT_WORK)/cases/fault_$(case).log; exit 1; } &&) true
	grep -h ': PASS$$' $(FAULT_WORK)/cases/*.log
