# ======================================================================
# steps.sh  Named check steps with logs and a pass count
# ======================================================================
# Sourced by ci.sh and signoff_all.sh, with $out set to the log folder.

passed=0
failed=0
failures=()

# Runs one named step, keeps its log, and counts it.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-24s %5d s\n' "$name" $((SECONDS - start))
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# A check that must fail on its bad input.
step_fails() {
  local name=$1
  shift
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-24s passed on a bad input\n' "$name"
  elif grep -q "^FAIL " "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s failed on its bad input as it must\n' "$name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-24s stopped without a check failing\n' "$name"
    tail -n 10 "$log" | sed 's/^/      /'
  fi
}

# Starts a named step in the background; step_wait counts it.
background_steps=()
step_background() {
  local name=$1
  shift
  ( start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
  background_steps+=("$name")
}

# Waits for the background steps and counts each as step does.
step_wait() {
  wait
  local name status seconds
  for name in "${background_steps[@]}"; do
    if [[ -f $out/$name.status ]]; then
      read -r status seconds < "$out/$name.status"
    else
      status=1 seconds=0
    fi
    rm -f "$out/$name.status"
    if [[ $status == 0 ]]; then
      passed=$((passed + 1))
      printf 'PASS  %-24s %5d s\n' "$name" "$seconds"
    else
      failed=$((failed + 1))
      failures+=("$name")
      printf 'FAIL  %-24s %5d s\n' "$name" "$seconds"
      tail -n 25 "$out/$name.log" | sed 's/^/      /'
    fi
  done
  background_steps=()
}

# ----------------------------------------------------------------------
# Tasks that start when what they need has ended
# ----------------------------------------------------------------------
# task NAME "NEEDS" COMMAND...: a background step that starts once each
# step in NEEDS has ended, and has passed unless its name is written
# with a leading '~'. A step that needed a failed one is not run and is
# counted as failed. task_fails is the same for a check that must fail
# on its bad input. task_wait counts them all as step_wait does.
# TASK_DRY_RUN=1 prints each command in its log in place of running it,
# to check the schedule.
task_poll=${TASK_POLL_SECONDS:-20}

task_ready() {
  local need=$1 any=0
  if [[ $need == "~"* ]]; then any=1; need=${need#"~"}; fi
  while [[ ! -f $out/$need.status ]]; do sleep "$task_poll"; done
  local status seconds
  read -r status seconds < "$out/$need.status"
  [[ $any == 1 || $status == 0 ]] || { echo "not run: $need failed"; return 1; }
}

task_run() {
  local name=$1 must_fail=$2 needs=$3
  shift 3
  ( for need in $needs; do
      if ! task_ready "$need" > "$out/$name.log" 2>&1; then
        echo "1 0" > "$out/$name.status"
        exit 0
      fi
    done
    echo "start $name $(date -u +%H:%M:%S)" >> "$out/schedule.txt"
    start=$SECONDS
    if [[ ${TASK_DRY_RUN:-0} == 1 ]]; then
      # Schedule only: each command is printed, and a check that must
      # fail fails.
      sleep 1
      echo "$@" > "$out/$name.log"
      if [[ $must_fail == 1 ]]; then echo "FAIL dry run" >> "$out/$name.log"; false; fi
    else
      "$@" > "$out/$name.log" 2>&1
    fi
    status=$?
    if [[ $must_fail == 1 ]]; then
      if [[ $status == 0 ]]; then
        echo "passed on a bad input" >> "$out/$name.log"
        status=1
      elif grep -q "^FAIL " "$out/$name.log"; then
        status=0
      else
        echo "stopped without a check failing" >> "$out/$name.log"
        status=1
      fi
    fi
    echo "end   $name $(date -u +%H:%M:%S) status $status" >> "$out/schedule.txt"
    echo "$status $((SECONDS - start))" > "$out/$name.status" ) &
  background_steps+=("$name")
}

task()       { local name=$1 needs=$2; shift 2; task_run "$name" 0 "$needs" "$@"; }
task_fails() { local name=$1 needs=$2; shift 2; task_run "$name" 1 "$needs" "$@"; }
task_wait()  { step_wait; }

# Prints the count and returns non-zero on any failure.
finish_steps() {
  echo
  if ((failed > 0)); then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}
