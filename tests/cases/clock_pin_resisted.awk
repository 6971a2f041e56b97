# puts a resistance in the wire to one clock pin, for CLOCK_BAD=spare scripts/clock_tree.sh

BEGIN {
  count = split(instance, parts, "/")
  escaped = parts[1]
  for (index_part = 2; index_part <= count; index_part++) {
    escaped = escaped "\\/" parts[index_part]
  }
  reference = escaped
  unit_ohm = 1
  found = 0
}

$1 == "*R_UNIT" {
  unit_ohm = $2 * (toupper($3) == "KOHM" ? 1000 : 1)
}

$1 ~ /^\*[0-9]+$/ && $2 == escaped && !in_net {
  reference = $1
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
