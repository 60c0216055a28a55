# simulation with poppy: every testbench run, and the standalone checks in tests/
.PHONY: sim-bench sim-tests

sim-bench:
	tools/run_poppy.sh bench

sim-tests:
	tools/run_poppy.sh tests
