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
filled_slow="${CLOCK_FILLED_SPEF_SLOW:-build/fill_extract/filled_slow.spef}"
filled_fast="${CLOCK_FILLED_SPEF_FAST:-build/fill_extract/filled_fast.spef}"
# the reserve below the insertion limit and both DR-12 stages that the filled
# trees keep for a later metal-only fix (specification, Clock tree and
# insertion budget)
fill_reserve=0.035
out="${CLOCK_OUT:-build/clock_tree}"
# the constraints of each mode, from another folder for a patched copy
sdc_dir="${CLOCK_SDC_DIR:-constraints}"
session_timeout="${CLOCK_TIMEOUT:-1200}"
modes="func_hi func_lo scan_shift"
corners="slow fast"

# the leaf net that the bad-input cases load or stretch
bad_instance=u_wbuf/u_ram0/u_macro
bad_pin=A_CLK
# resistance put in the wire to a spare flip-flop's clock pin
bad_ohms=200000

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
  "^clock_latest [^ ]+ [^ ]+ [^ ]+ [^ ]+ design $number ns [^ ]+ spare ($number ns [^ ]+|none)$"
  "^clock_latest [^ ]+ [^ ]+ [^ ]+ [^ ]+ design none spare $number ns [^ ]+ FAIL$"
  "^clock_spare [^ ]+ [^ ]+ [^ ]+ [a-z0-9_]+ $number ns design_only $number ns difference $number ns $verdict [^ ]+$"
  "^clock_spare [^ ]+ [^ ]+ [^ ]+ [a-z0-9_]+ $number ns design_only none FAIL$"
  "^clock_session [^ ]+ [^ ]+ end$"
)

fail() {
  local label="$1" joined
  shift
  joined=$(printf '%s; ' "$@")
  echo "clock_tree: FAIL${label:+ $label:} ${joined%; }$tag"
}

session() {
  local dir="$1" layout="$2" mode="$3" corner="$4" parasitics="$5"
  CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DEF="$layout" CLOCK_SPEF="$parasitics" \
    CLOCK_SDC="$sdc_dir/$mode.sdc" CLOCK_REPORT="$dir/${mode}_$corner.rpt" \
    timeout "$session_timeout" openroad -no_init -exit scripts/clock_tree.tcl > "$dir/${mode}_$corner.log" 2>&1
  echo $? > "$dir/${mode}_$corner.rc"
}

