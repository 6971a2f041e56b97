# the routed DEF with the TopMetal1 wires of its supply nets taken out
/^SPECIALNETS/ { special = 1 }
/^END SPECIALNETS/ { special = 0 }
special && $1 == "NEW" && $2 == "TopMetal1" { next }
{ print }
