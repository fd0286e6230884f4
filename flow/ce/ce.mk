# ------------------------------------------------------------------------------
# ce.mk
# Flow of the engine top level
# ------------------------------------------------------------------------------

CE_BUILD      := build/echidna_ce
CE_RTL        ?= $(filter-out rtl/echidna_lane.sv rtl/echidna_lane_datapath.sv,$(wildcard rtl/echidna_*.sv))
CE_FUNC_SDC   := constraints/echidna_ce.func.sdc
CE_SHIFT_SDC  := constraints/echidna_ce.shift.sdc
CE_SETTINGS   := flow/ce/settings.toml
CE_LANE_VIEWS ?= build/echidna_lane/views
CE_LANE_LEF   := $(CE_LANE_VIEWS)/echidna_lane.lef
CE_LANE_LIB   := $(CE_LANE_VIEWS)/echidna_lane_slow.lib
CE_SRAM_LEFS  := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef \
                 $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
CE_STAGE_TCL  := flow/ce/read.tcl

# The top is built on the lane's views and layout, which make builds first.
# With CE_LANE_AS_BUILT=1 they are taken as they stand, while the lane's own
# flow is running.
ifeq ($(CE_LANE_AS_BUILT),1)
CE_LANE_TARGETS :=
else
CE_LANE_TARGETS  = $(CE_LANE_LEF) $(CE_LANE_GDS)
endif
CE_ENV         = CE_FLOW=$(CURDIR)/flow/ce CE_COMMON=$(CURDIR)/flow/common CE_SETTINGS=$(CURDIR)/$(CE_SETTINGS) \
                 CE_LANE_LEF=$(abspath $(CE_LANE_LEF)) CE_LANE_LIB=$(abspath $(CE_LANE_LIB)) CE_CORNER=slow \
                 CE_SDC=$(CURDIR)/$(CE_FUNC_SDC) CE_PLAN=$(CURDIR)/$(CE_BUILD)/floorplan/plan.tcl

.PHONY: ce ce-synth ce-floorplan ce-place ce-cts ce-groute ce-route ce-final ce-gds ce-flat ce-checks ce-picture \
        ce-early ce-check-cases ci-ce

ce: ce-gds
ce-synth: $(CE_BUILD)/synth/synth.v
ce-floorplan: $(CE_BUILD)/floorplan/1_floorplan.odb
ce-place: $(CE_BUILD)/place/2_place.odb
ce-cts: $(CE_BUILD)/cts/3_cts.odb
ce-groute: $(CE_BUILD)/groute/4_groute.odb
ce-route: $(CE_BUILD)/route/5_route.odb
ce-final: $(CE_BUILD)/final/final.odb
ce-gds: $(CE_BUILD)/final/final.gds
ce-checks: $(CE_BUILD)/checks/passed
ci-ce: ce-check-cases ce-checks ce-early

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The lanes stay instances of their placed view, so synthesis reads that
# view's Liberty and LEF beside the kit's, and not the lane's RTL.
$(CE_BUILD)/synth/inputs.sha: $(filter %.lef,$(CE_LANE_TARGETS)) FORCE
	@$(STAMP) $@ $(CE_RTL) $(CE_FUNC_SDC) $(CE_LANE_LEF) $(CE_LANE_LIB) tools/synth.tcl tools/tools.mk

$(CE_BUILD)/synth/synth.v: $(CE_BUILD)/synth/inputs.sha
	printf '%s\n' $(CE_RTL) > $(@D)/files.f
	SYNTH_EXTRA_LIBS='$(CE_LANE_LIB)' SYNTH_EXTRA_LEFS='$(CE_LANE_LEF)' \
		$(call run_synthesis,echidna_ce,$(@D)/files.f,$(CE_FUNC_SDC),$(@D),rst_n ring_rst_n,)

# ------------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ------------------------------------------------------------------------------

