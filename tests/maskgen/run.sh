#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Masks at the lane and round unit inputs after seeding
# ----------------------------------------------------------------------------

exec sh "$(dirname "$0")/../common/run_top_bench.sh" maskgen echidna_ce_mask_tb \
  tests/maskgen/echidna_ce_mask_tb.sv "ERROR|FIGURE" "$@"
