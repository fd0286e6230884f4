#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Engine rate after a data-key load
# ----------------------------------------------------------------------------

exec sh "$(dirname "$0")/../common/run_top_bench.sh" rate_after_load echidna_ce_rate_tb \
  tests/rate_after_load/echidna_ce_rate_tb.sv "ERROR|K1 load|reference cycle|period|input gap|FIGURE" "$@"
