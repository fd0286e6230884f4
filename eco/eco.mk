# ------------------------------------------------------------------------------
# eco.mk
# Kit-update preview and ECO of both levels
# ------------------------------------------------------------------------------

ECO_BUILD   := build/eco
KIT_RULES   := $(KIT_BUILD)/rcx/IHP_rcx_patterns.rules
KIT_LIBS    := $(KIT_BUILD)/lib
ECO_ENV      = ECO_DIR=$(CURDIR)/eco EXTRACT_RULES=$(abspath $(KIT_RULES))

.PHONY: kit-preview

# ------------------------------------------------------------------------------
# Preview: the frozen layouts with the updated wire capacitance
# ------------------------------------------------------------------------------

# The frozen layouts timed with the installed extraction rules and with the
# updated kit's (Metal1 to Metal5 capacitance raised 12%), on the installed
# kit's cells, at the slow and fast corners, and flat across the levels in
# both modes.
PREVIEW       := $(ECO_BUILD)/preview
PREVIEW_RULES := installed updated
rules_env      = $(if $(filter updated,$(1)),EXTRACT_RULES=$(abspath $(KIT_RULES)))

kit-preview: $(PREVIEW)/summary.rpt

$(PREVIEW)/inputs.sha: $(LANE_BUILD)/final/final.odb $(CE_BUILD)/final/final.odb $(KIT_BUILD)/kit.rpt FORCE
	@$(STAMP) $@ $(LANE_BUILD)/final/final.def $(CE_BUILD)/final/final.def $(KIT_RULES) eco/preview_lane.tcl \
		eco/preview_ce.tcl eco/arrivals.tcl eco/preview_summary.py eco/eco.mk flow/ce/flat_timing.tcl \
		$(LANE_FUNC_SDC) $(CE_FUNC_SDC) $(CE_SHIFT_SDC)

$(PREVIEW)/%/done: $(PREVIEW)/inputs.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
		$(LANE_ENV) ECO_DIR=$(CURDIR)/eco $(call rules_env,$*) CORNER=$(corner) SDC=$(CURDIR)/$(LANE_FUNC_SDC) \
		PREVIEW_DIR=$(CURDIR)/$(@D)/lane_$(corner) \
		$(call run_pnr,eco/preview_lane.tcl,$(@D)/lane_$(corner).log) &&) true
	$(foreach corner,slow fast, \
		$(CE_ENV) ECO_DIR=$(CURDIR)/eco $(call rules_env,$*) CE_CORNERS=$(corner) CORNER=$(corner) CE_TREE_BUILT=1 CE_LANE_VIEWS=$(abspath $(CE_LANE_VIEWS)) \
		CE_DB=$(CURDIR)/$(CE_BUILD)/final/final.odb CE_LANE_LIB=$(abspath $(CE_LANE_VIEWS))/echidna_lane_$(corner).lib \
		CE_RESULTS=$(CURDIR)/$(@D)/ce_$(corner) \
		$(call run_pnr,eco/preview_ce.tcl,$(@D)/ce_$(corner).log) &&) true
	mkdir -p $(@D)/flat
	$(foreach run,$(CE_FLAT_RUNS), \
		CE_MODE=$(word 1,$(subst :, ,$(run))) CE_CORNER=$(word 2,$(subst :, ,$(run))) CE_RESULTS=$(CURDIR)/$(@D)/flat \
		CE_COMMON=$(CURDIR)/flow/common \
		CE_SDC=$(CURDIR)/constraints/echidna_ce.$(word 1,$(subst :, ,$(run))).sdc \
		CE_NETLIST=$(CURDIR)/$(CE_BUILD)/final/final.v CE_SPEF=$(CURDIR)/$(@D)/ce_slow/extract.spef \
		CE_LANE_NETLIST=$(CURDIR)/$(LANE_BUILD)/final/final.v \
		CE_LANE_SPEF=$(CURDIR)/$(@D)/lane_slow_1p08V_125C/extract.spef \
		$(call run_pnr,flow/ce/flat_timing.tcl,$(@D)/flat/flat_$(subst :,_,$(run)).log) &&) true
	touch $@

