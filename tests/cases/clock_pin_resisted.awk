# puts a resistance in the wire to one clock pin, for CLOCK_BAD=spare scripts/clock_tree.sh

BEGIN {
  unit_ohm = 1
}

$1 == "*R_UNIT" {
  unit_ohm = $2 * (toupper($3) == "KOHM" ? 1000 : 1)
}

$1 == "*D_NET" {
  in_net = 1
  in_resistors = 0
}

$1 == "*END" {
  in_net = 0
  in_resistors = 0
}

in_net && $1 == "*RES" {
  in_resistors = 1
}

in_resistors && NF == 4 && ($2 == reference ":" pin || $3 == reference ":" pin) {
  print $1, $2, $3, $4 + ohms / unit_ohm
  found++
  next
}

{
  print
}

END {
  if (found == 0) {
    print "clock_pin_resisted: no wire reaches " instance "/" pin > "/dev/stderr"
    exit 1
  }
}
