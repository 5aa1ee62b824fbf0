# clear-stall bench of release 1.3, included from eco2/eco2.mk

# CLEAR_BENCH_DESIGN=grade/design.json runs the new runs on release 1.2's RTL, where they fail
CLEAR_BENCH_DESIGN ?= $(eco2_design)
clear_bench_work = build/eco2-bench-$(notdir $(patsubst %/,%,$(dir $(CLEAR_BENCH_DESIGN))))
clear_bench_periods := 1.111 1.0
clear_bench_jobs ?= 4
clear_bench_runs := "+test=clear_stall +ring_ns=10.0" "+test=clear_stall +ring_ns=10.05" "+test=clear +ring_ns=10.05"

.PHONY: eco2-clear-bench eco2-clear-bench-fault

# the new runs at 1.111 ns and 1.0 ns, in the white-box build and in the plain one that sign-off builds
eco2-clear-bench: eco2-src
	@start=$$SECONDS; \
	for mode in whitebox plain; do \
	  bash eco2/clear_bench.sh build $(clear_bench_work)-$$mode $(CLEAR_BENCH_DESIGN) $$mode $$(( ($(clear_bench_jobs) + 1) / 2 )) \
	    > $(clear_bench_work)-$$mode.log 2>&1 & \
	done; \
	failed=0; \
	for mode in whitebox plain; do wait -n || failed=1; done; \
	cat $(clear_bench_work)-whitebox.log $(clear_bench_work)-plain.log; \
	[ $$failed -eq 0 ]; \
	for mode in whitebox plain; do \
	  bash eco2/clear_bench.sh run $(clear_bench_work)-$$mode $(clear_bench_jobs) "$(clear_bench_periods)" -- $(clear_bench_runs) \
	    || failed=1; \
	done; \
	echo "eco2-clear-bench: $(CLEAR_BENCH_DESIGN), $$((SECONDS - start)) s, $$([ $$failed -eq 0 ] && echo passed || echo FAILED)"; \
	[ $$failed -eq 0 ]

# the new runs at 1.0 ns on build/eco2/src as it stands, so that a planted fault is not patched away
eco2-clear-bench-fault:
	bash eco2/clear_bench.sh build build/eco2-bench-fault $(eco2_design) plain $(clear_bench_jobs)
	bash eco2/clear_bench.sh run build/eco2-bench-fault $(clear_bench_jobs) 1.0 -- $(clear_bench_runs)