$(PREVIEW)/summary.rpt: $(foreach rules,$(PREVIEW_RULES),$(PREVIEW)/$(rules)/done)
	$(PYTHON) eco/preview_summary.py $(foreach rules,$(PREVIEW_RULES),$(PREVIEW)/$(rules)) > $@.tmp
	mv $@.tmp $@
	cat $@

# ------------------------------------------------------------------------------
# Lane ECO
# ------------------------------------------------------------------------------

# The frozen lane's routed database is copied, and the ECO works on the copy
# with the updated kit's cells, wire values and extraction rules, so that
# the frozen build stays as make built it.
LANE_ECO       := $(ECO_BUILD)/echidna_lane
LANE_ECO_ENV    = FLOW_DIR=$(CURDIR)/flow LANE_BUILD=$(CURDIR)/$(LANE_ECO) ECO_DIR=$(CURDIR)/eco \
                  CELL_LIB_DIR=$(abspath $(KIT_LIBS)) EXTRACT_RULES=$(abspath $(KIT_RULES)) \
                  KIT_BUILD=$(abspath $(KIT_BUILD)) BANNED_CELLS=$(abspath $(KIT_BUILD))/banned_cells.txt
ECO_SCRIPTS    := eco/replace.tcl eco/legalize.tcl eco/arrivals.tcl eco/path_repair.tcl flow/lane/balance.tcl \
                  flow/common/electrical.tcl flow/common/hold_pad.tcl flow/common/parasitics.tcl \
                  flow/common/extract.tcl eco/eco.mk

.PHONY: lane-eco lane-eco-views

lane-eco: $(LANE_ECO)/final/final.gds lane-eco-views
lane-eco-views: $(LANE_ECO)/views/echidna_lane.lef

$(LANE_ECO)/inputs.sha: $(LANE_BUILD)/final/final.odb $(KIT_BUILD)/kit.rpt FORCE
	@$(STAMP) $@ $(LANE_BUILD)/final/final.def $(KIT_BUILD)/kit.rpt $(LANE_FUNC_SDC) $(LANE_SETUP) \
		eco/lane_eco.tcl $(ECO_SCRIPTS)

