#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh  Every level built, signed off and checked
# ==============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

usage="usage: scripts/signoff_all.sh [--dry-run | --collect] [--results DIR] LEVEL:REV:THREADS:CONFIG ..."

mode=run
results=build/release
levels=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --dry-run) mode=dry ;;
    --collect) mode=collect ;;
    --results) results=${2:?$usage}; shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) levels+=("$1") ;;
  esac
  shift
done
if [[ ${#levels[@]} -eq 0 ]]; then
  echo "$usage" >&2
  exit 2
fi

odb_python="openroad -no_init -no_splash -python -exit"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Each step keeps its output and exit status under RESULTS/LEVEL-REV. A failed
# step never stops the run, so every later step and level is still tried.
run_step() {
  local name=$1
  shift
  if [[ $mode == dry ]]; then
    echo "$*"
    return
  fi
  echo "signoff_all: $label $name: $*"
  "$@" > "$folder/$name.log" 2>&1
  echo $? > "$folder/$name.status"
  echo "signoff_all: $label $name: $(verdict_line "$name")"
}

skip_step() {
  local name=$1
  local reason=$2
  if [[ $mode == dry ]]; then
    echo "# $name not run: $reason"
    return
  fi
  echo "not run: $reason" > "$folder/$name.log"
  echo "not run" > "$folder/$name.status"
  echo "signoff_all: $label $name: not run: $reason"
}

step_passed() {
  [[ $mode == dry || $(cat "$folder/$1.status" 2>/dev/null) == 0 ]]
}

# The sign-off command ends with its verdict, and the project's scripts with
# a line that says PASS or FAIL
verdict_line() {
  local name=$1
  local log=$folder/$name.log
  local line=""
  case $name in
    signoff) line=$(grep "^SIGNOFF " "$log" | tail -n 1) ;;
    views) ;;
    *) line=$(grep -E "PASS|FAIL" "$log" | tail -n 1) ;;
  esac
  echo "${line:-$(tail -n 1 "$log")}"
}

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

# Steps that read the layout run only on a level that was built now, never on
# an older database
sign_off_level() {
  local level=$1
  local rev=$2
  local threads=$3
  local config=$4

  if [[ $mode == dry ]]; then
    echo
    echo "# $label"
  fi

  # Database and views. The top reads the mover's views of its revision, so
  # it is built only on a mover that was built in this run.
  if [[ $level == hpe && $mode == dry ]]; then
    echo "# views not run unless hpe_mover-$rev was built"
  fi
  if [[ $level == hpe && $mode == run && $(cat "$results/hpe_mover-$rev/views.status" 2>/dev/null) != 0 ]]; then
    skip_step views "hpe_mover-$rev was not built in this run"
  else
    run_step views make views LEVEL="$level" REV="$rev" NUM_THREADS="$threads"
  fi

  # Sign-off, recorded only when it passes: the record is put back after
  # any other verdict
  if step_passed views; then
    [[ $mode == run ]] && cp runs/signoff.csv "$folder/signoff.csv"
    run_step signoff signoff run "$config" --record
    if [[ $mode == run ]] && ! grep -q "^SIGNOFF PASS" "$folder/signoff.log"; then
      cp "$folder/signoff.csv" runs/signoff.csv
    fi
    [[ $mode == dry ]] && echo "# runs/signoff.csv is put back unless the verdict is SIGNOFF PASS"
  else
    skip_step signoff "the level was not built"
  fi

  # The project's own scripts, each on its own
  if step_passed views; then
    run_step flat_sta python3 scripts/flat_sta.py "$level" --rev "$rev"
    run_step level_targets $odb_python scripts/level_targets.py "$level" --rev "$rev"
    run_step scan_shift python3 scripts/scan_shift.py "$level" --rev "$rev"
    run_step idle_power python3 scripts/idle_power.py "$level" --rev "$rev"
  else
    for name in flat_sta level_targets scan_shift idle_power; do
      skip_step $name "the level was not built"
    done
  fi

  if [[ $level == hpe ]]; then
    run_step reset_check make reset-check REV="$rev"
    run_step gate_idle make gate-idle-check REV="$rev"
  fi

  if [[ $rev == final ]]; then
    run_step equiv_final scripts/equiv_final.sh "$level"
  fi
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# A step's word: the sign-off verdict, PASS or FAIL of a script, or "not run".
# Without a status of this run, the sign-off verdict is taken from the report
# of the last run in the configuration's default folder, which the
# configurations name LEVEL for the base revision and LEVEL-final for the final.
step_word() {
  local name=$1
  local status
  status=$(cat "$folder/$name.status" 2>/dev/null)
  if [[ -z $status && $name == signoff ]]; then
    local report=build/signoff/$report_name/report.json
    if [[ -f $report ]]; then
      echo "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report") (earlier run)"
    else
      echo "not run"
    fi
  elif [[ -z $status || $status == "not run" ]]; then
    echo "not run"
  elif [[ $name == signoff ]]; then
    local verdict
    verdict=$(grep "^SIGNOFF " "$folder/signoff.log" | tail -n 1 | cut -d " " -f 2)
    echo "${verdict:-FAIL}"
  elif [[ $status == 0 && $name == views ]]; then
    echo "built"
  elif [[ $status == 0 ]]; then
    echo "PASS"
  else
    echo "FAIL"
  fi
}

summarize_level() {
  local level=$1
  local rev=$2
  local names="views signoff flat_sta level_targets scan_shift idle_power"
  [[ $level == hpe ]] && names+=" reset_check gate_idle"
  [[ $rev == final ]] && names+=" equiv_final"

  report_name=$level
  [[ $rev == base ]] || report_name=$level-$rev

  local words=()
  local verdict=PASS
  local name word
  for name in $names; do
    word=$(step_word "$name")
    words+=("$name $word")
    if [[ $word != PASS && $word != built && $word != "PASS (earlier run)" ]]; then
      verdict=FAIL
    fi
    if [[ -f $folder/$name.log ]]; then
      details+=("$label $name: $(verdict_line "$name")")
    fi
  done

  local joined
  joined=$(printf '%s, ' "${words[@]}")
  lines+=("$(printf '%-16s %s  %s' "$label" "$verdict" "${joined%, }")")
  [[ $verdict == PASS ]]
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

if [[ $mode == run ]]; then
  rm -rf "$results"
fi

for entry in "${levels[@]}"; do
  IFS=: read -r level rev threads config <<< "$entry"
  label=$level-$rev
  folder=$results/$label
  if [[ $mode == run ]]; then
    mkdir -p "$folder"
  fi
  if [[ $mode != collect ]]; then
    sign_off_level "$level" "$rev" "$threads" "$config"
  fi
done

if [[ $mode == dry ]]; then
  exit 0
fi

details=()
lines=()
failed=0
for entry in "${levels[@]}"; do
  IFS=: read -r level rev threads config <<< "$entry"
  label=$level-$rev
  folder=$results/$label
  summarize_level "$level" "$rev" || failed=$((failed + 1))
done

# A run has printed each step's verdict line as it ended
echo
if [[ $mode == collect && ${#details[@]} -gt 0 ]]; then
  printf '%s\n' "${details[@]}"
  echo
fi
printf '%s\n' "${lines[@]}"

if [[ $failed -gt 0 ]]; then
  exit 1
fi
