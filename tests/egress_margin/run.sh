#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Least held-result margin under the worst arrangement
# ----------------------------------------------------------------------------

here=$(dirname "$0")
EXTRA_SOURCES="$here/echidna_egress_margin_monitor.sv ${EXTRA_SOURCES:-}" \
  exec sh "$here/../common/run_top_bench.sh" egress_margin echidna_ce_margin_tb \
  "$here/echidna_ce_margin_tb.sv" "ERROR|K1 load|MARGIN|FIGURE" "$@"
