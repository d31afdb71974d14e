#!/usr/bin/env bash
# tests/proofs/run_all.sh [OUT [NAME...]]: every proof, or those named, each with its bad case. Stops at the first
# that does not end as it must.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/proofs}
names="stubs_free fin_guard backsub_idle_decode builder_reset_clock builder_read_after_ready domain_reset_window
  row_order diag_queue_rows diag_queue_tokens diag_queue_lanes fin_read_address"
[ $# -gt 1 ] && shift && names="$*"

for name in $names; do
  "$here/run.sh" "$name" "$out/$name"
  "$here/run.sh" "$name" "$out/${name}_bad" --bad
done
