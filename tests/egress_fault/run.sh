#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Forced egress faults under the release 1.2 rules
# ----------------------------------------------------------------------------

exec sh "$(dirname "$0")/../common/run_top_bench.sh" egress_fault echidna_ce_egress_fault_tb \
  tests/egress_fault/echidna_ce_egress_fault_tb.sv \
  "ERROR|extra result|results of blocks|started leaving|unit 0 error|unit left|key words taken|load on offer|alarm at" "$@"
