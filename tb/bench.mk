# qsa_top bench built at other accepted ingress depths (4 and 8 unless BENCH_DEPTHS says), with the
# full-load, peak and idle-latency runs under BENCH_SEEDS and the limits' bench goals.
# Example: make bench-depth BENCH_DEPTHS="4 8 16" BENCH_SEEDS="1 2 3 4 5"

.PHONY: bench-depth
bench-depth:
	bash tb/bench_depth.sh

# full_load at the package's INGRESS_DEPTH under 30 seeds. Sign-off's bench runs one seed, and with the
# return lane registers some seeds come close to the goal (design review R19).
.PHONY: bench-seeds
bench-seeds:
	BENCH_DEPTHS=16 BENCH_SEEDS="$$(seq -s ' ' 1 30)" BENCH_RUNS=full_load BENCH_DEPTH_BUILD=build/bench_seeds \
	  bash tb/bench_depth.sh
