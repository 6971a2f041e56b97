# loads the leaf clock net of one pin, for CLOCK_BAD=1 scripts/clock_tree.sh

BEGIN {
  unit_pf = 1
}

$1 == "*C_UNIT" {
  unit_pf = $2 * (toupper($3) == "FF" ? 0.001 : 1)
}

$1 == "*D_NET" {
  in_net = 1
  lines = 0
}

in_net {
  block[++lines] = $0
  if ($1 == "*I" && $2 == reference ":" pin) {
    hit = 1
  }
  if ($1 != "*END") {
    next
  }
  in_net = 0
  if (hit) {
    load = load_pf / unit_pf
    split(block[1], header, " ")
    block[1] = header[1] " " header[2] " " (header[3] + load)
    caps = 0
    in_caps = 0
    for (line = 1; line <= lines; line++) {
      print block[line]
      if (block[line] ~ /^\*CAP/) {
        in_caps = 1
        continue
      }
      if (!in_caps) {
        continue
      }
      caps++
      if (line == lines || block[line + 1] ~ /^\*/) {
        print (caps + 1) " " reference ":" pin " " load
        in_caps = 0
      }
    }
    found++
    hit = 0
    next
  }
  for (line = 1; line <= lines; line++) {
    print block[line]
  }
  next
}

{
  print
}

END {
  if (found != 1) {
    print "clock_leaf_loaded: " found " nets reach " instance "/" pin > "/dev/stderr"
    exit 1
  }
}
