# ------------------------------------------------------------------------------
# sbox.mk
# Release 2.0: the uniform masked S-box
# ------------------------------------------------------------------------------

SBOX         := $(ECO_BUILD)/sbox
SBOX_PATCHES := eco/egress/rtl.patch eco/rate/rtl.patch eco/sbox/rtl.patch

.PHONY: sbox-rtl sbox-bench sbox-leakage

sbox-rtl: $(SBOX)/rtl/done

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------

# The patch is stacked on the egress and admission patches of releases 1.2
# and 1.3, on a copy of the frozen RTL.
$(SBOX)/rtl.sha: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) $(SBOX_PATCHES)

$(SBOX)/rtl/done: $(SBOX)/rtl.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)
	$(foreach patch,$(SBOX_PATCHES),patch -s -p2 -d $(@D) < $(patch) &&) true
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
