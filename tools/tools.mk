THREADS ?= 4

# A failed SDC command is only a warning to gatesyn, such as a constraint file
# that its SDC cannot source. The run record makes the exit code fail on it.
SYNTH = gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl
SYNTH_UNITS = gatesyn --run-record $(SYNTH_DIR)/synth_by_unit.run.json tools/synth.tcl
PNR = laypnr -exit
EQUIV = tools/eqcheck.sh
