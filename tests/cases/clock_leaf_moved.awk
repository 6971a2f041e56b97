# moves the driver of one pin's clock net to the farthest die corner, for
# CLOCK_BAD=1 scripts/clock_tree.sh with CLOCK_PARASITICS=placement

BEGIN {
  count = split(instance, parts, "/")
  escaped = parts[1]
  for (index_part = 2; index_part <= count; index_part++) {
    escaped = escaped "\\/" parts[index_part]
  }
  moved = 0
}

FNR == 1 {
  pass++
}

# driver of the pin's net, on the first pass
pass == 1 && $1 == "NETS" {
  in_nets = 1
}

pass == 1 && $1 == "END" && $2 == "NETS" {
  in_nets = 0
}

pass == 1 && in_nets {
  if ($1 == "-") {
    statement = ""
  }
  statement = statement " " $0
  if ($NF != ";") {
    next
  }
  words = split(statement, word, " ")
  on_pin = 0
  candidate = ""
  for (at = 1; at + 3 <= words && word[at] != "+"; at++) {
    if (word[at] == "(" && word[at + 3] == ")") {
      if (word[at + 1] == escaped && word[at + 2] == pin) {
        on_pin = 1
      } else if (candidate == "" && word[at + 2] ~ /^(X|Y|GCLK)$/) {
        candidate = word[at + 1]
      }
    }
  }
  if (on_pin) {
    driver = candidate
  }
  next
}

pass == 1 {
  next
}

# driver placed at the far corner, on the second pass
$1 == "DIEAREA" {
  die_low_x = $3
  die_low_y = $4
  die_high_x = $7
  die_high_y = $8
}

$1 == "-" && $2 == driver && driver != "" {
  in_driver = 1
}

in_driver && match($0, /PLACED \( -?[0-9]+ -?[0-9]+ \)/) {
  split(substr($0, RSTART, RLENGTH), place, " ")
  x = place[3]
  y = place[4]
  far_x = (x - die_low_x > die_high_x - x) ? die_low_x : die_high_x
  far_y = (y - die_low_y > die_high_y - y) ? die_low_y : die_high_y
  $0 = substr($0, 1, RSTART - 1) "PLACED ( " far_x " " far_y " )" substr($0, RSTART + RLENGTH)
  moved++
  print "clock_leaf_moved: " driver " from " x " " y " to " far_x " " far_y > "/dev/stderr"
}

in_driver && $NF == ";" {
  in_driver = 0
}

{
  print
}

END {
  if (driver == "" || moved != 1) {
    print "clock_leaf_moved: no driver moved on " instance "/" pin > "/dev/stderr"
    exit 1
  }
}
