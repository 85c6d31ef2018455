# Four-state reset simulation, and its failure on a disp_clk divider without reset
.PHONY: check-reset check-reset-bad

check-reset:
	tests/reset/run.sh

check-reset-bad:
	tests/reset/run.sh bad; test $$? -eq 1
	grep -q '^RESET FAIL disp_clk .* unknown in' build/reset_bad/sim.log
