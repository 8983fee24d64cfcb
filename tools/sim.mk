# Simulator command line for the testbench runs (four-state, compiled and run at once)
BENCH_SIM_RUN = poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
	--build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/sim -f $(BENCH_BUILD)/files.f
