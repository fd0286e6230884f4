# ------------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ------------------------------------------------------------------------------

HANDOFF_ROOT         := build/handoff
HANDOFF_DIR          := flow/handoff
HANDOFF_LEVELS       := echidna_lane echidna_ce
HANDOFF_CORNERS      := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES        := func shift
HANDOFF_CHECK_CORNER := slow_1p08V_125C

# Layouts and cell Liberty of each state. The ECO keeps the installed kit's
# SRAMs and technology LEF.
HANDOFF_BUILD_frozen ?= build
HANDOFF_BUILD_eco    ?= build/eco
HANDOFF_CELLS_frozen ?= $(PLATFORM)/lib
HANDOFF_CELLS_eco    ?= build/kit/lib
HANDOFF_KIT_frozen   := installed kit
HANDOFF_KIT_eco      := updated kit
HANDOFF_NAME_frozen  := frozen
HANDOFF_NAME_eco     := post-ECO

# The egress ECO of release 1.2 changes only the top, in a folder of its own.
HANDOFF_BUILD_egress ?= build/eco
HANDOFF_CELLS_egress ?= build/kit/lib
HANDOFF_KIT_egress   := updated kit
HANDOFF_NAME_egress  := egress ECO
HANDOFF_FINAL_egress := build/eco/echidna_ce_egress/final

# The rate ECO of release 1.3 changes the lane, and its top is release
# 1.2's on the new lane, each in a folder of its own.
HANDOFF_BUILD_rate   ?= build/eco
HANDOFF_CELLS_rate   ?= build/kit/lib
HANDOFF_KIT_rate     := updated kit
HANDOFF_NAME_rate    := rate ECO
HANDOFF_FINAL_rate    = build/eco/$(handoff_level)_rate/final
HANDOFF_VIEWS_rate   := build/eco/echidna_lane_rate/views

# Release 2.0 builds both levels anew and takes them to the updated kit, in
# folders of their own.
HANDOFF_BUILD_sbox   ?= build/eco/sbox
HANDOFF_CELLS_sbox   ?= build/kit/lib
HANDOFF_KIT_sbox     := updated kit
HANDOFF_NAME_sbox    := release 2.0
HANDOFF_FINAL_sbox    = build/eco/sbox/$(handoff_level)_eco/final
HANDOFF_VIEWS_sbox   := build/eco/sbox/echidna_lane_eco/views

HANDOFF_SRAMS_echidna_lane = $(LANE_SRAM)
HANDOFF_SRAMS_echidna_ce   = $(basename $(notdir $(CE_SRAM_LEFS)))

.PHONY: handoff handoff-eco handoff-egress handoff-rate handoff-sbox

handoff:     $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/frozen/$(level)/MANIFEST.txt)
handoff-eco: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/eco/$(level)/MANIFEST.txt)
handoff-egress: $(HANDOFF_ROOT)/egress/echidna_ce/MANIFEST.txt
handoff-rate: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/rate/$(level)/MANIFEST.txt)
handoff-sbox: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/sbox/$(level)/MANIFEST.txt)

# ------------------------------------------------------------------------------
# Names within a level's recipe, whose stem is STATE/LEVEL
# ------------------------------------------------------------------------------

handoff_state  = $(word 1,$(subst /, ,$*))
handoff_level  = $(word 2,$(subst /, ,$*))
handoff_final  = $(or $(HANDOFF_FINAL_$(handoff_state)),$(HANDOFF_BUILD_$(handoff_state))/$(handoff_level)/final)
handoff_views  = $(or $(HANDOFF_VIEWS_$(handoff_state)),$(HANDOFF_BUILD_$(handoff_state))/echidna_lane/views)
handoff_cells  = $(HANDOFF_CELLS_$(handoff_state))
handoff_work   = $(HANDOFF_ROOT)/$(handoff_state)/work/$(handoff_level)
handoff_out    = $(HANDOFF_ROOT)/$*/$(handoff_level)
handoff_sdc    = constraints/$(handoff_level).$(1).sdc

# The flow keeps a scaled copy of the extraction for each corner that it
# times, named by the lane's corners and by the top's short names. The
# typical corner's SPEF is the extraction itself, unscaled.
handoff_short       = $(firstword $(subst _, ,$(1)))
handoff_spef_source = $(handoff_final)/$(if $(filter typ_%,$(1)),final.spef,extract_$(if \
                      $(filter echidna_ce,$(handoff_level)),$(call handoff_short,$(1)),$(1)).spef)
