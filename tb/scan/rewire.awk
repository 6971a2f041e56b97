# moves pin PIN of instance INST onto net NET in a netlist written by the layout tools

function plain(name) {
  sub(/^\\/, "", name)
  return name
}

BEGIN {
  if (net ~ /^[A-Za-z_][A-Za-z0-9_]*$/ || net ~ /^[0-9]+'b[01]$/) {
    text = net
  } else {
    text = "\\" net " "
  }
  inside = 0
  done = 0
}

{
  if (!inside) {
    split($0, word, " ")
    active = (plain(word[2]) == inst)
    inside = 1
  }
  if (active && (start = index($0, "." pin "(")) > 0) {
    head = substr($0, 1, start + length(pin) + 1)
    tail = substr($0, start + length(pin) + 2)
    close_at = index(tail, ")")
    $0 = head text substr(tail, close_at)
    done++
  }
  if (index($0, ";") > 0) {
    inside = 0
  }
  print
}

END {
  if (done != 1) {
    print "rewire: pin " pin " of " inst " found " done " times" > "/dev/stderr"
    exit 1
  }
}
