# Bench runs outside sign-off, included from the Makefile.
#
# make bench-configs: every run of design.json's bench, then of the ECO's
# patched copy (eco/eco.mk), with the white-box checks on, at each allowed end
# and the middle of REGION_ENTRIES (48 and 64 give the 9-bit tag, 80 the 8-bit
# one, as sign-off runs it), plus runs from an all-ones and a second random start.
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

# make bench-sim: the bench of releases 1.0, 1.1, 1.3 and 1.5 in the project's
# simulator, white-box and plain, at each release's periods, with 1.3's new
# runs, 1.5's and the ring run with the drifting ring clock. Sign-off runs the bench in
# Verilator, which misses clock edges where a process woken by a delay then
# waits on the clock (make sim-edges-signoff); these runs stand in for those.
# make sim-edges: the edge test in the project's simulator, which must see
# every edge; make sim-edges-signoff: the same test in Verilator, a listed miss.
bench_sim_work := build/bench-sim
bench_sim_jobs ?= 4
bench_sim_runs_1.3 := "+test=clear_stall +ring_ns=10.0" "+test=clear_stall +ring_ns=10.05" "+test=clear +ring_ns=10.05" "+test=ring +ring_ns=10.05"

.PHONY: bench-sim sim-edges sim-edges-signoff

bench-sim: eco1-src eco2-src eco3-src
	@failed=0; \
	$(BENCH_SIM_RUN) $(bench_sim_work)/1.0 design.json 1.111 $(bench_sim_jobs) || failed=$$((failed + 1)); \
	$(BENCH_SIM_RUN) $(bench_sim_work)/1.1 eco/design.json 1.111 $(bench_sim_jobs) || failed=$$((failed + 1)); \
	BENCH_TOP=btb_clear_tb BENCH_FILES="build/eco2/src/model/btb_model.sv build/eco2/src/tb/btb_clear_tb.sv" \
	  $(BENCH_SIM_RUN) $(bench_sim_work)/1.3 eco2/design.json "1.111 1.0" $(bench_sim_jobs) -- $(bench_sim_runs_1.3) \
	  || failed=$$((failed + 1)); \
	BENCH_TOP=btb_clear_tb BENCH_FILES="build/eco3/src/model/btb_model.sv build/eco3/src/tb/btb_clear_tb.sv" \
	  $(BENCH_SIM_RUN) $(bench_sim_work)/1.5 eco3/design.json "1.111 1.0" $(bench_sim_jobs) -- $(bench_sim_runs_1.3) \
	  "+test=reclaim_stream" || failed=$$((failed + 1)); \
	echo "bench-sim: $$failed of 4 releases failed"; \
	[ $$failed -eq 0 ]

sim-edges:
	$(SIM_EDGES_RUN) build/sim-edges $(SIM_EDGES_PROJECT)

sim-edges-signoff:
	$(SIM_EDGES_RUN) build/sim-edges $(SIM_EDGES_SIGNOFF)

# make bench-edges: edges of clk made and seen in each run of a copy of 1.3's
# bench, in both simulators (measured, not judged; run record Simulator edges)
.PHONY: bench-edges
bench-edges: eco2-src
	bash tools/sim_edges/bench_edges.sh build/bench-edges $(bench_sim_jobs)
