#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export SETTINGS=flow/settings.tcl
export CLOCK_PARASITICS="${CLOCK_PARASITICS:-spef}"

def="${CLOCK_DEF:-build/layout/final.def}"
spef_slow="${CLOCK_SPEF_SLOW:-build/views/uvite_ctc_slow.spef}"
spef_fast="${CLOCK_SPEF_FAST:-build/views/uvite_ctc_fast.spef}"
out="${CLOCK_OUT:-build/clock_tree}"
# the constraints of each mode, from another folder for a patched copy
sdc_dir="${CLOCK_SDC_DIR:-constraints}"
session_timeout="${CLOCK_TIMEOUT:-1200}"
modes="func_hi func_lo scan_shift"
corners="slow fast"

# the leaf net that the bad-input case loads or stretches
bad_instance=u_wbuf/u_ram0/u_macro
bad_pin=A_CLK

case "$CLOCK_PARASITICS" in
  spef) tag="" ;;
  placement) tag=" (estimated, not sign-off)" ;;
  *) echo "clock_tree: FAIL parasitics '$CLOCK_PARASITICS' unknown (spef or placement)"; exit 1 ;;
esac

number='-?[0-9]+\.[0-9]{3}'
verdict='(pass|FAIL)'
patterns=(
  "^clock_parasitics [^ ]+ [^ ]+ placement$"
  "^clock_parasitics [^ ]+ [^ ]+ spef [^ ]+ nets_without [0-9]+ $verdict$"
  "^clock_parasitics [^ ]+ [^ ]+ without [^ ]+$"
  "^clock_unclocked [^ ]+ [^ ]+ [0-9]+$"
  "^clock_ideal [^ ]+ [^ ]+ [^ ]+ [^ ]+ FAIL$"
  "^clock_sinks [^ ]+ [^ ]+ [^ ]+ 0 FAIL$"
  "^clock_sinks [^ ]+ [^ ]+ [^ ]+ [1-9][0-9]*$"
  "^clock_skew [^ ]+ [^ ]+ [^ ]+ $number ns $verdict [^ ]+ [^ ]+$"
  "^clock_insertion [^ ]+ [^ ]+ [^ ]+ $number ns $verdict [^ ]+$"
  "^clock_off_tree [^ ]+ [^ ]+ [^ ]+ $number ns [^ ]+$"
  "^clock_tree_skew [^ ]+ [^ ]+ [^ ]+ $number ns$"
  "^clock_total_skew [^ ]+ [^ ]+ $number ns$"
  "^clock_dr10 [^ ]+ [^ ]+ [^ ]+ $number ns bound $number ns (pass|FAIL|reported) [^ ]+ against [^ ]+ mean $number$"
  "^clock_dr10 [^ ]+ [^ ]+ [^ ]+ (registers [0-9]+|no_arrival) FAIL$"
  "^clock_dr11 [^ ]+ [^ ]+ [^ ]+ sinks [1-9][0-9]* mean $number ns latest $number ns$"
  "^clock_dr11 [^ ]+ [^ ]+ [^ ]+ sinks 0 FAIL$"
  "^clock_dr11 [^ ]+ [^ ]+ spread $number ns $verdict$"
  "^clock_dr12 [^ ]+ [^ ]+ [^ ]+ (front_end|tree) $number ns $verdict [^ ]+$"
  "^clock_dr12 [^ ]+ [^ ]+ [^ ]+ (trunk|leaves) $number ns reported [^ ]+$"
  "^clock_dr12 [^ ]+ [^ ]+ [^ ]+ front_end none FAIL [^ ]+$"
  "^clock_dr12 [^ ]+ [^ ]+ [^ ]+ sinks 0 FAIL$"
  "^clock_dr12 [^ ]+ [^ ]+ [^ ]+ sinks [0-9]+ leaf_buffer [0-9]+ last_cell [0-9]+ none [0-9]+$"
  "^clock_session [^ ]+ [^ ]+ end$"
)

