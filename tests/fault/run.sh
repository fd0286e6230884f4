#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Forced faults in a lane and in the egress
# ----------------------------------------------------------------------------

exec sh "$(dirname "$0")/../common/run_top_bench.sh" fault echidna_ce_fault_tb tests/fault/echidna_ce_fault_tb.sv \
  "ERROR|block .* left as zero|state bit|drain block moved|zero blocks|result suppressed|extra result|egress saw" "$@"
