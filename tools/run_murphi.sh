#!/usr/bin/env bash
# Murphi models of the register transfer and the table versions, run by rumur
set -u
cd "$(dirname "$0")/.."

if ! command -v rumur >/dev/null; then
  echo "run_murphi: rumur not found (Debian package rumur)" >&2
  exit 1
fi

out=${BUILD:-build}/murphi
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$out"
failed=0

# check NAME MODEL EXPECT [EDIT ...]
# EXPECT is "pass" or part of the error message the run must stop with.
# EDIT is CONSTANT=value, or a sed command that plants a fault.
check() {
  local name=$1 model=model/murphi/$2.m expect=$3
  shift 3
  local source=$out/$name.m log=$out/$name.log
  local threads=2 result states seconds message

  cp "$model" "$source" || { failed=1; return; }
  for edit in "$@"; do
    cp "$source" "$source.before"
    if [[ $edit == *=* && $edit != s/* ]]; then
      sed -i "s/^\(  ${edit%%=*}: \).*;/\1${edit#*=};/" "$source"
    else
      sed -i "$edit" "$source"
    fi
    if cmp -s "$source" "$source.before"; then
      printf '%-30s %-6s edit did not apply: %s\n' "$name" FAIL "$edit"
      failed=1
      return
    fi
  done
  rm -f "$source.before"

  # An expected error is searched for on one thread, so the same one is found first.
  [[ $expect != pass ]] && threads=1

  if ! rumur --threads "$threads" --output "$out/$name.c" "$source" >"$log" 2>&1 ||
     ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" >>"$log" 2>&1; then
    printf '%-30s %-6s does not build, see %s\n' "$name" FAIL "$log"
    failed=1
    return
  fi

  timeout "$limit" "$out/$name" >"$log" 2>&1
  local status=$?
  states=$(grep -A2 '^State Space Explored:' "$log" | sed -n 's/^[[:space:]]*\([0-9]*\) states.*/\1/p')
  seconds=$(grep -A2 '^State Space Explored:' "$log" | sed -n 's/.* in \([0-9]*\)s\.$/\1/p')
  message=$(grep -A2 'error trace for the error:' "$log" |
            sed -n '3{s/^[[:space:]]*//;s/^Assertion failed: [^ ]*: //;p}')
  [[ -z $message ]] && message=$(grep -o 'liveness property "[^"]*" violated' "$log" | head -1)

  if [[ $status == 124 ]]; then
    result=FAIL message="no result within $limit s"
  elif [[ $expect == pass ]]; then
    if [[ $status == 0 ]] && grep -q 'No error found' "$log"; then
      result=pass message=""
    else
      result=FAIL message=${message:-"exit status $status"}
    fi
  elif [[ $status != 0 && $message == *"$expect"* ]]; then
    result=found
  else
    result=FAIL message="expected \"$expect\", got: ${message:-no error}"
  fi
  [[ $result == FAIL ]] && failed=1

  printf '%-30s %-6s %10s states %5s s  %s\n' "$name" "$result" "${states:-?}" "${seconds:-?}" "$message"
}

# design as it should pass
check register_transfer register_transfer pass
check table_versions table_versions pass
check table_versions_moves table_versions pass PHASE_MOVES=true CELLS=1
check table_versions_load table_versions pass POWER_ON=true CELLS=24

# counterexamples behind the design choices
check table_versions_lane_port_reset table_versions "idle tables hold their versions" \
  RESET_CLEARS_LANE_PORT=true
check table_versions_load_unguarded table_versions "table write reached a version in use" \
  CROSSINGS_WAIT_FOR_LOAD=false POWER_ON=true CELLS=24
check table_versions_moves_sweep table_versions "table write reached a version in use" \
  PHASE_MOVES=true CELLS=1 LAST_USE=SWEEP_LAST
check transfer_ack_cleared register_transfer "answered with an error was carried out" \
  ACK_HELD_IN_RESET=false
check transfer_no_settle register_transfer "answered with an error was carried out" \
  SETTLE_AFTER_RESET=false
check transfer_wait_untimed register_transfer "deadlock" TIMEOUT_COVERS_WAIT=false
check transfer_no_wait_for_drop register_transfer "answered ok but not carried out exactly once" \
  WAIT_FOR_ACK_DROP=false
check transfer_clock_returns register_transfer "request withdrawn before its acknowledge" \
  CLOCK_RETURNS_WITHOUT_RESET=true
check transfer_short_reset register_transfer "answered with an error was carried out" \
  RESET_FLAG=false ACK_OUTLASTS_SYNC=false
check transfer_flag_open_request register_transfer "request withdrawn before its acknowledge" \
  FLAG_HOLDS_REQUEST=false
check transfer_short_acknowledge register_transfer "answered with an error was carried out" \
  ACK_OUTLASTS_SYNC=false
check table_versions_drain_3 table_versions "table write reached a version in use" \
  DRAIN_CROSSINGS=3 LAST_USE=SWEEP_LAST

# planted faults
check fault_target_repeats register_transfer "transfer carried out twice" \
  's/seen_request\[t\] & !ack\[t\]$/seen_request[t]/'
check fault_commit_in_drain table_versions "table write reached a version in use" \
  's/ready := state = IDLE & /ready := (state = IDLE | state = DRAIN) \& /' \
  's/^    case DRAIN:$/&\n      if accept_commit then active := 1 - active; end;/'

exit $failed
