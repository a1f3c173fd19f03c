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

# Prints the count and returns non-zero on any failure.
finish_steps() {
  echo
  if ((failed > 0)); then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}