$(LANE_ECO)/final/final.odb: $(LANE_ECO)/inputs.sha
	rm -rf $(LANE_ECO)/final $(LANE_ECO)/views
	mkdir -p $(LANE_ECO)/final
	cp $(LANE_BUILD)/final/final.odb $(LANE_ECO)/start.odb
	cp $(LANE_BUILD)/final/final.def $(LANE_ECO)/start.def
	$(LANE_ECO_ENV) CORNERS='$(LANE_CORNERS)' SDC=$(CURDIR)/$(LANE_FUNC_SDC) ECO_START=$(CURDIR)/$(LANE_ECO)/start.odb \
		$(call run_pnr_route,eco/lane_eco.tcl,$(@D)/eco.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/eco.log $(PNR_SDC_FAULTS) --need 'Number of violations = 0\.$$'
	test ! -s $(@D)/drc.rpt
	cat $(@D)/summary.rpt

$(LANE_ECO)/final/final.gds: $(LANE_ECO)/final/final.odb
	$(PYTHON) flow/common/gds_merge.py --def $(@D)/final.def $(LANE_GDS_INPUTS) --top echidna_lane --out $@
	$(call picture,$(@D)/final.def,$(@D)/final.png)

# Views of the post-ECO lane for the top's ECO, one corner a session, from
# the same constraints as the frozen views
$(LANE_ECO)/views/echidna_lane.lef: $(LANE_ECO)/final/final.odb $(LANE_BUILD)/views/echidna_lane.lef
	mkdir -p $(@D)
	cp $(LANE_BUILD)/views/echidna_lane.views.sdc $(@D)/echidna_lane.views.sdc
	$(foreach corner,$(LANE_VIEW_CORNERS), \
		$(LANE_ECO_ENV) VIEWS_SDC=$(CURDIR)/$(@D)/echidna_lane.views.sdc VIEW=$(word 1,$(subst :, ,$(corner))) \
		CORNER=$(word 2,$(subst :, ,$(corner))) \
		$(call run_pnr,flow/lane/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log) &&) true
	ls -l $(@D)/echidna_lane.lef $(@D)/echidna_lane_slow.lib $(@D)/echidna_lane_typ.lib $(@D)/echidna_lane_fast.lib

# ------------------------------------------------------------------------------
# Top ECO
# ------------------------------------------------------------------------------

# The frozen top's routed database, on the post-ECO lane views and the
# updated kit. A build whose top ECO takes a lane from a later ECO names
# that lane's folder in CE_ECO_LANE.
CE_ECO        := $(ECO_BUILD)/echidna_ce
CE_ECO_LANE   ?= $(LANE_ECO)
CE_ECO_VIEWS  := $(CE_ECO_LANE)/views
CE_ECO_ENV     = CE_FLOW=$(CURDIR)/flow/ce CE_COMMON=$(CURDIR)/flow/common CE_SETTINGS=$(CURDIR)/$(CE_SETTINGS) \
                 CE_LANE_LEF=$(abspath $(CE_ECO_VIEWS))/echidna_lane.lef CE_SDC=$(CURDIR)/$(CE_FUNC_SDC) \
                 CE_PLAN=$(CURDIR)/$(CE_BUILD)/floorplan/plan.tcl CE_CORNERS='slow fast' \
                 CE_LANE_VIEWS=$(abspath $(CE_ECO_VIEWS)) CE_TREE_BUILT=1 ECO_DIR=$(CURDIR)/eco \
                 CELL_LIB_DIR=$(abspath $(KIT_LIBS)) EXTRACT_RULES=$(abspath $(KIT_RULES)) \
                 KIT_BUILD=$(abspath $(KIT_BUILD)) BANNED_CELLS=$(abspath $(KIT_BUILD))/banned_cells.txt

.PHONY: ce-eco ce-eco-flat

ce-eco: $(CE_ECO)/final/final.gds

$(CE_ECO)/inputs.sha: $(CE_BUILD)/final/final.odb $(CE_ECO_VIEWS)/echidna_lane.lef FORCE
	@$(STAMP) $@ $(CE_BUILD)/final/final.def $(KIT_BUILD)/kit.rpt $(CE_FUNC_SDC) $(CE_ECO_VIEWS)/echidna_lane_slow.lib \
		$(CE_ECO_VIEWS)/echidna_lane_fast.lib $(CE_STAGE_TCL) flow/ce/reports.tcl flow/ce/long_paths.tcl \
		eco/ce_eco.tcl $(ECO_SCRIPTS)

$(CE_ECO)/final/final.odb: $(CE_ECO)/inputs.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(CE_BUILD)/final/final.odb $(CE_ECO)/start.odb
	$(CE_ECO_ENV) CE_DB=$(CURDIR)/$(CE_ECO)/start.odb CE_RESULTS=$(CURDIR)/$(@D) \
		$(call run_pnr_route,eco/ce_eco.tcl,$(@D)/eco.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/eco.log $(PNR_SDC_FAULTS) --need 'Number of violations = 0\.$$' \
		--need 'long paths:'
	test ! -s $(@D)/drc.rpt
	cat $(@D)/summary.rpt

CE_ECO_GDS_INPUTS = $(subst $(abspath $(CE_LANE_LEF)),$(abspath $(CE_ECO_VIEWS))/echidna_lane.lef,$(subst \
	$(abspath $(CE_LANE_GDS)),$(abspath $(CE_ECO_LANE))/final/final.gds,$(CE_GDS_INPUTS)))

$(CE_ECO)/final/final.gds: $(CE_ECO)/final/final.odb $(CE_ECO_LANE)/final/final.gds
	$(PYTHON) flow/common/gds_merge.py --def $(@D)/final.def $(CE_ECO_GDS_INPUTS) --top echidna_ce --out $(@D)/merged.gds
	$(PYTHON) flow/ce/gds_fold.py --gds $(@D)/merged.gds --top echidna_ce --out $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$(@D)/final.png \
		CE_LANE_LEF=$(CE_ECO_VIEWS)/echidna_lane.lef PICTURE_WIRES=1 \
		openroad -no_init -exit flow/ce/picture.tcl > $(@D)/final.png.log 2>&1 && test -s $(@D)/final.png

# Flat timing across the post-ECO levels at the updated kit, both modes,
# slow and fast
ce-eco-flat: $(CE_ECO)/flat/passed

$(CE_ECO)/flat/passed: $(CE_ECO)/final/final.odb $(CE_ECO_LANE)/final/final.odb flow/ce/flat_timing.tcl
	rm -f $@
	mkdir -p $(@D)
	$(call flat_timing,$(@D),$(CE_ECO)/final,$(CE_ECO_LANE)/final,CELL_LIB_DIR=$(abspath $(KIT_LIBS)))
	touch $@

# ------------------------------------------------------------------------------
# Project checks on the post-ECO layouts
# ------------------------------------------------------------------------------

# No banned instance is left (the frozen netlists must fail), macros, die and
# pins are where the frozen layouts have them (a copy with one SRAM moved
# must fail), and the checks of the frozen layouts hold again: scan shift
# through every chain, four-state reset outputs, floorplan and scan targets,
# and TopMetal2 spacing. Flat timing at the updated kit is its own target.
.PHONY: eco-checks

eco-checks: $(LANE_ECO)/final/final.gds $(CE_ECO)/final/final.gds
	$(PYTHON) tests/check_banned.py --list $(KIT_BUILD)/banned_cells.txt $(LANE_ECO)/final/final.v $(CE_ECO)/final/final.v
	! $(PYTHON) tests/check_banned.py --list $(KIT_BUILD)/banned_cells.txt $(LANE_BUILD)/final/final.v
	$(PYTHON) tests/check_macros_kept.py --start $(LANE_BUILD)/final/final.def --eco $(LANE_ECO)/final/final.def \
		--macro 'RM_IHPSG13_.*'
	$(PYTHON) tests/check_macros_kept.py --start $(CE_BUILD)/final/final.def --eco $(CE_ECO)/final/final.def \
		--macro 'RM_IHPSG13_.*' --macro echidna_lane
	sed -E '0,/RM_IHPSG13_1P_512x32_c2_bm_bist \+ (FIXED|PLACED) \( ([0-9]+)/s//RM_IHPSG13_1P_512x32_c2_bm_bist + \1 ( 1\2/' \
		$(LANE_ECO)/final/final.def > $(LANE_ECO)/moved_macro.def
	! $(PYTHON) tests/check_macros_kept.py --start $(LANE_BUILD)/final/final.def --eco $(LANE_ECO)/moved_macro.def \
		--macro 'RM_IHPSG13_.*'
	$(PYTHON) tests/check_floorplan.py $(LANE_ECO)/final/final.def --start-def $(LANE_BUILD)/scan/scan.def \
		--lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	$(PYTHON) tests/check_floorplan.py $(CE_ECO)/final/final.def --settings $(CE_SETTINGS) \
		--lane-def $(LANE_ECO)/final/final.def \
		--lef $(CE_ECO_VIEWS)/echidna_lane.lef $(foreach lef,$(CE_SRAM_LEFS),--lef $(lef)) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	$(PYTHON) tests/check_tm2_spacing.py $(CE_ECO)/final/final.def
	$(PYTHON) flow/ce/power_sources.py --def $(CE_ECO)/final/final.def --toml signoff/echidna_ce_eco.toml --check
	sh tests/scan_shift/run.sh lane $(LANE_ECO)/final/final.v --build $(ECO_BUILD)/scan_shift/lane
	sh tests/scan_shift/run.sh ce $(CE_ECO)/final/final.v $(LANE_ECO)/final/final.v --build $(ECO_BUILD)/scan_shift/ce
	LANE_NETLIST=$(LANE_ECO)/final/final.v BUILD_DIR=$(CURDIR)/$(ECO_BUILD)/xcheck sh tests/xcheck/run.sh
