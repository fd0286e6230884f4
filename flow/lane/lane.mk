# ------------------------------------------------------------------------------
# lane.mk
# Flow of the lane partition
# ------------------------------------------------------------------------------

LANE_BUILD     := build/echidna_lane
LANE_DESIGN    := designs/echidna_lane.json
LANE_RTL       ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')
LANE_RTL       := $(LANE_RTL)
LANE_FUNC_SDC  := constraints/echidna_lane.func.sdc
LANE_SHIFT_SDC := constraints/echidna_lane.shift.sdc
LANE_SDC_func  := $(LANE_FUNC_SDC)
LANE_SDC_shift := $(LANE_SHIFT_SDC)
LANE_SRAM      := RM_IHPSG13_1P_512x32_c2_bm_bist
LANE_LIBS      := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
LANE_UNITS     := --unit u_datapath0 --unit u_datapath1
LANE_EXTRACT   := flow/common/parasitics.tcl flow/common/extract.tcl
LANE_SETUP     := flow/lane/setup.tcl flow/lane/tracks.tcl flow/lane/margins.tcl flow/lane/lane.mk tools/tools.mk
LANE_ENV        = FLOW_DIR=$(CURDIR)/flow LANE_BUILD=$(CURDIR)/$(LANE_BUILD)

.PHONY: lane lane-synth lane-sizing lane-floorplan lane-place lane-cts lane-groute lane-route lane-final \
        lane-picture lane-views ci-lane lane-checks lane-equiv lane-early

