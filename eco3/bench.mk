# reclaim_stream bench of release 1.5, included from eco3/eco3.mk

# RECLAIM_BENCH_DESIGN=eco2/design.json runs the new run on release 1.4's RTL
# (release 1.3's), where it fails
RECLAIM_BENCH_DESIGN ?= $(eco3_design)
reclaim_bench_work = build/eco3-bench-$(notdir $(patsubst %/,%,$(dir $(RECLAIM_BENCH_DESIGN))))
reclaim_bench_periods := 1.111 1.0
reclaim_bench_entries := 80 48
reclaim_bench_jobs ?= 4
reclaim_bench_runs := "+test=reclaim_stream"
clear_bench_runs_1.5 := "+test=clear_stall +ring_ns=10.0" "+test=clear_stall +ring_ns=10.05" "+test=clear +ring_ns=10.05"

.PHONY: eco3-reclaim-bench eco3-reclaim-bench-fault

# the new run at 1.111 ns and 1.0 ns, at REGION_ENTRIES 80 and 48, in the
# white-box build and in the plain one that sign-off builds, and release 1.3's
# clear-stall runs at both periods at REGION_ENTRIES 80
eco3-reclaim-bench: eco3-src
	@start=$$SECONDS; failed=0; \
	for n in $(reclaim_bench_entries); do for mode in whitebox plain; do \
	  bash eco3/reclaim_bench.sh build $(reclaim_bench_work)-$$n-$$mode $(RECLAIM_BENCH_DESIGN) $$mode $$n 2 \
	    > $(reclaim_bench_work)-$$n-$$mode.log 2>&1 & \
	done; done; \
	for k in 1 2 3 4; do wait -n || failed=1; done; \
	cat $(reclaim_bench_work)-*-whitebox.log $(reclaim_bench_work)-*-plain.log; \
	[ $$failed -eq 0 ]; \
	for n in $(reclaim_bench_entries); do for mode in whitebox plain; do \
	  if [ $$n = 80 ]; then \
	    bash eco3/reclaim_bench.sh run $(reclaim_bench_work)-$$n-$$mode $(reclaim_bench_jobs) "$(reclaim_bench_periods)" -- \
	      $(reclaim_bench_runs) $(clear_bench_runs_1.5) || failed=1; \
	  else \
	    bash eco3/reclaim_bench.sh run $(reclaim_bench_work)-$$n-$$mode $(reclaim_bench_jobs) "$(reclaim_bench_periods)" -- \
	      $(reclaim_bench_runs) || failed=1; \
	  fi; \
	done; done; \
	echo "eco3-reclaim-bench: $(RECLAIM_BENCH_DESIGN), $$((SECONDS - start)) s, $$([ $$failed -eq 0 ] && echo passed || echo FAILED)"; \
	[ $$failed -eq 0 ]

# the new run at 1.0 ns on build/eco3/src as it stands, so that a planted fault is not patched away
eco3-reclaim-bench-fault:
	bash eco3/reclaim_bench.sh build build/eco3-bench-fault $(eco3_design) plain 80 $(reclaim_bench_jobs)
	bash eco3/reclaim_bench.sh run build/eco3-bench-fault 1 1.0 -- $(reclaim_bench_runs)

# the new run and 1.3's clear-stall runs on 1.5's synthesized and final
# netlists, at 1.111 ns and 1.0 ns, in the project's simulator; on 1.4's final
# netlist (eco3-netlist-bench-1.4) the new run fails
.PHONY: eco3-netlist-bench eco3-netlist-bench-1.4
eco3-netlist-bench: eco3
	@failed=0; \
	for n in synth final; do \
	  SIM_RUN="$(SIM_RUN)" $(NETLIST_BENCH_RUN) build/eco3-netlist-bench/$$n $(eco3_dir)/$$n/$(top).v "$(reclaim_bench_periods)" -- \
	    $(reclaim_bench_runs) $(clear_bench_runs_1.5) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

eco3-netlist-bench-1.4: spares eco3-src
	SIM_RUN="$(SIM_RUN)" $(NETLIST_BENCH_RUN) build/eco3-netlist-bench/1.4 $(spares_final)/$(top).v "$(reclaim_bench_periods)" -- \
	  $(reclaim_bench_runs)
