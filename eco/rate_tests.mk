# ------------------------------------------------------------------------------
# rate_tests.mk
# Top-level rate and margin tests of release 1.3
# ------------------------------------------------------------------------------

# The copy under test, and the name of its logs. Release 2.0 runs the same
# targets on its own copy (eco/sbox.mk).
RATE_COPY    ?= $(RATE_TOP)/rtl
MASK_COPY    ?= $(RATE_LANE)/rtl
RATE_RELEASE ?= release_1_3

.PHONY: rate-rtl

# The frozen RTL with the egress patch of release 1.2 and the admission
# patch, as the top of release 1.3 is synthesized from it
rate-rtl: $(RATE_COPY)/done

# ------------------------------------------------------------------------------
# Rate after K1 loads and input gaps
# ------------------------------------------------------------------------------

# Each bench is built once by its plain run without a load, and the cases run
# on the built binary. Release 1.2 must fail every case on its unit periods,
# and the gap run's own control must fail where its gap cannot be set.
#
# The gap run holds back the input at 20 unit boundaries, so that each lane
# waits 32 to 36 cycles for a block, and its K1 load falls on the last of
# them. Release 1.2 keeps 2,048 cycles a unit after the gaps alone, but with
# this load its units take 2,111 to 2,113 cycles, as after the single load
# at 1,857 cycles.
RATE_TESTS     ?= build/rate_tests
RATE_ONE_LOAD  := +load_at=1857
RATE_TWO_LOADS := +load_at=1900 +loads=2 +load_gap=325
RATE_GAPS      := +units=28 +input_gaps=20 +load_at=40900
RATE_BAD_GAPS  := +input_gaps=1 +gap_min=4 +gap_max=4

# build RELEASE RTL_DIR
rate_build = RTL_DIR=$(CURDIR)/$(2) BUILD_DIR=$(CURDIR)/$(RATE_TESTS)/$(1) \
	sh tests/rate_after_load/run.sh +no_load > $(RATE_TESTS)/$(1)_plain.out 2>&1

# rerun RELEASE CASE PLUSARGS
rate_rerun = sh tests/rate_after_load/rerun.sh $(RATE_TESTS)/$(1) $(RATE_TESTS)/$(1)/$(2).log $(3) \
	> $(RATE_TESTS)/$(1)_$(2).out 2>&1

.PHONY: rate-tests