handoff_lane_lib    = $(if $(filter echidna_ce,$(handoff_level)),$(handoff_views)/echidna_lane_$(call handoff_short,$(1)).lib)

handoff_inputs = $(foreach file,final.odb final.def final.v final.gds,$(handoff_final)/$(file)) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef_source,$(corner)) \
                     $(handoff_cells)/sg13g2_stdcell_$(corner).lib $(call handoff_lane_lib,$(corner))) \
                 $(if $(filter echidna_lane,$(handoff_level)),$(handoff_views)/echidna_lane.lef)

# handoff_env CORNER
handoff_env = HANDOFF_FLOW=$(HANDOFF_DIR) HANDOFF_LEVEL=$(handoff_level) HANDOFF_LAYOUT=$(handoff_final) \
              HANDOFF_CELL_LIBS=$(handoff_cells) HANDOFF_SRAMS='$(HANDOFF_SRAMS_$(handoff_level))' \
              HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(handoff_out)_$(1).spef HANDOFF_LANE_LIB=$(call handoff_lane_lib,$(1))

# ------------------------------------------------------------------------------
# Standalone SDC of one mode and its check
# ------------------------------------------------------------------------------

# handoff_mode MODE
# The project SDC is timed at the check corner, the values that it took from
# the layout are set in the standalone SDC, and that is timed and compared.
define handoff_mode
$(call handoff_env,$(HANDOFF_CHECK_CORNER)) HANDOFF_SDC=$(call handoff_sdc,$(1)) \
	HANDOFF_VALUES=$(handoff_work)/$(1).values HANDOFF_FIGURES=$(handoff_work)/$(1).project.figures \
	$(call run_pnr,$(HANDOFF_DIR)/constraints.tcl,$(handoff_work)/$(1)_project.log)
$(PYTHON) flow/common/log_scan.py $(handoff_work)/$(1)_project.log $(PNR_SDC_FAULTS)
$(PYTHON) $(HANDOFF_DIR)/standalone_sdc.py $(call handoff_sdc,$(1)) --values $(handoff_work)/$(1).values \
	--corner $(HANDOFF_CHECK_CORNER) --note "the routed $(handoff_level) at $(HANDOFF_CHECK_CORNER), $(HANDOFF_KIT_$(handoff_state))" \
	--out $(handoff_out).$(1).sdc
$(call handoff_env,$(HANDOFF_CHECK_CORNER)) HANDOFF_SDC=$(handoff_out).$(1).sdc \
	HANDOFF_FIGURES=$(handoff_work)/$(1).standalone.figures \
	$(call run_pnr,$(HANDOFF_DIR)/constraints.tcl,$(handoff_work)/$(1)_standalone.log)
$(PYTHON) flow/common/log_scan.py $(handoff_work)/$(1)_standalone.log $(PNR_SDC_FAULTS)
$(PYTHON) $(HANDOFF_DIR)/check_sdc.py --project $(handoff_work)/$(1).project.figures \
	--standalone $(handoff_work)/$(1).standalone.figures --sdc $(handoff_out).$(1).sdc \
	--name "$(handoff_level) $(1)" > $(handoff_work)/$(1).check.rpt; \
	status=$$?; cat $(handoff_work)/$(1).check.rpt; test $$status -eq 0

endef

# The same check on an SDC whose budgets count from the clock edge alone, as
# the project SDC reads before the tree, must miss.
define handoff_sdc_miss
$(PYTHON) $(HANDOFF_DIR)/standalone_sdc.py $(call handoff_sdc,func) --values $(handoff_work)/func.values \
	--corner $(HANDOFF_CHECK_CORNER) --note "no layout" --drop-reference-pins --out $(handoff_work)/func.bad.sdc
$(call handoff_env,$(HANDOFF_CHECK_CORNER)) HANDOFF_SDC=$(handoff_work)/func.bad.sdc \
	HANDOFF_FIGURES=$(handoff_work)/func.bad.figures \
	$(call run_pnr,$(HANDOFF_DIR)/constraints.tcl,$(handoff_work)/func_bad.log)
! $(PYTHON) $(HANDOFF_DIR)/check_sdc.py --project $(handoff_work)/func.project.figures \
	--standalone $(handoff_work)/func.bad.figures --sdc $(handoff_work)/func.bad.sdc > $(handoff_work)/func.bad.rpt
grep -q '^sdc check .*FAIL' $(handoff_work)/func.bad.rpt
grep '^miss:' $(handoff_work)/func.bad.rpt | head -3
$(PYTHON) $(HANDOFF_DIR)/check_sdc.py --self-test