CE_FLOORPLAN_INPUTS := flow/ce/floorplan.py flow/ce/floorplan.tcl flow/ce/pdn.tcl flow/common/scan_swap.tcl

# The lane's abstract gives each pin's gate area on the layer through which
# the lane joins it (LAYER Metal4), and the router's antenna check then takes
# a top-level Metal3 run into the pin as harmless. Sign-off counts the gate
# on every layer, so the top's flow reads a copy without that qualifier.
CE_LANE_FLOW_LEF := $(CE_BUILD)/lane/echidna_lane.lef

$(CE_LANE_FLOW_LEF): $(CE_LANE_LEF)
	mkdir -p $(@D)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@
	! grep -q 'ANTENNAGATEAREA .* LAYER' $@

$(CE_BUILD)/floorplan/inputs.sha: $(CE_BUILD)/synth/synth.v $(CE_LANE_FLOW_LEF) FORCE
	@$(STAMP) $@ $< $(CE_FUNC_SDC) $(CE_SETTINGS) $(CE_LANE_LEF) $(CE_LANE_FLOW_LEF) $(CE_STAGE_TCL) $(CE_FLOORPLAN_INPUTS)

$(CE_BUILD)/floorplan/1_floorplan.odb: $(CE_BUILD)/floorplan/inputs.sha
	$(PYTHON) flow/ce/floorplan.py --settings $(CE_SETTINGS) --lane-lef $(CE_LANE_LEF) \
		$(foreach lef,$(CE_SRAM_LEFS),--sram-lef $(lef)) --tcl $(@D)/plan.tcl --json $(@D)/plan.json \
		> $(@D)/plan.rpt || { cat $(@D)/plan.rpt; exit 1; }
	cat $(@D)/plan.rpt
	$(CE_ENV) CE_NETLIST=$(CURDIR)/$(CE_BUILD)/synth/synth.v CE_RESULTS=$(CURDIR)/$(@D) \
		CE_LANE_FLOW_LEF=$(abspath $(CE_LANE_FLOW_LEF)) $(call run_pnr,flow/ce/floorplan.tcl,$(@D)/floorplan.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/floorplan.log $(PNR_SDC_FAULTS) --need 'flops swapped'
	EXTRA_LEFS=$(abspath $(CE_LANE_LEF)) $(call picture,$(@D)/1_floorplan.def,$(@D)/floorplan.png)

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------

CE_PLACE_INPUTS := flow/ce/place.tcl flow/ce/scan_stitch.tcl flow/ce/scan_chains.py flow/ce/picture.tcl

$(CE_BUILD)/place/inputs.sha: $(CE_BUILD)/floorplan/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(CE_FUNC_SDC) $(CE_SETTINGS) $(CE_STAGE_TCL) $(CE_PLACE_INPUTS)

$(CE_BUILD)/place/2_place.odb: $(CE_BUILD)/place/inputs.sha
	$(CE_ENV) CE_DB=$(CURDIR)/$(CE_BUILD)/floorplan/1_floorplan.odb CE_RESULTS=$(CURDIR)/$(@D) \
		$(call run_pnr,flow/ce/place.tcl,$(@D)/place.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/place.log $(PNR_SDC_FAULTS) --need 'lane chains pass through' --need 'mask region: [1-9]'
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/2_place.def PICTURE_PNG=$(@D)/place.png CE_LANE_LEF=$(CE_LANE_LEF) \
		openroad -no_init -exit flow/ce/picture.tcl > $(@D)/place.png.log 2>&1 && test -s $(@D)/place.png
	head -3 $(@D)/place_slack.rpt

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# Stages from the clock tree on load the slow and fast corners together, with
# the lane views of each.
CE_LATE_ENV = $(CE_ENV) CE_CORNERS='slow fast' CE_LANE_VIEWS=$(abspath $(CE_LANE_VIEWS))
CE_LATE_INPUTS := $(CE_FUNC_SDC) $(CE_SETTINGS) $(CE_STAGE_TCL) flow/ce/reports.tcl $(CE_LANE_LEF) \
                  $(CE_LANE_VIEWS)/echidna_lane_slow.lib $(CE_LANE_VIEWS)/echidna_lane_fast.lib

CE_CTS_INPUTS := flow/ce/cts.tcl flow/ce/clock_offsets.tcl flow/ce/lane_latency.py flow/ce/lane_antennas.tcl

$(CE_BUILD)/cts/inputs.sha: $(CE_BUILD)/place/2_place.odb FORCE
	@$(STAMP) $@ $< $(CE_LATE_INPUTS) $(CE_CTS_INPUTS)

# The lanes' trees are balanced on the middle of their latency in the views
$(CE_BUILD)/cts/3_cts.odb: $(CE_BUILD)/cts/inputs.sha
	$(PYTHON) flow/ce/lane_latency.py --tcl $(@D)/lane_latency.tcl \
		$(foreach corner,slow fast,--lib $(corner)=$(CE_LANE_VIEWS)/echidna_lane_$(corner).lib)
	$(CE_LATE_ENV) CE_DB=$(CURDIR)/$(CE_BUILD)/place/2_place.odb CE_RESULTS=$(CURDIR)/$(@D) \
		CE_LANE_LATENCY=$(CURDIR)/$(@D)/lane_latency.tcl CE_CTS_SKEW_OPTION='$(PNR_CTS_SKEW_OPTION)' \
		$(call run_pnr,flow/ce/cts.tcl,$(@D)/cts.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/cts.log $(PNR_SDC_FAULTS) --need 'lane antennas:' --need 'clock offsets:'
	cat $(@D)/summary.rpt

# ------------------------------------------------------------------------------
# Global route and antenna repair
# ------------------------------------------------------------------------------

$(CE_BUILD)/groute/inputs.sha: $(CE_BUILD)/cts/3_cts.odb FORCE
	@$(STAMP) $@ $< $(CE_LATE_INPUTS) flow/ce/groute.tcl flow/ce/port_buffers.tcl

$(CE_BUILD)/groute/4_groute.odb: $(CE_BUILD)/groute/inputs.sha
	$(CE_LATE_ENV) CE_TREE_BUILT=1 CE_DB=$(CURDIR)/$(CE_BUILD)/cts/3_cts.odb CE_RESULTS=$(CURDIR)/$(@D) \
		$(call run_pnr,flow/ce/groute.tcl,$(@D)/groute.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/groute.log $(PNR_SDC_FAULTS) --need 'port buffers:'
	cat $(@D)/summary_routed.rpt $(@D)/summary.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

$(CE_BUILD)/route/inputs.sha: $(CE_BUILD)/groute/4_groute.odb FORCE
	@$(STAMP) $@ $< $(CE_LATE_INPUTS) flow/ce/route.tcl

$(CE_BUILD)/route/5_route.odb: $(CE_BUILD)/route/inputs.sha
	$(CE_LATE_ENV) CE_TREE_BUILT=1 CE_DB=$(CURDIR)/$(CE_BUILD)/groute/4_groute.odb CE_RESULTS=$(CURDIR)/$(@D) \
		$(call run_pnr_route,flow/ce/route.tcl,$(@D)/route.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/route.log $(PNR_SDC_FAULTS) --need 'Number of violations = 0\.$$'
	test ! -s $(@D)/drc.rpt

# ------------------------------------------------------------------------------
# Fill, final database, GDS and picture
# ------------------------------------------------------------------------------

$(CE_BUILD)/final/inputs.sha: $(CE_BUILD)/route/5_route.odb FORCE
	@$(STAMP) $@ $< $(CE_LATE_INPUTS) flow/ce/final.tcl flow/ce/long_paths.tcl flow/common/parasitics.tcl flow/common/extract.tcl

$(CE_BUILD)/final/final.odb: $(CE_BUILD)/final/inputs.sha
	$(CE_LATE_ENV) CE_TREE_BUILT=1 CE_DB=$(CURDIR)/$(CE_BUILD)/route/5_route.odb CE_RESULTS=$(CURDIR)/$(@D) \
		$(call run_pnr,flow/ce/final.tcl,$(@D)/final.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/final.log $(PNR_SDC_FAULTS) --need 'long paths:'
	cat $(@D)/summary.rpt
	grep 'long paths:' $(@D)/final.log

# The lanes' own layout goes in beside the kit's cells and SRAMs
CE_LANE_GDS  := build/echidna_lane/final/final.gds
CE_GDS_INPUTS = --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	--lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach lef,$(CE_SRAM_LEFS),--lef $(lef)) --lef $(abspath $(CE_LANE_LEF)) \
	--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	--gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds \
	--gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
	--gds $(abspath $(CE_LANE_GDS))

# The lane's GDS holds its own copies of the kit's cells, which the merge
# renames. Every copy that is equal to the kit's cell is folded back into it,
# so that the kit's cells keep their names inside the lanes too.
$(CE_BUILD)/final/final.gds: $(CE_BUILD)/final/final.odb $(filter %.gds,$(CE_LANE_TARGETS)) \
                             flow/common/gds_merge.py flow/ce/gds_fold.py
	$(PYTHON) flow/common/gds_merge.py --def $(@D)/final.def $(CE_GDS_INPUTS) --top echidna_ce --out $(@D)/merged.gds
	$(PYTHON) flow/ce/gds_fold.py --gds $(@D)/merged.gds --top echidna_ce --out $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$(@D)/final.png CE_LANE_LEF=$(CE_LANE_LEF) \
		PICTURE_WIRES=1 openroad -no_init -exit flow/ce/picture.tcl > $(@D)/final.png.log 2>&1 && test -s $(@D)/final.png

# The small picture of the routed top that the documents show
ce-picture: $(CE_BUILD)/final/final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CE_BUILD)/final/final.def PICTURE_PNG=$(CE_BUILD)/final/final_small.png \
		CE_LANE_LEF=$(CE_LANE_LEF) PICTURE_WIDTH=640 PICTURE_WIRES=1 \
		openroad -no_init -exit flow/ce/picture.tcl > $(CE_BUILD)/final/final_small.png.log 2>&1
	test -s $(CE_BUILD)/final/final_small.png
	cp $(CE_BUILD)/final/final_small.png runs/pictures/ce_routed.png

# ------------------------------------------------------------------------------
# Flat timing across the levels
# ------------------------------------------------------------------------------

# Each lane's routed netlist and parasitics stand in for its timing view, read
# under the lane's instance path, one corner and mode a session. Both levels'
# wires come from the extraction that sign-off also uses. Any register to
# register miss, or a driver without parasitics, fails the target.
CE_LANE_FINAL := build/echidna_lane/final
CE_FLAT_RUNS  := func:slow func:fast shift:slow shift:fast

ce-flat: $(CE_BUILD)/flat/passed

$(CE_BUILD)/flat/inputs.sha: $(CE_BUILD)/final/final.odb FORCE
	@$(STAMP) $@ $(CE_BUILD)/final/final.v $(CE_BUILD)/final/final.spef $(CE_LANE_FINAL)/final.v \
		$(CE_LANE_FINAL)/final.spef $(CE_FUNC_SDC) $(CE_SHIFT_SDC) flow/ce/flat_timing.tcl flow/common/parasitics.tcl

# flat_timing DIR TOP_FINAL LANE_FINAL ENV: the four runs into DIR, from the
# final folders of a top and a lane, then a summary that fails on any miss
define flat_timing
	$(foreach run,$(CE_FLAT_RUNS), \
		CE_MODE=$(word 1,$(subst :, ,$(run))) CE_CORNER=$(word 2,$(subst :, ,$(run))) CE_RESULTS=$(CURDIR)/$(1) \
		CE_COMMON=$(CURDIR)/flow/common $(4) \
		CE_SDC=$(CURDIR)/constraints/echidna_ce.$(word 1,$(subst :, ,$(run))).sdc \
		CE_NETLIST=$(CURDIR)/$(2)/final.v CE_SPEF=$(CURDIR)/$(2)/final.spef \
		CE_LANE_NETLIST=$(CURDIR)/$(3)/final.v CE_LANE_SPEF=$(CURDIR)/$(3)/final.spef \
		$(call run_pnr,flow/ce/flat_timing.tcl,$(1)/flat_$(subst :,_,$(run)).log) &&) true
	grep -h '^flat timing:' $(foreach run,$(CE_FLAT_RUNS),$(1)/flat_$(subst :,_,$(run)).log) > $(1)/summary.rpt
	cat $(1)/summary.rpt
	test $$(wc -l < $(1)/summary.rpt) -eq 4
	! grep -E '(setup|hold) -[0-9]' $(1)/summary.rpt
endef

$(CE_BUILD)/flat/passed: $(CE_BUILD)/flat/inputs.sha
	rm -f $@ $(@D)/summary.rpt
	$(call flat_timing,$(@D),$(CE_BUILD)/final,$(CE_LANE_FINAL),)
	touch $@

# ------------------------------------------------------------------------------
# Floorplan and grid checks of the placed top
# ------------------------------------------------------------------------------

$(CE_BUILD)/checks/inputs.sha: $(CE_BUILD)/place/2_place.odb FORCE
	@$(STAMP) $@ $(CE_BUILD)/place/2_place.def $(LANE_BUILD)/final/final.def $(CE_SETTINGS) tests/check_floorplan.py \
		tests/check_tm2_spacing.py

$(CE_BUILD)/checks/passed: $(CE_BUILD)/checks/inputs.sha
	rm -f $@
	$(PYTHON) tests/check_floorplan.py $(CE_BUILD)/place/2_place.def --settings $(CE_SETTINGS) \
		--lane-def $(LANE_BUILD)/final/final.def \
		--lef $(CE_LANE_LEF) $(foreach lef,$(CE_SRAM_LEFS),--lef $(lef)) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	$(PYTHON) tests/check_tm2_spacing.py $(CE_BUILD)/place/2_place.def
	touch $@

# ------------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ------------------------------------------------------------------------------

ce-early: $(CE_BUILD)/early/passed

$(CE_BUILD)/early/inputs.sha: $(CE_BUILD)/place/2_place.odb FORCE
	@$(STAMP) $@ $(CE_BUILD)/place/2_place.def $(CE_FUNC_SDC) $(CE_SHIFT_SDC) \
		signoff/echidna_ce.toml signoff/echidna_ce.limits.toml

$(CE_BUILD)/early/passed: $(CE_BUILD)/early/inputs.sha
	rm -f $@
	signoff run signoff/echidna_ce.toml -j $(TOOL_THREADS) --early $(CE_BUILD)/place/2_place.def \
		--out $(CE_BUILD)/early/signoff > $(@D)/early.log 2>&1; status=$$?; \
		tail -15 $(@D)/early.log; test $$status -eq 0
	grep -q 'SIGNOFF PARTIAL' $(@D)/early.log
	touch $@

# ------------------------------------------------------------------------------
# The checks on their bad inputs, each of which must miss
# ------------------------------------------------------------------------------

ce-check-cases:
	$(PYTHON) tests/check_floorplan.py tests/cases/floorplan_bad_top.def --lef tests/cases/floorplan_blocks.lef \
		--settings $(CE_SETTINGS); test $$? -eq 1
	$(PYTHON) tests/check_tm2_spacing.py tests/cases/tm2_close_straps.def; test $$? -eq 1
