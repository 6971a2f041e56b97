THREADS ?= 4

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit
EQUIV = tools/eqcheck.sh