endef

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------

# The routed levels are taken as they stand, and no stage of their flow is
# started from here, so the frozen layouts are never rebuilt by a hand-off.
# Every view is written afresh into an emptied folder.
#
# The Liberty views are written from the functional SDC without its driving
# cells, which would add the slow corner's input buffer to every arc, and
# with the scan enable free, so that the scan ports keep their arcs for
# shift. The abstract writer blocks the top's whole bounding box, notch
# included, so its blockages are cut back to the L before hand-off.
$(HANDOFF_ROOT)/%/MANIFEST.txt: FORCE
	@for file in $(handoff_inputs); do \
	    test -f $$file || { echo "handoff $*: missing $$file"; exit 1; }; \
	done
	rm -rf $(@D) $(handoff_work)
	mkdir -p $(@D) $(handoff_work)

	cp $(handoff_final)/final.gds $(handoff_out).gds
	cp $(handoff_final)/final.v   $(handoff_out).v
	cp $(handoff_final)/final.odb $(handoff_out).odb
	cp $(handoff_final)/final.def $(handoff_out).def
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef_source,$(corner)) $(handoff_out)_$(corner).spef &&) true
	$(if $(filter echidna_lane,$(handoff_level)),cp $(handoff_views)/echidna_lane.lef $(handoff_out).lef)

	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]' $(call handoff_sdc,func) \
		> $(handoff_work)/views.sdc
	! grep -q -e 'set_driving_cell' -e 'scan_en' $(handoff_work)/views.sdc
	$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_env,$(corner)) HANDOFF_SDC=$(handoff_work)/views.sdc HANDOFF_LIBERTY=$(handoff_out)_$(corner).lib \
		$(if $(and $(filter echidna_ce,$(handoff_level)),$(filter $(HANDOFF_CHECK_CORNER),$(corner))),HANDOFF_LEF=$(handoff_work)/echidna_ce.lef) \
		$(call run_pnr,$(HANDOFF_DIR)/timing_model.tcl,$(handoff_work)/liberty_$(corner).log) && \
		$(PYTHON) flow/common/log_scan.py $(handoff_work)/liberty_$(corner).log $(PNR_SDC_FAULTS) &&) true
	$(if $(filter echidna_lane,$(handoff_level)), \
		$(PYTHON) $(HANDOFF_DIR)/clip_abstract.py $(handoff_out).lef --def $(handoff_out).def --check --self-test, \
		$(PYTHON) $(HANDOFF_DIR)/clip_abstract.py $(handoff_work)/echidna_ce.lef --def $(handoff_out).def \
		    --out $(handoff_out).lef --self-test)

	$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode,$(mode)))
	$(handoff_sdc_miss)

	READBACK_LEVEL=$(handoff_level) READBACK_LEF=$(handoff_out).lef \
		READBACK_LIBERTY='$(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(corner).lib)' \
		openroad -no_init -exit $(HANDOFF_DIR)/readback.tcl > $(handoff_work)/readback.log 2>&1 \
		|| { tail -5 $(handoff_work)/readback.log; exit 1; }
	$(PYTHON) $(HANDOFF_DIR)/check_views.py --level $(handoff_level) --netlist $(handoff_out).v --def $(handoff_out).def \
		--readback $(handoff_work)/readback.log --self-test \
		$(foreach corner,$(HANDOFF_CORNERS),--liberty $(handoff_out)_$(corner).lib --spef $(corner)=$(handoff_out)_$(corner).spef)

	$(PYTHON) $(HANDOFF_DIR)/manifest.py $(@D) --title "$(handoff_level), $(HANDOFF_NAME_$(handoff_state)) state" \
		--kit "$(HANDOFF_KIT_$(handoff_state))" --cells $(handoff_cells) \
		$(foreach file,gds v odb def,--copied $(handoff_level).$(file)=$(handoff_final)/final.$(file)) \
		$(foreach corner,$(HANDOFF_CORNERS),--copied $(handoff_level)_$(corner).spef=$(call handoff_spef_source,$(corner)) \
		    --written $(handoff_level)_$(corner).lib=$(handoff_final)/final.odb) \
		$(if $(filter echidna_lane,$(handoff_level)),--copied echidna_lane.lef=$(handoff_views)/echidna_lane.lef, \
		    --written echidna_ce.lef=$(handoff_final)/final.odb) \
		$(foreach mode,$(HANDOFF_MODES),--written $(handoff_level).$(mode).sdc=$(call handoff_sdc,$(mode)))
