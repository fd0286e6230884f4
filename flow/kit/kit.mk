# ------------------------------------------------------------------------------
# kit.mk
# Updated kit derived from the installed one
# ------------------------------------------------------------------------------

KIT_BUILD   := build/kit
KIT_SCRIPT  := flow/kit/kit_update.py
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_INPUTS  := $(foreach corner,$(KIT_CORNERS),$(PLATFORM)/lib/sg13g2_stdcell_$(corner).lib \
                   $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
               $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/setRC.tcl \
               $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: kit-update kit-check kit-update-check-rc

kit-update: $(KIT_BUILD)/kit.rpt

$(KIT_BUILD)/inputs.sha: FORCE
	@$(STAMP) $@ $(KIT_SCRIPT) flow/kit/banned_cells.txt flow/kit/kit.mk $(KIT_INPUTS)

$(KIT_BUILD)/kit.rpt: $(KIT_BUILD)/inputs.sha
	$(PYTHON) $(KIT_SCRIPT) --out $(@D)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The committed list against the derived one, and the bad inputs that must fail
kit-check:
	$(PYTHON) $(KIT_SCRIPT) --out build/kit_check --self-test

# Extraction of a routed lane with the installed and the updated rules. It
# reads the lane as it stands and does not rebuild it, because any routed
# layout serves.
KIT_RC_DEF  ?= $(LANE_BUILD)/final/final.def
KIT_RC_LEFS ?= $(KIT)/sg13g2_sram/lef/$(LANE_SRAM).lef

kit-update-check-rc: $(KIT_BUILD)/kit.rpt
	$(PYTHON) $(KIT_SCRIPT) --out $(KIT_BUILD) --check-rc $(KIT_RC_DEF) \
		$(foreach lef,$(KIT_RC_LEFS),--macro-lef $(lef)) --threads $(TOOL_THREADS)
