# qsa_top bench built at other accepted ingress depths (4 and 8 unless BENCH_DEPTHS says), with the
# full-load, peak and idle-latency runs under BENCH_SEEDS and the limits' bench goals.
# Example: make bench-depth BENCH_DEPTHS="4 8 16" BENCH_SEEDS="1 2 3 4 5"

.PHONY: bench-depth
bench-depth:
	bash tb/bench_depth.sh
