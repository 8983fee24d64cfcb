# Simulator command line for the testbench runs (four-state, compiled and run at once)
BENCH_SIM_RUN = poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
	--build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/sim -f $(BENCH_BUILD)/files.f

# Simulator command line for the reset runs from unknown state (four-state, compiled and run at once)
XRESET_SIM_RUN = poppy sim --top reset_x_tb --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --seed $(XRESET_SEED) \
	--threads 1 --build-threads $(SCAN_THREADS) --cache $(XRESET_DIR)/sim -f $(XRESET_DIR)/files.f
