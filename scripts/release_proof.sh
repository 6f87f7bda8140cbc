#!/usr/bin/env bash
# ==============================================================================
# release_proof.sh  Formal proofs behind the mover reset false path and the
#                   window's two-cycle lookup
# ==============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

selftest=no
if [[ ${1:-} == --selftest ]]; then
  selftest=yes
  shift
fi

build=${1:-build/release-proof}
[[ $build == /* ]] || build=$root/$build

# A proof that runs past this many seconds counts as failed
limit=${RELEASE_PROOF_TIMEOUT:-300}

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Runs one sby task on the RTL folder of a revision. The outcome is
# PASS, FAIL for a counterexample or an unreached cover, or ERROR for any
# other end (tool missing, timeout, UNKNOWN), and the printed line counts an
# ERROR as a failure.
outcome=""
run_task() {
  local job=$1
  local task=$2
  local label=$3
  local folder=$4
  local workdir=$build/${job}_${label}_${task}
  local start=$SECONDS
  local status=0
  local verdict=FAIL
  local detail

  RELEASE_RTL=$folder timeout "$limit" sby -f -d "$workdir" "tests/formal/$job.sby" "$task" \
    > "$workdir.log" 2>&1 || status=$?

  if [[ $status -eq 0 && -e $workdir/PASS ]]; then
    outcome=PASS
    verdict=PASS
    detail=proved
    [[ $task == cover ]] && detail="every cover reached"
  elif [[ -e $workdir/FAIL ]]; then
    outcome=FAIL
    detail="failed, see $workdir/engine_0"
  else
    outcome=ERROR
    detail="no result, sby rc $status, see $workdir.log"
  fi
  echo "$verdict $job $label $task: $detail, $((SECONDS - start)) s"
}

revision_copy() {
  local target=$1
  shift
  local file

  rm -rf "$target"
  mkdir -p "$target"
  cp -r rtl tb "$target/"
  for file in "$@"; do
    patch -d "$target" -p1 --batch --forward --quiet < "$file" || return 1
  done
}

mkdir -p "$build"
failures=0

# ------------------------------------------------------------------------------
# Self-test on bad inputs
# ------------------------------------------------------------------------------

# Each bad case must end in FAIL. A pass or an error means the proof cannot
# be trusted to catch the fault.
if [[ $selftest == yes ]]; then
  for job in mover_release reset_sync window_lookup; do
    copy=$build/bad-$job
    if ! revision_copy "$copy" "tests/cases/${job}_bad.patch"; then
      echo "FAIL selftest $job: tests/cases/${job}_bad.patch does not apply"
      failures=$((failures + 1))
      continue
    fi

    run_task "$job" prove bad "$copy/rtl" > "$build/bad-$job.result"
    sed 's/^/  /' "$build/bad-$job.result"

    if [[ $outcome == FAIL ]]; then
      echo "PASS selftest $job: the bad input fails"
    else
      echo "FAIL selftest $job: the bad input ends in $outcome"
      failures=$((failures + 1))
    fi
  done

  [[ $failures -eq 0 ]] || exit 1
  exit 0
fi

# ------------------------------------------------------------------------------
# Final revision
# ------------------------------------------------------------------------------

final=$build/final
patches=$(ls eco/final/*.patch 2>/dev/null | sort)
if [[ -z $patches ]] || ! revision_copy "$final" $patches; then
  echo "FAIL final revision: the patches of eco/final do not apply"
  exit 1
fi

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Cover tasks show that the release cycle is reached and that every output
# can rise again, so a proof cannot pass on a model that never releases
for revision in base final; do
  folder=rtl
  [[ $revision == final ]] && folder=$final/rtl

  for task in prove cover; do
    run_task mover_release "$task" "$revision" "$folder"
    [[ $outcome == PASS ]] || failures=$((failures + 1))
    run_task reset_sync "$task" "$revision" "$folder"
    [[ $outcome == PASS ]] || failures=$((failures + 1))
    run_task window_lookup "$task" "$revision" "$folder"
    [[ $outcome == PASS ]] || failures=$((failures + 1))
  done
done

[[ $failures -eq 0 ]] || exit 1
