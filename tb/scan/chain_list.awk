# records: length CHAIN FLOPS, flop CHAIN POSITION NAME DOMAIN,
# lockup CHAIN NAME FROM TO, total FLOPS LOCKUPS, error TEXT

function fail(text) {
  print "error line " NR ": " text
  failed = 1
}

BEGIN {
  chain = -1
  open = 0
  chains = 0
  flops = 0
  lockups = 0
}

/^chain [0-9]+: [0-9]+ flops$/ {
  if (open) {
    fail("chain " chain " has no scan_out line")
  }
  split($0, part, /[ :]+/)
  chain = part[2] + 0
  if (chain != chains) {
    fail("chain " chain " where chain " chains " was due")
  }
  listed[chain] = part[3] + 0
  count[chain] = 0
  open = 1
  started = 0
  chains++
  next
}

open && /^  scan_in\[[0-9]+\]$/ {
  if (started || $1 != "scan_in[" chain "]") {
    fail("unexpected " $1 " in chain " chain)
  }
  started = 1
  next
}

open && started && /^  scan_lockup_[0-9_]+ \(lockup from [^ ]+ to [^ ]+\)$/ {
  to = $6
  sub(/\)$/, "", to)
  print "lockup", chain, $1, $4, to
  lockups++
  next
}

open && /^  scan_out\[[0-9]+\]$/ {
  if (!started || $1 != "scan_out[" chain "]") {
    fail("unexpected " $1 " in chain " chain)
  }
  if (count[chain] != listed[chain]) {
    fail("chain " chain " lists " count[chain] " flops against its count of " listed[chain])
  }
  print "length", chain, count[chain]
  open = 0
  next
}

open && started && /^  [^ ]+ [^ ()]+$/ {
  if ($1 in seen) {
    fail("flop " $1 " listed twice")
  }
  seen[$1] = 1
  print "flop", chain, count[chain], $1, $2
  count[chain]++
  flops++
  next
}

!open && /^lengths:( [0-9]+)+$/ {
  if (NF - 1 != chains) {
    fail("lengths line has " NF - 1 " entries for " chains " chains")
  }
  for (i = 2; i <= NF; i++) {
    if ($i + 0 != count[i - 2]) {
      fail("lengths line gives chain " i - 2 " " $i " flops")
    }
  }
  lengths_seen = 1
  next
}

!open && /^lockup latches: [0-9]+$/ {
  if ($3 + 0 != lockups) {
    fail("lockup count " $3 " against " lockups " listed")
  }
  lockups_seen = 1
  next
}

{
  fail("not understood: " $0)
}

END {
  if (open) {
    fail("chain " chain " has no scan_out line")
  }
  if (!lengths_seen || !lockups_seen) {
    fail("lengths or lockup latches line missing")
  }
  print "total", flops, lockups
}