lane: lane-final lane-views
lane-synth: $(LANE_BUILD)/synth/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan/floorplan.odb
lane-place: $(LANE_BUILD)/place/place.odb
lane-cts: $(LANE_BUILD)/cts/cts.odb
lane-groute: $(LANE_BUILD)/groute/groute.odb
lane-route: $(LANE_BUILD)/route/route.odb
lane-final: $(LANE_BUILD)/final/final.gds
lane-views: $(LANE_BUILD)/views/echidna_lane.lef
ci-lane: lane-checks lane-equiv lane-early

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(LANE_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl tools/tools.mk flow/lane/lane.mk

$(LANE_BUILD)/synth/synth.v: $(LANE_BUILD)/synth/inputs.sha
	test -n "$(LANE_RTL)"
	printf '%s\n' $(LANE_RTL) > $(@D)/files.f
	$(call run_synthesis,echidna_lane,$(@D)/files.f,$(LANE_FUNC_SDC),$(@D),rst_n,echidna_lane_datapath)
	$(call check_registers_kept,$(@D))
	$(PYTHON) flow/common/netlist_counts.py $@ $(foreach lib,$(LANE_LIBS),--liberty $(lib)) $(LANE_UNITS) \
		--json $(@D)/counts.json | tee $(@D)/counts.rpt

# The count at two S-boxes per datapath is for sizing only, so the parameter
# is set here and never in the RTL.
lane-sizing: $(LANE_BUILD)/synth_sboxes2/counts.rpt

$(LANE_BUILD)/synth_sboxes2/inputs.sha: FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl tools/tools.mk --word SBOXES=2

$(LANE_BUILD)/synth_sboxes2/counts.rpt: $(LANE_BUILD)/synth_sboxes2/inputs.sha
	printf '%s\n' $(LANE_RTL) > $(@D)/files.f
	$(call run_synthesis,echidna_lane,$(@D)/files.f,$(LANE_FUNC_SDC),$(@D),rst_n,echidna_lane_datapath,SBOXES=2)
	$(PYTHON) flow/common/netlist_counts.py $(@D)/synth.v $(foreach lib,$(LANE_LIBS),--liberty $(lib)) \
		$(LANE_UNITS) --json $(@D)/counts.json > $@
	cat $@

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

LANE_FLOORPLAN_INPUTS := flow/lane/floorplan.py flow/lane/pins.py flow/lane/floorplan.tcl flow/lane/pdn.tcl

# The die is sized from these counts. A derivative that must keep the frozen
# lane's frame names the frozen lane's counts here.
LANE_PLAN_COUNTS ?= $(LANE_BUILD)/synth/counts.json

$(LANE_BUILD)/floorplan/inputs.sha: $(LANE_BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $< $(LANE_PLAN_COUNTS) $(LANE_FUNC_SDC) $(LANE_SETUP) $(LANE_FLOORPLAN_INPUTS)

$(LANE_BUILD)/floorplan/floorplan.odb: $(LANE_BUILD)/floorplan/inputs.sha
	$(PYTHON) flow/lane/floorplan.py --counts $(LANE_PLAN_COUNTS) \
		--sram-lef $(KIT)/sg13g2_sram/lef/$(LANE_SRAM).lef --sram $(LANE_SRAM) \
		--tcl $(@D)/plan.tcl --json $(@D)/plan.json | tee $(@D)/plan.rpt
	$(PYTHON) flow/lane/pins.py --plan $(@D)/plan.json --tcl $(@D)/pins.tcl
	$(LANE_ENV) NETLIST=$(CURDIR)/$(LANE_BUILD)/synth/synth.v SDC=$(CURDIR)/$(LANE_FUNC_SDC) \
		PLAN_TCL=$(CURDIR)/$(@D)/plan.tcl PINS_TCL=$(CURDIR)/$(@D)/pins.tcl \
		$(call run_pnr,flow/lane/floorplan.tcl,$(@D)/floorplan.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/floorplan.log $(PNR_SDC_FAULTS)
	$(call picture,$(@D)/floorplan.def,$(@D)/floorplan.png)

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

$(LANE_BUILD)/scan/inputs.sha: $(LANE_BUILD)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< $(LANE_FUNC_SDC) $(LANE_SETUP) flow/lane/scan.tcl flow/common/scan_swap.tcl

$(LANE_BUILD)/scan/scan.odb: $(LANE_BUILD)/scan/inputs.sha
	$(LANE_ENV) SDC=$(CURDIR)/$(LANE_FUNC_SDC) $(call run_pnr,flow/lane/scan.tcl,$(@D)/scan.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/scan.log $(PNR_SDC_FAULTS) --need 'flops swapped'
	$(call picture,$(@D)/scan.def,$(@D)/scan.png)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(LANE_BUILD)/place/inputs.sha: $(LANE_BUILD)/scan/scan.odb FORCE
	@$(STAMP) $@ $< $(LANE_FUNC_SDC) $(LANE_SETUP) flow/lane/place.tcl flow/common/scan_stitch.tcl

$(LANE_BUILD)/place/place.odb: $(LANE_BUILD)/place/inputs.sha
	$(LANE_ENV) SDC=$(CURDIR)/$(LANE_FUNC_SDC) $(call run_pnr,flow/lane/place.tcl,$(@D)/place.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/place.log $(PNR_SDC_FAULTS) --need 'scan chains:'
	$(call picture,$(@D)/place.def,$(@D)/place.png)
	$(call report_overflow,$(@D)/place.log) >> $(@D)/summary.rpt
	cat $(@D)/summary.rpt

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# Stages from the clock tree on load the slow and fast corners together.
LANE_CORNERS   := slow_1p08V_125C fast_1p32V_m40C
LANE_LATE_ENV   = $(LANE_ENV) CORNERS='$(LANE_CORNERS)' SDC=$(CURDIR)/$(LANE_FUNC_SDC)

$(LANE_BUILD)/cts/inputs.sha: $(LANE_BUILD)/place/place.odb FORCE
	@$(STAMP) $@ $< $(LANE_FUNC_SDC) $(LANE_SETUP) flow/lane/cts.tcl flow/lane/reports.tcl

$(LANE_BUILD)/cts/cts.odb: $(LANE_BUILD)/cts/inputs.sha
	$(LANE_LATE_ENV) LANE_CTS_SKEW_OPTION='$(PNR_CTS_SKEW_OPTION)' $(call run_pnr,flow/lane/cts.tcl,$(@D)/cts.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/cts.log $(PNR_SDC_FAULTS)
	$(call picture,$(@D)/cts.def,$(@D)/cts.png)
	cat $(@D)/summary.rpt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

$(LANE_BUILD)/groute/inputs.sha: $(LANE_BUILD)/cts/cts.odb FORCE
	@$(STAMP) $@ $< $(LANE_FUNC_SDC) $(LANE_SETUP) flow/lane/groute.tcl flow/lane/reports.tcl

$(LANE_BUILD)/groute/groute.odb: $(LANE_BUILD)/groute/inputs.sha
	$(LANE_LATE_ENV) $(call run_pnr,flow/lane/groute.tcl,$(@D)/groute.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/groute.log $(PNR_SDC_FAULTS)
	cat $(@D)/summary_routed.rpt $(@D)/summary.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

$(LANE_BUILD)/route/inputs.sha: $(LANE_BUILD)/groute/groute.odb FORCE
	@$(STAMP) $@ $< $(LANE_FUNC_SDC) $(LANE_SETUP) flow/lane/route.tcl flow/lane/balance.tcl flow/common/hold_pad.tcl flow/common/electrical.tcl $(LANE_EXTRACT)

$(LANE_BUILD)/route/route.odb: $(LANE_BUILD)/route/inputs.sha
	$(LANE_LATE_ENV) $(call run_pnr_route,flow/lane/route.tcl,$(@D)/route.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/route.log $(PNR_SDC_FAULTS) --need 'Number of violations = 0\.$$'
	test ! -s $(@D)/drc.rpt

# ------------------------------------------------------------------------------
# Fill, final database, GDS and picture
# ------------------------------------------------------------------------------

LANE_GDS_INPUTS := --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	--lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	--lef $(KIT)/sg13g2_sram/lef/$(LANE_SRAM).lef \
	--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds

$(LANE_BUILD)/final/inputs.sha: $(LANE_BUILD)/route/route.odb FORCE
	@$(STAMP) $@ $< $(LANE_FUNC_SDC) $(LANE_SETUP) flow/lane/final.tcl flow/lane/reports.tcl flow/common/gds_merge.py $(LANE_EXTRACT)

$(LANE_BUILD)/final/final.odb: $(LANE_BUILD)/final/inputs.sha
	$(LANE_LATE_ENV) $(call run_pnr,flow/lane/final.tcl,$(@D)/final.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/final.log $(PNR_SDC_FAULTS)
	cat $(@D)/summary.rpt

$(LANE_BUILD)/final/final.gds: $(LANE_BUILD)/final/final.odb flow/common/gds_merge.py
	$(PYTHON) flow/common/gds_merge.py --def $(@D)/final.def $(LANE_GDS_INPUTS) --top echidna_lane --out $@
	$(call picture,$(@D)/final.def,$(@D)/final.png)

# The small picture of the routed lane that the documents show
lane-picture: $(LANE_BUILD)/final/final.gds
	PICTURE_WIDTH=300 $(call picture,$(LANE_BUILD)/final/final.def,$(LANE_BUILD)/final/final_small.png)
	cp $(LANE_BUILD)/final/final_small.png runs/pictures/lane_routed.png

# ------------------------------------------------------------------------------
# Checks of the placed lane, in both modes
# ------------------------------------------------------------------------------

lane-checks: $(LANE_BUILD)/checks/func.passed $(LANE_BUILD)/checks/shift.passed

$(LANE_BUILD)/checks/%.sha: $(LANE_BUILD)/place/place.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC_$*) $(LANE_SETUP) flow/lane/checks.tcl

$(LANE_BUILD)/checks/%.passed: $(LANE_BUILD)/checks/%.sha
	rm -f $@
	$(LANE_ENV) MODE=$* MODE_SDC=$(CURDIR)/$(LANE_SDC_$*) \
		$(call run_pnr,flow/lane/checks.tcl,$(@D)/checks_$*.log)
	$(PYTHON) flow/common/log_scan.py $(@D)/checks_$*.log $(PNR_SDC_FAULTS) --need 'checks in $*: clean'
	touch $@

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The netlist after scan is compared in functional mode: the scan enable is
# held low and the scan outputs are taken off both designs.
LANE_EQUIV = $(realpath $(LANE_BUILD))/equiv

lane-equiv: $(LANE_BUILD)/equiv/passed

$(LANE_BUILD)/equiv/inputs.sha: $(LANE_BUILD)/place/place.odb FORCE
	@$(STAMP) $@ $(LANE_BUILD)/place/place.v $(LANE_RTL) tools/tools.mk flow/common/drop_ports.py

$(LANE_BUILD)/equiv/passed: $(LANE_BUILD)/equiv/inputs.sha
	rm -rf $(LANE_EQUIV)/in $@
	mkdir -p $(LANE_EQUIV)/in
	cp -r $(LANE_BUILD)/synth/stages $(LANE_EQUIV)/in/stages
	$(call write_reference,echidna_lane,$(LANE_EQUIV)/in/ref.v,scan_out,$(LANE_RTL),$(LANE_LIBS))
	$(PYTHON) flow/common/drop_ports.py $(LANE_BUILD)/place/place.v $(LANE_EQUIV)/in/net.v \
		--top echidna_lane --port scan_out
	$(call write_equiv_job,$(LANE_EQUIV)/job.yaml,echidna_lane,$(LANE_LIBS),rst_n: 0)
	$(call run_equiv,$(LANE_EQUIV))
	touch $@

# ------------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ------------------------------------------------------------------------------

lane-early: $(LANE_BUILD)/early/passed

$(LANE_BUILD)/early/inputs.sha: $(LANE_BUILD)/place/place.odb FORCE
	@$(STAMP) $@ $(LANE_BUILD)/place/place.def $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) \
		signoff/echidna_lane.toml signoff/echidna_lane.limits.toml

$(LANE_BUILD)/early/passed: $(LANE_BUILD)/early/inputs.sha
	rm -f $@
	signoff run signoff/echidna_lane.toml -j $(TOOL_THREADS) --early $(LANE_BUILD)/place/place.def \
		--out $(LANE_BUILD)/early/signoff > $(@D)/early.log 2>&1; status=$$?; \
		tail -15 $(@D)/early.log; test $$status -eq 0
	grep -q 'SIGNOFF PARTIAL' $(@D)/early.log
	touch $@

# ------------------------------------------------------------------------------
# Views for the top, from the routed lane
# ------------------------------------------------------------------------------

LANE_VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

$(LANE_BUILD)/views/inputs.sha: $(LANE_BUILD)/final/final.odb FORCE
	@$(STAMP) $@ $< $(LANE_FUNC_SDC) $(LANE_SETUP) flow/lane/views.tcl $(LANE_BUILD)/final/final.spef $(LANE_EXTRACT)

# The views are written without the driving cells, which would add the slow
# corner's input buffer to every arc. The scan enable is left free, so that
# the scan outputs, which are gated by it, keep their arc for the top's
# shift mode.
$(LANE_BUILD)/views/echidna_lane.lef: $(LANE_BUILD)/views/inputs.sha
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]' $(LANE_FUNC_SDC) \
		> $(@D)/echidna_lane.views.sdc
	! grep -q -e 'set_driving_cell' -e 'scan_en' $(@D)/echidna_lane.views.sdc
	$(foreach corner,$(LANE_VIEW_CORNERS), \
		$(LANE_ENV) VIEWS_SDC=$(CURDIR)/$(@D)/echidna_lane.views.sdc VIEW=$(word 1,$(subst :, ,$(corner))) \
		CORNER=$(word 2,$(subst :, ,$(corner))) \
		$(call run_pnr,flow/lane/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log) &&) true
	ls -l $(@D)/echidna_lane.lef $(@D)/echidna_lane_slow.lib $(@D)/echidna_lane_typ.lib $(@D)/echidna_lane_fast.lib