rate-tests: $(RATE_COPY)/done $(EGRESS)/rtl/done
	rm -rf $(RATE_TESTS)
	mkdir -p $(RATE_TESTS)
	$(call rate_build,$(RATE_RELEASE),$(RATE_COPY))
	$(call rate_build,release_1_2,$(EGRESS)/rtl)
	$(call rate_rerun,$(RATE_RELEASE),one_load,$(RATE_ONE_LOAD)) & \
	$(call rate_rerun,$(RATE_RELEASE),two_loads,$(RATE_TWO_LOADS)) & \
	$(call rate_rerun,$(RATE_RELEASE),gaps,$(RATE_GAPS)) & \
	$(call rate_rerun,$(RATE_RELEASE),bad_gaps,$(RATE_BAD_GAPS)) & \
	wait
	$(call rate_rerun,release_1_2,one_load,$(RATE_ONE_LOAD)) & \
	$(call rate_rerun,release_1_2,two_loads,$(RATE_TWO_LOADS)) & \
	$(call rate_rerun,release_1_2,gaps,$(RATE_GAPS)) & \
	wait
	grep -H 'FIGURE\|rate_after_load:' $(RATE_TESTS)/*.out
	grep -q '^rate_after_load: PASS$$' $(RATE_TESTS)/$(RATE_RELEASE)_plain.out
	grep -q '^rate_after_load: PASS$$' $(RATE_TESTS)/release_1_2_plain.out
	$(foreach case,one_load two_loads gaps, \
		grep -q '^rate_after_load: PASS$$' $(RATE_TESTS)/$(RATE_RELEASE)_$(case).out && \
		grep -q '^rate_after_load: FAIL$$' $(RATE_TESTS)/release_1_2_$(case).out && \
		grep -q 'ERROR unit [0-9]* period [0-9]* cycles, limit 2068' $(RATE_TESTS)/release_1_2_$(case).out &&) true
	grep -q '^rate_after_load: FAIL$$' $(RATE_TESTS)/$(RATE_RELEASE)_bad_gaps.out
	grep -q 'ERROR input gap before unit 1: lane 0 waits' $(RATE_TESTS)/$(RATE_RELEASE)_bad_gaps.out
	sed -n 's/.* wait \([0-9]*\), \([0-9]*\), \([0-9]*\) and \([0-9]*\) cycles$$/\1 \2 \3 \4/p' \
		$(RATE_TESTS)/$(RATE_RELEASE)_gaps.out | awk '{ for (i = 1; i <= 4; i++) { \
		    if (NR == 1 || $$i < low[i]) low[i] = $$i; if ($$i > high[i]) high[i] = $$i } } \
		END { for (i = 1; i <= 4; i++) printf "lane %d: input gaps of %d to %d cycles at %d unit boundaries\n", \
		    i - 1, low[i], high[i], NR; exit (NR < 20) }'

# ------------------------------------------------------------------------------
# Held-result margin
# ------------------------------------------------------------------------------

# On release 1.3 the directed run reaches the least margin of 4 with its K1
# load 1,875 cycles after the first block, the one load time of the single
# sweep that gives 4. The bad copies of the egress are those of
# egress-margin: freed 4 cycles late it overruns, freed 3 cycles late it
# passes with a margin of 1, and a drain that rests after every block leaves
# a margin of 2. The extra_last case of the egress fault test needs lane 3 a
# turn late, which its K1 load 50 cycles after the first block no longer
# gives on release 1.3, so the survey runs it with a load 1,794 cycles after
# the first block.
#
# Release 2.0's lanes keep their slot for a whole K1 load, which removes the
# arrangement that the load gave release 1.3, and its directed run's least
# margin is 24 (RATE_MARGIN_LEAST). The bad copies then neither overrun nor
# come under 4, so release 2.0 runs the directed run and the survey alone
# (RATE_MARGIN_COPIES empty), and the copies run on release 1.3. A scan of
# load times for the extra_last case found 1,845 to 1,848 and 1,973 to 1,976
# to give the case's condition on release 2.0 (RATE_EXTRA_LAST).
RATE_MARGIN        ?= build/rate_margin
RATE_MARGIN_LOAD   := +load_at=1875
RATE_MARGIN_LEAST  ?= 4
RATE_MARGIN_COPIES ?= late_free late_free_3 slow_drain
RATE_MARGIN_RUN     = RTL_DIR=$(CURDIR)/$(RATE_MARGIN)/$(1)/rtl BUILD_DIR=$(CURDIR)/$(RATE_MARGIN)/$(1)/bench \
                      sh tests/egress_margin/run.sh $(RATE_MARGIN_LOAD) $(2) > $(RATE_MARGIN)/$(1).log 2>&1

.PHONY: rate-margin

rate-margin: $(RATE_COPY)/done
	rm -rf $(RATE_MARGIN)
	for copy in released $(RATE_MARGIN_COPIES); do \
	    mkdir -p $(RATE_MARGIN)/$$copy/rtl && cp $(RATE_COPY)/*.sv $(RATE_MARGIN)/$$copy/rtl || exit 1; \
	done
	$(call RATE_MARGIN_RUN,released,+expect_margin=$(RATE_MARGIN_LEAST))
	grep -h 'MARGIN least\|egress_margin:' $(RATE_MARGIN)/released.log
	grep -q '^egress_margin: PASS$$' $(RATE_MARGIN)/released.log
	grep -q '^MARGIN least $(RATE_MARGIN_LEAST) .* overruns 0$$' $(RATE_MARGIN)/released.log
	$(if $(RATE_MARGIN_COPIES),$(MAKE) --no-print-directory rate-margin-copies)
	mkdir -p $(RATE_MARGIN)/survey/tests
	cp -r tests/fault tests/common $(RATE_MARGIN)/survey/tests
	cp -r tb $(RATE_MARGIN)/survey
	patch -s -p1 -d $(RATE_MARGIN)/survey < eco/egress/tests.patch
	$(PYTHON) tests/egress_margin/survey.py --rtl $(RATE_COPY) --fault-tests $(RATE_MARGIN)/survey/tests \
		--build $(RATE_MARGIN)/survey/runs --jobs 2 \
		--run-args 'egress margin=$(RATE_MARGIN_LOAD) +expect_margin=$(RATE_MARGIN_LEAST)' \
		--run-args 'egress extra_last=+case=extra_last +load_delay=$(RATE_EXTRA_LAST)'

# The bad copies, in the folders that rate-margin made
.PHONY: rate-margin-copies

rate-margin-copies:
	patch -s -p1 -d $(RATE_MARGIN)/late_free/rtl < tests/egress_margin/late_free.patch
	patch -s -p1 -d $(RATE_MARGIN)/late_free_3/rtl < tests/egress_margin/late_free.patch
	sed -i 's/FREE_DELAY = 4;/FREE_DELAY = 3;/' $(RATE_MARGIN)/late_free_3/rtl/echidna_dispatch_egress.sv
	grep -q 'FREE_DELAY = 3;' $(RATE_MARGIN)/late_free_3/rtl/echidna_dispatch_egress.sv
	patch -s -p1 -d $(RATE_MARGIN)/slow_drain/rtl < tests/egress_margin/slow_drain.patch
	$(call RATE_MARGIN_RUN,late_free,) & \
	$(call RATE_MARGIN_RUN,late_free_3,+expect_margin=1) & \
	$(call RATE_MARGIN_RUN,slow_drain,) & \
	wait
	grep -h 'MARGIN least\|egress_margin:' $(RATE_MARGIN)/late_free*.log $(RATE_MARGIN)/slow_drain.log
	grep -q '^egress_margin: PASS$$' $(RATE_MARGIN)/late_free_3.log
	grep -q '^egress_margin: FAIL$$' $(RATE_MARGIN)/late_free.log
	grep -q 'ERROR egress fault at cycle' $(RATE_MARGIN)/late_free.log
	grep -q '^egress_margin: FAIL$$' $(RATE_MARGIN)/slow_drain.log
	grep -q 'ERROR least margin 2 cycles, expected 4' $(RATE_MARGIN)/slow_drain.log

# ------------------------------------------------------------------------------
# Sweeps of K1 load times
# ------------------------------------------------------------------------------

# 1,668 single loads, 1,525 pairs and 496 triples with the margin monitor
# bound in, about 30 minutes with five jobs
RATE_SWEEPS ?= build/rate_sweeps
RATE_JOBS   ?= 5

.PHONY: rate-sweeps

rate-sweeps: $(RATE_COPY)/done
	rm -rf $(RATE_SWEEPS)
	mkdir -p $(RATE_SWEEPS)
	set -o pipefail; $(PYTHON) tests/rate_after_load/sweep.py --rtl $(RATE_COPY) --build $(RATE_SWEEPS) \
		--jobs $(RATE_JOBS) | tee $(RATE_SWEEPS)/summary.txt

# ------------------------------------------------------------------------------
# Slot control model and mask bytes
# ------------------------------------------------------------------------------

# Every reachable state of the slot control must settle to five blocks in
# 160 cycles within the recovery bound, and the rule of release 1.2 must
# fail the same check.
.PHONY: slot-model mask-bytes

slot-model:
	$(PYTHON) -m model.slot_pattern --spares 4
	! $(PYTHON) -m model.slot_pattern --spares 0

# The masks of every block against the oldest unused bytes, on the lane of
# release 1.3, or with +open_load (MASK_BYTES_ARGS) on release 2.0's, whose
# kept slot lasts the whole load. Release 1.2's lane, a copy that loads the spares one byte
# lower, and a copy whose low split bytes take the spares in every cycle
# that the register moves (the surviving mutant 103 of the lane's sign-off
# draw) must fail.
MASK_BYTES      ?= build/mask_bytes
MASK_BYTES_ARGS ?=
mask_bytes_run   = RTL_DIR=$(CURDIR)/$(MASK_BYTES)/$(1) BUILD_DIR=$(CURDIR)/$(MASK_BYTES)/$(1)_bench \
                   sh tests/mask_bytes/run.sh $(MASK_BYTES_ARGS) > $(MASK_BYTES)/$(1).log 2>&1

mask-bytes: $(MASK_COPY)/done
	rm -rf $(MASK_BYTES)
	for copy in $(RATE_RELEASE) reuse split_spare; do \
	    mkdir -p $(MASK_BYTES)/$$copy && cp $(MASK_COPY)/*.sv $(MASK_BYTES)/$$copy || exit 1; \
	done
	mkdir -p $(MASK_BYTES)/release_1_2 && cp rtl/*.sv $(MASK_BYTES)/release_1_2
	patch -s -p1 -d $(MASK_BYTES)/reuse < tests/mask_bytes/reuse.patch
	patch -s -p1 -d $(MASK_BYTES)/split_spare < tests/mask_bytes/split_spare.patch
	$(call mask_bytes_run,$(RATE_RELEASE)) & \
	$(call mask_bytes_run,release_1_2) & \
	$(call mask_bytes_run,reuse) & \
	$(call mask_bytes_run,split_spare) & \
	wait
	grep -h '^mask_bytes:' $(MASK_BYTES)/*.log
	grep -q '^mask_bytes: PASS$$' $(MASK_BYTES)/$(RATE_RELEASE).log
	grep -q '^mask_bytes: FAIL$$' $(MASK_BYTES)/release_1_2.log
	grep -q '^mask_bytes: FAIL$$' $(MASK_BYTES)/reuse.log
	grep -Eq '^COUNT bytes used twice +[1-9]' $(MASK_BYTES)/reuse.log
	grep -q '^mask_bytes: FAIL$$' $(MASK_BYTES)/split_spare.log
	grep -q '^ERROR .* no recent mask byte' $(MASK_BYTES)/split_spare.log

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The lane after the rate ECO with the cells that the ECO added and the
# split register that the spares load marked
.PHONY: rate-picture

rate-picture: $(RATE_LANE)/final/final.gds
	$(PYTHON) eco/added_cells.py --start $(LANE_ECO)/final/final.def --eco $(RATE_LANE)/final/final.def \
		--out $(RATE_LANE)/final/added_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RATE_LANE)/final/final.def PICTURE_PNG=$(RATE_LANE)/final/marked.png \
		PICTURE_WIDTH=480 PICTURE_AREA='0 0 776 2212' PICTURE_CELLS=$(RATE_LANE)/final/added_cells.txt \
		timeout 600 openroad -gui -no_init eco/rate_picture.tcl > $(RATE_LANE)/final/marked.png.log 2>&1
	grep -q '^marked [1-9][0-9]* cells$$' $(RATE_LANE)/final/marked.png.log
	grep -q '^marked 256 split registers$$' $(RATE_LANE)/final/marked.png.log
	test -s $(RATE_LANE)/final/marked.png
	cp $(RATE_LANE)/final/marked.png runs/pictures/lane_rate.png