fail() {
  local joined
  joined=$(printf '%s; ' "$@")
  echo "clock_tree: FAIL ${joined%; }$tag"
}

session() {
  local dir="$1" layout="$2" mode="$3" corner="$4" parasitics="$5"
  CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DEF="$layout" CLOCK_SPEF="$parasitics" \
    CLOCK_SDC="$sdc_dir/$mode.sdc" CLOCK_REPORT="$dir/${mode}_$corner.rpt" \
    timeout "$session_timeout" openroad -no_init -exit scripts/clock_tree.tcl > "$dir/${mode}_$corner.log" 2>&1
  echo $? > "$dir/${mode}_$corner.rc"
}

# six sessions on one layout, their summary and the verdict
measure() {
  local dir="$1" layout="$2" slow="$3" fast="$4"
  local failures=()
  mkdir -p "$dir"
  rm -f "$dir"/*.rpt "$dir"/*.log "$dir"/*.rc "$dir"/summary.txt

  if [ ! -s "$layout" ]; then
    fail "no layout $layout"
    return 1
  fi
  declare -A spef=([slow]="$slow" [fast]="$fast")
  if [ "$CLOCK_PARASITICS" = spef ]; then
    for corner in $corners; do
      if [ ! -s "${spef[$corner]}" ]; then
        failures+=("no SPEF for $corner: ${spef[$corner]}")
      fi
    done
  fi
  if [ ${#failures[@]} -gt 0 ]; then
    fail "${failures[@]}"
    return 1
  fi

  # two sessions at a time, one corner each
  for mode in $modes; do
    for corner in $corners; do
      session "$dir" "$layout" "$mode" "$corner" "${spef[$corner]}" &
    done
    wait
  done

  # every line of every report parsed, every figure judged
  local figure line body
  for mode in $modes; do
    for corner in $corners; do
      local name="${mode}_$corner"
      local rc
      rc=$(cat "$dir/$name.rc" 2>/dev/null || echo none)
      if [ "$rc" = 124 ]; then
        failures+=("$mode $corner session timed out after $session_timeout s")
        continue
      elif [ "$rc" != 0 ]; then
        failures+=("$mode $corner session ended with $rc (see $dir/$name.log)")
        continue
      fi
      if grep -q '^\[ERROR' "$dir/$name.log"; then
        failures+=("$mode $corner error in $dir/$name.log")
      fi
      if grep -q '\.spef line [0-9]*' "$dir/$name.log"; then
        failures+=("$mode $corner SPEF does not match the layout ($(grep -c '\.spef line' "$dir/$name.log") warnings)")
      fi
      if [ "$(tail -n 1 "$dir/$name.rpt" 2>/dev/null)" != "clock_session $mode $corner end$tag" ]; then
        failures+=("$mode $corner report incomplete")
        continue
      fi
      while IFS= read -r line; do
        body="${line%"$tag"}"
        if [ -n "$tag" ] && [ "$body" = "$line" ]; then
          failures+=("unmarked estimate: $line")
          continue
        fi
        read -r _ line_mode line_corner _ <<< "$body"
        local parsed=0
        for pattern in "${patterns[@]}"; do
          if [[ "$body" =~ $pattern ]]; then
            parsed=1
            break
          fi
        done
        if [ $parsed = 0 ] || [ "$line_mode" != "$mode" ] || [ "$line_corner" != "$corner" ]; then
          failures+=("unparsed: $body")
        elif [[ " $body " == *" FAIL "* ]]; then
          figure=$(awk '{ for (i = 1; i <= NF && $i != "FAIL"; i++) printf "%s%s", (i > 1 ? " " : ""), $i }' <<< "$body")
          failures+=("${figure#clock_}")
        fi
      done < "$dir/$name.rpt"
    done
  done

  summary "$dir" "$layout" | awk -v tag="$tag" '{ print $0 (NF ? tag : "") }' > "$dir/summary.txt"
  cat "$dir/summary.txt"

  if [ ${#failures[@]} -gt 0 ]; then
    fail "${failures[@]}"
    return 1
  fi
  echo "clock_tree: pass$tag"
  return 0
}

reports() {
  for mode in $modes; do
    for corner in $corners; do
      cat "$1/${mode}_$corner.rpt" 2>/dev/null
    done
  done
}

summary() {
  local dir="$1" layout="$2"
  echo "clock tree on $layout, parasitics: $CLOCK_PARASITICS"
  echo
  reports "$dir" | awk -v tag="$tag" '
    tag != "" && substr($0, length($0) - length(tag) + 1) == tag {
      $0 = substr($0, 1, length($0) - length(tag))
    }
    { key = $2 " " $3 " " $4 }
    $1 == "clock_sinks" && NF == 5 {
      clocks[++clock_count] = key
      sinks[key] = $5
    }
    $1 == "clock_skew" {
      skew[key] = sprintf("%6s %-4s", $5, $7)
    }
    $1 == "clock_insertion" {
      insertion[key] = sprintf("%6s %-4s", $5, $7)
    }
    $1 == "clock_tree_skew" {
      tree_skew[key] = $5
    }
    $1 == "clock_off_tree" {
      off_tree[++off_count] = sprintf("  %-10s %-6s %-12s %6s ns  %s", $2, $3, $4, $5, $7)
    }
    $1 == "clock_total_skew" {
      totals[++total_count] = sprintf("  %-10s %-6s %6s ns", $2, $3, $4)
    }
    $1 == "clock_dr12" && ($5 == "front_end" || $5 == "tree" || $5 == "trunk" || $5 == "leaves") {
      if (!(key in stages)) {
        trees[++tree_count] = key
      }
      stages[key] = stages[key] sprintf("  %6s %-4s", $6, $8)
    }
    $1 == "clock_dr10" && $7 == "bound" {
      enables[++enable_count] = sprintf("  %-10s %-6s %-11s %7s ns  bound %s ns  %s", $2, $3, $4, $5, $8, $10)
    }
    $1 == "clock_dr11" && $5 == "sinks" {
      groups[++group_count] = sprintf("  %-10s %-6s %-7s %5d sinks  mean %s ns  latest %s ns", $2, $3, $4, $6, $8, $11)
    }
    $1 == "clock_dr11" && $4 == "spread" {
      groups[++group_count] = sprintf("  %-10s %-6s spread of the tree means %s ns  %s", $2, $3, $5, $7)
    }
    END {
      printf "%-10s %-6s %-12s %6s  %-11s  %-15s  %s\n", "mode", "corner", "clock", "sinks", "skew (0.6)", "insertion (3.0)", "skew on the trees"
      for (i = 1; i <= clock_count; i++) {
        split(clocks[i], part, " ")
        printf "%-10s %-6s %-12s %6d  %s  %s       %6s\n", part[1], part[2], part[3], sinks[clocks[i]], skew[clocks[i]], insertion[clocks[i]], (clocks[i] in tree_skew ? tree_skew[clocks[i]] : "-")
      }
      print ""
      print "sinks off the domain trees (latest arrival)"
      for (i = 1; i <= off_count; i++) {
        print off_tree[i]
      }
      print ""
      print "skew over every sink of a mode"
      for (i = 1; i <= total_count; i++) {
        print totals[i]
      }
      print ""
      print "DR-12 stages: front end (1.4), tree (1.6); trunk and leaves, of the tree, reported"
      for (i = 1; i <= tree_count; i++) {
        split(trees[i], part, " ")
        printf "  %-10s %-6s %-7s%s\n", part[1], part[2], part[3], stages[trees[i]]
      }
      print ""
      print "DR-10 clock-enable registers against the mean leaf arrival of their domain"
      for (i = 1; i <= enable_count; i++) {
        print enables[i]
      }
      print ""
      print "DR-11 scan_clk trees by pad clock"
      for (i = 1; i <= group_count; i++) {
        print groups[i]
      }
    }'
  echo
  echo "figures for pending rows"
  reports "$dir" | awk '
    $1 == "clock_skew" || $1 == "clock_insertion" {
      print $1, $2, $3, $4, $5, $6
    }
    $1 == "clock_total_skew" {
      print $1, $2, $3, $4, $5
    }'
}

if [ "${CLOCK_BAD:-0}" = 1 ]; then
  bad="$out/bad"
  mkdir -p "$bad"
  bad_def="$def"
  bad_slow="$spef_slow"
  bad_fast="$spef_fast"
  if [ "$CLOCK_PARASITICS" = spef ]; then
    what="2 pF on the leaf net of $bad_instance/$bad_pin"
    bad_slow="$bad/slow.spef"
    bad_fast="$bad/fast.spef"
    for corner in $corners; do
      source_spef=$spef_slow
      [ "$corner" = fast ] && source_spef=$spef_fast
      if ! awk -v instance=$bad_instance -v pin=$bad_pin -v load_pf=2 -f tests/cases/clock_leaf_loaded.awk \
          "$source_spef" > "$bad/$corner.spef"; then
        echo "clock_tree-bad: the bad input could not be made from $source_spef"
        exit 1
      fi
    done
  else
    what="the leaf buffer of $bad_instance/$bad_pin moved to the far corner"
    bad_def="$bad/layout.def"
    if ! awk -v instance=$bad_instance -v pin=$bad_pin -f tests/cases/clock_leaf_moved.awk "$def" "$def" > "$bad_def"; then
      echo "clock_tree-bad: the bad input could not be made from $def"
      exit 1
    fi
  fi
  measure "$bad/run" "$bad_def" "$bad_slow" "$bad_fast" > "$bad/check.log" 2>&1
  status=$?
  verdict_line=$(tail -n 1 "$bad/check.log")
  # The failure must name a sink of the bad net, the pin itself or a register
  # behind a leaf buffer that the net drives, or it may come from something
  # else in the layout.
  sinks=$(awk -v instance="$(echo "$bad_instance" | sed 's|/|\\\\/|g')" -v pin="$bad_pin" '
    /^NETS/ { nets = 1 }
    nets && /^    - / { net = $2; line = $0 }
    nets && /^    - / || nets && /^      \(/ {
      text = $0
      while (match(text, /\( [^ ]+ [^ ]+ \)/)) {
        split(substr(text, RSTART + 2, RLENGTH - 4), part, " ")
        members[net] = members[net] " " part[1] ":" part[2]
        text = substr(text, RSTART + RLENGTH)
      }
    }
    END {
      for (net in members) if (index(members[net] " ", " " instance ":" pin " ")) bad = net
      n = split(members[bad], list, " ")
      for (i = 1; i <= n; i++) {
        split(list[i], item, ":")
        print item[1]
        if (item[1] ~ /^clkbuf_leaf_/ && item[2] == "A")
          for (net in members) if (index(members[net] " ", " " item[1] ":X ")) {
            m = split(members[net], more, " ")
            for (j = 1; j <= m; j++) { split(more[j], other, ":"); print other[1] }
          }
      }
    }' "$def" | sed 's|\\||g' | sort -u)
  named=0
  for sink in $sinks; do
    if reports "$bad/run" | grep "FAIL" | grep -qF "$sink/"; then
      named=1
    fi
  done
  if [ $status = 0 ]; then
    echo "clock_tree-bad: the check passed $what"
    exit 1
  fi
  if [ "$named" = 0 ]; then
    echo "clock_tree-bad: the check failed, but on no figure of $bad_instance/$bad_pin: ${verdict_line:0:300}"
    exit 1
  fi
  reports "$bad/run" | grep "FAIL" | head -3
  echo "clock_tree-bad: the check fails on $what, as it must"
  exit 0
fi

measure "$out" "$def" "$spef_slow" "$spef_fast"
