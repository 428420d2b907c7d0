#!/usr/bin/env bash
# The proofs behind the mutation survivors that no test can reach (runs: mutation survivors).
# Each proof that must hold comes with a control that must fail, and the script fails otherwise.
set -u
cd "$(dirname "$0")"
work=$(realpath -m "${PROOF_WORK:-../../../build/proofs/mutants}")
mkdir -p "$work"
failed=0

expect() {
  local outcome=$1 folder=$2 name=$3
  local log=$work/$folder.$name.log
  (cd "$folder" && sby -f -d "$work/$folder.$name" "$name.sby") > "$log" 2>&1
  local code=$?
  local seen=FAIL
  [ $code -eq 0 ] && seen=PASS
  if ! grep -q "DONE (\(PASS\|FAIL\)" "$log"; then
    seen="no verdict (rc $code)"
  fi
  if [ "$seen" = "$outcome" ]; then
    echo "proof: $folder/$name $seen as expected"
  else
    echo "proof: $folder/$name $seen, expected $outcome"
    failed=1
  fi
}

expect PASS cut_release contract
expect FAIL cut_release free
expect PASS fifo_cycle contract
expect FAIL fifo_cycle free
expect PASS release_eop holds
expect FAIL release_eop broken
expect PASS sent_clock lead
expect FAIL sent_clock local
expect FAIL sent_clock local_bad

[ $failed -eq 0 ] && echo "proofs: PASS" || echo "proofs: FAIL"
exit $failed
