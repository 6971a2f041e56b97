# exit run with the rate-mux harness, on the RTL and on the routed netlist
EXIT_RUN = EXIT_OUT=$(BUILD)/exit EXIT_VIEWS=$(BUILD)/views tools/exit_run.sh

.PHONY: exit-run exit-run-sdf exit-run-bad exit-run-sdf-bad

exit-run:
	$(EXIT_RUN) rtl netlist

# The chip balances the neighbours' clocks against the block's insertion
# delay, so their data reach the pins later than the bench's 1 ns after the
# pad edge. The timed runs model that with a delay on every data input.
exit-run-sdf:
	EXIT_PARALLEL=2 $(EXIT_RUN) slow_port fast_port

exit-run-bad:
	$(EXIT_RUN) bad

exit-run-sdf-bad:
	EXIT_PARALLEL=2 $(EXIT_RUN) late late_clear late_core_clear