# six sessions on one extraction, their summary and the verdict
measure() {
  local dir="$1" layout="$2" slow="$3" fast="$4" label="$5"
  local failures=()
  mkdir -p "$dir"
  rm -f "$dir"/*.rpt "$dir"/*.log "$dir"/*.rc "$dir"/summary.txt

  if [ ! -s "$layout" ]; then
    fail "$label" "no layout $layout"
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
    fail "$label" "${failures[@]}"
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

  summary "$dir" "$layout" "$slow" "$fast" "$label" | awk -v tag="$tag" '{ print $0 (NF ? tag : "") }' > "$dir/summary.txt"
  cat "$dir/summary.txt"

  if [ ${#failures[@]} -gt 0 ]; then
    fail "$label" "${failures[@]}"
    return 1
  fi
  echo "clock_tree: pass${label:+ $label}$tag"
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
  local dir="$1" layout="$2" slow="$3" fast="$4" label="$5"
  if [ "$CLOCK_PARASITICS" = spef ]; then
    echo "clock tree on $layout${label:+ $label}, parasitics: $slow, $fast"
  else
    echo "clock tree on $layout, parasitics: $CLOCK_PARASITICS"
  fi
  echo
  reports "$dir" | awk -v tag="$tag" '
    function section(title, lines, count,    i) {
      print ""
      print title
      for (i = 1; i <= count; i++) {
        print lines[i]
      }
    }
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
    $1 == "clock_latest" {
      design = ($7 == "none" ? "none" : sprintf("%s ns  %s", $7, $9))
      spare = ($7 == "none" ? $9 " ns  " $11 "  FAIL" : ($11 == "none" ? "none" : sprintf("%s ns  %s", $11, $13)))
      latest[++latest_count] = sprintf("  %-10s %-6s %-12s %-7s design %s\n  %37s spare  %s", $2, $3, $4, $5, design, "", spare)
    }
    $1 == "clock_spare" {
      session = $2 " " $3
      if (!(session in compared)) {
        sessions[++session_count] = session
      }
      compared[session]++
      if ($9 == "none") {
        over[session]++
        largest[session] = 1e9
        worst[session] = sprintf("%s %s without design sinks", $4, $5)
        next
      }
      if ($14 == "FAIL") {
        over[session]++
      }
      if (!(session in largest) || $12 + 0 > largest[session]) {
        largest[session] = $12 + 0
        worst[session] = sprintf("%s ns  %s %s  %s", $12, $4, $5, $15)
      }
    }
    END {
      printf "%-10s %-6s %-12s %6s  %-11s  %-15s  %s\n", "mode", "corner", "clock", "sinks", "skew (0.6)", "insertion (3.0)", "skew on the trees"
      for (i = 1; i <= clock_count; i++) {
        split(clocks[i], part, " ")
        printf "%-10s %-6s %-12s %6d  %s  %s       %6s\n", part[1], part[2], part[3], sinks[clocks[i]], skew[clocks[i]], insertion[clocks[i]], (clocks[i] in tree_skew ? tree_skew[clocks[i]] : "-")
      }
      section("sinks off the domain trees (latest arrival)", off_tree, off_count)
      section("skew over every sink of a mode", totals, total_count)
      print ""
      print "DR-12 stages: front end (1.4), tree (1.6); trunk and leaves, of the tree, reported"
      for (i = 1; i <= tree_count; i++) {
        split(trees[i], part, " ")
        printf "  %-10s %-6s %-7s%s\n", part[1], part[2], part[3], stages[trees[i]]
      }
      section("DR-10 clock-enable registers against the mean arrival of the registers of their clock (0.4)", enables, enable_count)
      section("DR-11 scan_clk trees by pad clock", groups, group_count)
      section("latest design register and latest spare flip-flop of each clock and tree", latest, latest_count)
      print ""
      print "figures with the spare flip-flops against the design sinks alone (each within 0.010 ns): largest difference"
      for (i = 1; i <= session_count; i++) {
        session = sessions[i]
        split(session, part, " ")
        printf "  %-10s %-6s %2d figures, %2d over  largest %s\n", part[1], part[2], compared[session], over[session], worst[session]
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

# the judged figures of the two extractions side by side
comparison() {
  { reports "$1" | sed 's/^/plain /'; reports "$2" | sed 's/^/filled /'; } | awk '
    function remember(name, key, text) {
      if (!((name, key) in seen)) {
        order[name, ++count[name]] = key
        seen[name, key] = 1
      }
      value[name, key, $1] = text
    }
    function pair(name, key) {
      return sprintf("%-11s  %-11s", ((name, key, "plain") in value ? value[name, key, "plain"] : "-"), \
        ((name, key, "filled") in value ? value[name, key, "filled"] : "-"))
    }
    { key = $3 " " $4 " " $5 }
    $2 == "clock_skew" {
      remember("skew", key, $6 " " $8)
    }
    $2 == "clock_insertion" {
      remember("insertion", key, $6 " " $8)
    }
    $2 == "clock_dr12" && ($6 == "front_end" || $6 == "tree") && $7 != "none" {
      remember($6, key, $7 " " $9)
    }
    $2 == "clock_dr10" && $8 == "bound" {
      remember("enable", key, $6 " " $11)
      bound[key] = $9
    }
    $2 == "clock_dr11" && $5 == "spread" {
      remember("spread", $3 " " $4, $6 " " $8)
    }
    $2 == "clock_spare" {
      session = $3 " " $4
      if (!((session, $1) in largest) || $13 + 0 > largest[session, $1]) {
        largest[session, $1] = $13 + 0
      }
      if ($15 == "FAIL" || $10 == "none") {
        over[session, $1]++
      }
      remember("spare", session, "")
    }
    END {
      printf "%-10s %-6s %-12s  %-24s   %-24s\n", "", "", "", "skew (0.6)", "insertion (3.0)"
      printf "%-10s %-6s %-12s  %-11s  %-11s   %-11s  %-11s\n", "mode", "corner", "clock", "without", "with", "without", "with"
      for (i = 1; i <= count["skew"]; i++) {
        key = order["skew", i]
        split(key, part, " ")
        printf "%-10s %-6s %-12s  %s   %s\n", part[1], part[2], part[3], pair("skew", key), pair("insertion", key)
      }
      print ""
      print "DR-12 stages without and with the fill"
      printf "  %-10s %-6s %-8s %-24s   %-24s\n", "", "", "", "front end (1.4)", "tree (1.6)"
      for (i = 1; i <= count["front_end"]; i++) {
        key = order["front_end", i]
        split(key, part, " ")
        printf "  %-10s %-6s %-8s %s   %s\n", part[1], part[2], part[3], pair("front_end", key), pair("tree", key)
      }
      print ""
      print "DR-10 offsets without and with the fill"
      for (i = 1; i <= count["enable"]; i++) {
        key = order["enable", i]
        split(key, part, " ")
        printf "  %-10s %-6s %-11s bound %s  %s\n", part[1], part[2], part[3], bound[key], pair("enable", key)
      }
      print ""
      print "DR-11 spread of the tree means (0.6) without and with the fill"
      for (i = 1; i <= count["spread"]; i++) {
        key = order["spread", i]
        split(key, part, " ")
        printf "  %-10s %-6s %s\n", part[1], part[2], pair("spread", key)
      }
      print ""
      print "spare flip-flops, largest difference from the design sinks alone (0.010) and figures over, without and with the fill"
      for (i = 1; i <= count["spare"]; i++) {
        key = order["spare", i]
        split(key, part, " ")
        printf "  %-10s %-6s %.3f ns  %2d over   %.3f ns  %2d over\n", part[1], part[2], \
          largest[key, "plain"], over[key, "plain"], largest[key, "filled"], over[key, "filled"]
      }
    }' | sed 's/ *$//'
}

# both extractions of the routed layout, their summaries side by side and
# one verdict that names the extraction that failed
check() {
  local root="$1" slow="$2" fast="$3" filled_slow="$4" filled_fast="$5"
  mkdir -p "$root"
  rm -f "$root/summary.txt"
  for mode in $modes; do
    rm -f "$root/${mode}"_{slow,fast}.{rpt,log,rc}
  done
  measure "$root/plain" "$def" "$slow" "$fast" "without the fill" > "$root/plain.log" 2>&1
  CLOCK_RESERVE=$fill_reserve measure "$root/filled" "$def" "$filled_slow" "$filled_fast" "with the fill" > "$root/filled.log" 2>&1

  local failed=() verdicts=() kind label verdict_line
  for kind in plain filled; do
    label="without the fill"
    [ $kind = filled ] && label="with the fill"
    verdict_line=$(tail -n 1 "$root/$kind.log")
    case "$verdict_line" in
      "clock_tree: pass $label") ;;
      "clock_tree: FAIL $label:"*) failed+=("$label") ;;
      *)
        verdict_line="clock_tree: FAIL $label: the check did not finish (see $root/$kind.log)"
        failed+=("$label")
        ;;
    esac
    verdicts+=("$verdict_line")
  done

  {
    echo "figures without and with the fill, clock tree on $def"
    echo "  without: $slow, $fast"
    echo "  with:    $filled_slow, $filled_fast"
    echo "  with the fill, the insertion and both DR-12 stages keep a reserve of $fill_reserve ns below their limits"
    echo
    comparison "$root/plain" "$root/filled"
    for kind in plain filled; do
      echo
      echo
      cat "$root/$kind/summary.txt" 2>/dev/null || echo "no summary in $root/$kind"
    done
    echo
    printf '%s\n' "${verdicts[@]}"
    case ${#failed[@]} in
      0) echo "clock_tree: pass without the fill and with it" ;;
      1) echo "clock_tree: FAIL ${failed[0]}" ;;
      *) echo "clock_tree: FAIL without the fill and with it" ;;
    esac
  } > "$root/summary.txt"
  cat "$root/summary.txt"
  [ ${#failed[@]} = 0 ]
}

# the sinks of the net that drives a pin, and the registers behind a leaf
# buffer that the net drives
sinks_of_net() {
  awk -v instance="$(echo "$1" | sed 's|/|\\\\/|g')" -v pin="$2" '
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
    }' "$def" | sed 's|\\||g' | sort -u
}

# The estimate has no fill, so on placement parasitics only the leaf buffer
# is moved, in the one layout measured.
bad_placement() {
  local bad="$out/bad"
  mkdir -p "$bad"
  local what="the leaf buffer of $bad_instance/$bad_pin moved to the far corner"
  if ! awk -v instance=$bad_instance -v pin=$bad_pin -f tests/cases/clock_leaf_moved.awk "$def" "$def" > "$bad/layout.def"; then
    echo "clock_tree-bad: the bad input could not be made from $def"
    return 1
  fi
  measure "$bad/run" "$bad/layout.def" "" "" "" > "$bad/check.log" 2>&1
  local status=$? sink named=0
  for sink in $(sinks_of_net $bad_instance $bad_pin); do
    if reports "$bad/run" | grep "FAIL" | grep -F "$sink/" > /dev/null; then
      named=1
    fi
  done
  if [ $status = 0 ]; then
    echo "clock_tree-bad: the check passed $what"
    return 1
  fi
  if [ $named = 0 ]; then
    echo "clock_tree-bad: the check failed, but on no figure of $bad_instance/$bad_pin: $(tail -n 1 "$bad/check.log" | cut -c 1-300)"
    return 1
  fi
  reports "$bad/run" | grep "FAIL" | head -3
  echo "clock_tree-bad: the check fails on $what, as it must"
}

# One extraction is spoiled and the other left as it is. The spoiled one
# must fail on a figure of the bad net or the late spare flip-flop, since a
# layout can fail on something else as well.
bad_case() {
  local case_name="$1"
  local bad="$out/bad_$case_name"
  mkdir -p "$bad"
  local slow="$spef_slow" fast="$spef_fast" fill_slow="$filled_slow" fill_fast="$filled_fast"
  local spoiled=plain label="without the fill" what corner source_spef flop=""
  if [ "$case_name" = filled ]; then
    spoiled=filled
    label="with the fill"
  fi
  for corner in $corners; do
    source_spef=$spef_slow
    [ $corner = fast ] && source_spef=$spef_fast
    if [ $spoiled = filled ]; then
      source_spef=$filled_slow
      [ $corner = fast ] && source_spef=$filled_fast
    fi
    if [ ! -s "$source_spef" ]; then
      echo "clock_tree-bad: no SPEF $source_spef"
      return 1
    fi
    if [ "$case_name" = spare ]; then
      flop=$(grep -o '( spare_[^ ]* CLK )' "$def" | awk '{ print $2 }' | sort | head -n 1)
      if [ -z "$flop" ]; then
        echo "clock_tree-bad: no spare flip-flop with a clock pin in $def"
        return 1
      fi
      what="$bad_ohms ohm in the clock wire of $flop/CLK, $label"
      awk -v instance="$flop" -v pin=CLK -v ohms=$bad_ohms -f tests/cases/spef_instance.awk -f tests/cases/clock_pin_resisted.awk \
        "$source_spef" > "$bad/$corner.spef"
    else
      what="2 pF on the leaf net of $bad_instance/$bad_pin, $label"
      awk -v instance=$bad_instance -v pin=$bad_pin -v load_pf=2 -f tests/cases/spef_instance.awk -f tests/cases/clock_leaf_loaded.awk \
        "$source_spef" > "$bad/$corner.spef"
    fi
    if [ $? != 0 ]; then
      echo "clock_tree-bad: the bad input could not be made from $source_spef"
      return 1
    fi
    if [ $spoiled = filled ]; then
      [ $corner = slow ] && fill_slow=$bad/slow.spef || fill_fast=$bad/fast.spef
    else
      [ $corner = slow ] && slow=$bad/slow.spef || fast=$bad/fast.spef
    fi
  done

  check "$bad/run" "$slow" "$fast" "$fill_slow" "$fill_fast" > "$bad/check.log" 2>&1
  local status=$? named=0 sink
  local failing
  failing=$(reports "$bad/run/$spoiled" | grep "FAIL")
  if [ "$case_name" = spare ]; then
    grep '^clock_spare ' <<< "$failing" | grep -F " $flop/CLK" > /dev/null && named=1
  else
    for sink in $(sinks_of_net $bad_instance $bad_pin); do
      grep -qF "$sink/" <<< "$failing" && named=1
    done
  fi
  if [ $status = 0 ]; then
    echo "clock_tree-bad: the check passed $what"
    return 1
  fi
  if ! grep -q "^clock_tree: FAIL $label:" "$bad/check.log"; then
    echo "clock_tree-bad: the verdict does not name the extraction $label: $(tail -n 1 "$bad/check.log")"
    return 1
  fi
  if [ $named = 0 ]; then
    echo "clock_tree-bad: the check failed, but on no figure of the bad input $label: $(grep "^clock_tree: FAIL $label:" "$bad/check.log" | cut -c 1-300)"
    return 1
  fi
  if [ "$case_name" = spare ]; then
    grep '^clock_spare ' <<< "$failing" | grep -F " $flop/CLK" | head -3
  else
    head -3 <<< "$failing"
  fi
  echo "clock_tree-bad: the check fails on $what, as it must"
}

case "${CLOCK_BAD:-}" in
  "") ;;
  plain|filled|spare)
    if [ "$CLOCK_PARASITICS" = placement ]; then
      if [ "$CLOCK_BAD" != plain ]; then
        echo "clock_tree-bad: the $CLOCK_BAD case needs the extracted parasitics"
        exit 1
      fi
      bad_placement
      exit $?
    fi
    bad_case "$CLOCK_BAD"
    exit $?
    ;;
  *)
    echo "clock_tree-bad: CLOCK_BAD '$CLOCK_BAD' unknown (plain, filled or spare)"
    exit 1
    ;;
esac

if [ "$CLOCK_PARASITICS" = placement ]; then
  measure "$out" "$def" "" "" ""
  exit $?
fi
check "$out" "$spef_slow" "$spef_fast" "$filled_slow" "$filled_fast"
