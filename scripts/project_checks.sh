# Sourced by the sign-off scripts. Each project check prints its result to
# $summary and keeps its log in $out, and every miss must stand in
# signoff/pending under its key.
misses=()

project_check() {
  local key=$1
  shift
  local log=$out/$key.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "$key: pass ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "$key: FAIL ($((SECONDS - start)) s), see $log" | tee -a "$summary"
    grep -i 'fail' "$log" | head -8 | sed 's/^/  /' | tee -a "$summary"
    misses+=("$key")
  fi
}

# fails when a miss is not listed
misses_listed() {
  local key status=0
  for key in "${misses[@]}"; do
    if grep -q "^$key[[:space:]]" signoff/pending; then
      echo "$key: listed in signoff/pending" | tee -a "$summary"
    else
      echo "$key: missed and not listed in signoff/pending" | tee -a "$summary"
      status=1
    fi
  done
  return $status
}
