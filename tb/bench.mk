# Bench runs outside sign-off, included from the Makefile.
#
# make bench-configs: every run of design.json's bench, then of the ECO's
# patched copy (eco/eco.mk), with the white-box checks on, at each allowed end
# and the middle of REGION_ENTRIES (48 and 64 give the 9-bit tag, 80 the 8-bit
# one, as signed off), plus runs from an all-ones and a second random start.
# Fails if any run at any value fails.
# make bench-config-N: one value alone.

bench_work := build/bench-work
bench_configs := 48 64 80
bench_jobs ?= 4
bench_extra_runs := "+test=resets +verilator+rand+reset+1" "+test=latency +verilator+rand+reset+2 +verilator+seed+11" "+test=saturate +counters=all +watchdog_us=20000"

.PHONY: bench-configs $(addprefix bench-config-,$(bench_configs))

$(addprefix bench-config-,$(bench_configs)): bench-config-%:
	bash tools/bench.sh $(bench_work)/entries$* $* $(bench_jobs) -- $(bench_extra_runs)

bench-configs: bench-configs-one-design

.PHONY: bench-configs-one-design
bench-configs-one-design:
	@mkdir -p $(bench_work)
	@failed=0; \
	for n in $(bench_configs); do \
	  bash tools/bench.sh $(bench_work)/entries$$n $$n $(bench_jobs) -- $(bench_extra_runs) > $(bench_work)/entries$$n.log 2>&1 & \
	done; \
	for n in $(bench_configs); do wait -n || failed=$$((failed + 1)); done; \
	for n in $(bench_configs); do cat $(bench_work)/entries$$n.log; done; \
	echo "bench-configs: $$failed of $(words $(bench_configs)) values failed"; \
	[ $$failed -eq 0 ]
