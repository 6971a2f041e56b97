# inputs: the records of chain_list.awk, then those of netlist_flat.awk

function fail(text) {
  print "error " text
}

# follows a net back through buffers, delay cells and inverters
function trace(net,    inst, steps) {
  parity = 0
  for (steps = 0; steps < 1000; steps++) {
    if (net in assigned) {
      net = assigned[net]
      continue
    }
    if (!(net in driver)) {
      return net
    }
    inst = driver[net]
    if (cell[inst] ~ /^sg13g2_(buf|dlygate|inv)/ && (inst SUBSEP "A") in pin) {
      if (cell[inst] ~ /^sg13g2_inv/) {
        parity = !parity
      }
      net = pin[inst, "A"]
      continue
    }
    return net
  }
  return net
}

FILENAME == ARGV[1] && $1 == "flop" {
  listed[$4] = $2
  last_flop[$2] = $4
  element[$2, ++elements[$2]] = $4
  next
}

FILENAME == ARGV[1] && $1 == "lockup" {
  lockup[$3] = 1
  lockup_after[$3] = last_flop[$2]
  lockup_order[++lockups] = $3
  element[$2, ++elements[$2]] = $3
  next
}

FILENAME == ARGV[1] && $1 == "length" {
  chains++
  next
}

FILENAME == ARGV[1] {
  next
}

$1 == "module" {
  modules++
  if ($2 != "uvite_ctc") {
    fail("netlist module " $2 " is not uvite_ctc")
  }
  next
}

$1 == "assign" {
  assigned[$2] = $3
  next
}

$1 == "inst" {
  name = $3
  cell[name] = $2
  for (i = 4; i <= NF; i++) {
    split($i, connection, "=")
    pin[name, connection[1]] = connection[2]
    if (connection[1] ~ /^(X|Y|Q|Q_N|GCLK|L_HI|L_LO)$/) {
      driver[connection[2]] = name
    }
  }
  if ($2 ~ /^sg13g2_s?df/) {
    flops++
    if ($2 !~ /^sg13g2_sdf/) {
      fail("flop " name " (" $2 ") is no scan flop")
    } else if (!(name in listed)) {
      fail("scan flop " name " is in no chain")
    }
    if (name ~ /^u_clock\//) {
      clock_unit++
      if (name in listed) {
        clock_unit_listed++
      }
    }
    found[name] = 1
  } else if ($2 ~ /^sg13g2_dl[hl]/) {
    if (!(name in lockup)) {
      fail("latch " name " (" $2 ") is no lockup latch of the list")
    }
    found[name] = 1
  }
  next
}

$1 == "error" {
  print
  next
}

END {
  if (modules != 1) {
    fail("netlist holds " modules + 0 " modules, not one")
  }
  for (name in listed) {
    if (!(name in found)) {
      fail("listed flop " name " is not a flop of the netlist")
    }
  }
  print "structure: " flops + 0 " flops in the netlist, every one a scan flop in a chain"
  if (clock_unit == 0) {
    fail("no register of u_clock in the netlist")
  }
  # every chain in the listed order, each scan input traced back to the
  # element before it
  for (c = 0; c < chains; c++) {
    before = "scan_in[" c "]"
    broken = 0
    for (n = 1; n <= elements[c]; n++) {
      name = element[c, n]
      if (!(name in cell)) {
        broken = 1
        break
      }
      source = trace(pin[name, name in lockup ? "D" : "SCD"])
      origin = source in driver ? driver[source] : source
      if (origin != before || parity) {
        fail("chain " c ": " name " takes its scan input from " origin (parity ? " inverted" : "") ", not from " before)
        broken = 1
        break
      }
      before = name
    }
    if (broken) {
      continue
    }
    source = trace("scan_out[" c "]")
    origin = source in driver ? driver[source] : source
    if (origin != before || parity) {
      fail("chain " c ": scan_out[" c "] is driven from " origin ", not from " before)
      continue
    }
    latches = 0
    for (n = 1; n <= elements[c]; n++) {
      latches += element[c, n] in lockup
    }
    print "structure: chain " c " runs from scan_in[" c "] to scan_out[" c "] through its " elements[c] - latches " flops and " latches " lockup latches in the listed order"
  }

  print "structure: u_clock holds " clock_unit + 0 " registers, " clock_unit_listed + 0 " of them in chains"

  # A lockup latch opened by its launching flop's own clock passes the bit in
  # the low phase after the launching edge, so the next flop takes it at the
  # following edge and the chain gains no cycle.
  for (k = 1; k <= lockups; k++) {
    name = lockup_order[k]
    if (!(name in cell)) {
      fail("lockup latch " name " is not in the netlist")
      continue
    }
    if (cell[name] !~ /^sg13g2_dllrq_/) {
      fail("lockup latch " name " is a " cell[name] ", not a low-transparent sg13g2_dllrq")
      continue
    }
    reset_net = trace(pin[name, "RESET_B"])
    if (!(reset_net in driver) || cell[driver[reset_net]] != "sg13g2_tiehi") {
      fail("lockup latch " name " has RESET_B on " reset_net ", not tied high")
    }
    launch = driver[trace(pin[name, "D"])]
    if (launch != lockup_after[name]) {
      fail("lockup latch " name " takes D from " launch ", not from the listed flop " lockup_after[name])
      continue
    }
    gate_root = trace(pin[name, "GATE_N"])
    gate_parity = parity
    clock_root = trace(pin[launch, "CLK"])
    if (gate_root != clock_root || gate_parity != parity) {
      fail("lockup latch " name " is gated by " gate_root " (inverted " gate_parity "), its launching flop clocked by " clock_root " (inverted " parity ")")
      continue
    }
    print "structure: " name " (" cell[name] ") follows " launch " and is open while that flop's clock " clock_root " is low"
  }
}
