Simulator edges
===============

Why the bench's ``ring`` run with a 10.05 ns ring clock fails in sign-off's
simulator and passes in the project's, and which released runs meet the same
cause. Tools at commit eb43808 and 3c7e548, the design and bench of release
1.3 as released (commit 57e378f); all runs on 26 December 2026.

The failure
-----------

``+test=ring +ring_ns=10.05 +period_ns=1.0`` in Verilator's port build of 1.3's
bench (``btb_clear_tb``) fails with 16 errors. The first is ``UPDATES_APPLIED
shows -1 of 40 waiting branches taken`` at cycle 43,882; later ones are
``VALID_ENTRIES`` one above the model's. The same run passes in the project's
simulator in both builds at both periods.

A copy of the bench with a trace of the applied-counter's clock gate, ``clk``
and the ring clock around the first error (a scratch copy, not kept) showed:

- the gate's enable rose with the rising edge of ``clk`` at 43,539.5 ns;
- a falling ring edge came at 43,539.9 ns, and the bench's ring helper woke
  0.1 ns later, at 43,540.0 ns, and went on to wait for a falling edge of
  ``clk``;
- ``clk`` fell at 43,540.0 ns, but no process that waits on ``clk`` ran: not the
  ICG model's latch, and not a process of the copy that printed every change of
  ``clk``. The latch kept 0 through the low phase, so the counter took no clock
  for an event that the design raised.

The edge test
-------------

``tools/sim_edges/edge_count_tb.sv`` has the same shape and nothing else: a
clock, a process that counts each change of it, a process that wakes 0.1 ns
after each falling edge of a slower clock and then waits for a falling edge of
the fast one, and an ICG latch model whose gated edges are counted against the
enable. ``make sim-edges`` (the project's simulator) and ``make
sim-edges-signoff`` (Verilator 5.046), 100 us each:

========== ========== =============== ============== ============================
Half       Slow clock Project's       Verilator      Verilator's gated clock
period     (ns)       simulator       5.046          against enabled cycles
(ns)
========== ========== =============== ============== ============================
0.5        10.05      0 missed        995 of 200,000 50,010 against 49,787
                      of 200,000      missed
0.5555     10.0       0 missed        72 of 179,856  44,998 against 45,000
                      of 179,856      missed
0.5        10.0       0 missed        0 missed       50,050 against 50,050
========== ========== =============== ============== ============================

At 0.5 ns and 10.05 ns the helper's wake falls on an edge of ``clk`` every ten
slow cycles, and Verilator misses the edge every time (9,949 wakes, 995 edges).
At 10.0 ns and 0.5 ns it never does. The second row is the released
configuration at 1.111 ns: both simulators round the half period of 0.5555 ns
to 556 ps, so the runs called 1.111 ns run at 1.112 ns, and the wake then meets
an edge every 139 ring cycles. Without the helper's wait on ``clk`` after its
wake, Verilator missed no edge in any of the three rows (a scratch variant of
the test, not kept).

The test is seen to fail: Verilator fails two of its three rows.

The bench
---------

``make bench-edges`` (``tools/sim_edges/bench_edges.sh``) runs a copy of 1.3's
bench in which the clock generator counts its toggles and one more process
counts every change of ``clk``, port build, in both simulators. Rows with any
edge missed:

============================================ ======= ================== ======================
Run                                          Period  Verilator 5.046    Project's simulator
                                             (ns)    missed, verdict    missed, verdict
============================================ ======= ================== ======================
``+test=reclaim``                            1.111   3, pass            0, pass
``+test=reset_transfer``                     1.111   1, pass            0, pass
``+test=clear +ring_ns=10.05``               1.111   1, pass            0, pass
``+test=ring +ring_ns=10.05``                1.111   1, pass            0, pass
``+test=clear_stall +ring_ns=10.05``         1.0     3, pass            0, pass
``+test=clear +ring_ns=10.05``               1.0     12, pass           0, pass
``+test=ring +ring_ns=10.05``                1.0     fails (no counts:  0, pass
                                                     stopped by $stop)
============================================ ======= ================== ======================

Every other run of the twelve released runs and the three new ones, at both
periods, missed no edge in either simulator and passed in both. At 1.0 ns with
the 10 ns ring clock the released runs miss nothing.

So sign-off's bench item, which runs in Verilator, has simulated ``reclaim`` and
``reset_transfer`` at 1.111 ns (releases 1.0 and 1.1) with three and one edges
of ``clk`` missing. It has also simulated 1.3's extra runs at 1.0 ns with three
and twelve missing. Those runs passed in spite of the missing edges, and pass in
the project's simulator, which misses none. No sign-off verdict changes, so no
pending row is added. Sign-off's coverage and mutants figures were measured in
Verilator on these runs and were not measured again.

The stand-in
------------

``make bench-sim`` runs the benches in the project's simulator, white-box and
plain, and fails if any run fails:

=============== ============================================ ========= ===========
Release         Runs                                         Periods   Result
=============== ============================================ ========= ===========
1.0             twelve released runs                         1.111     24 of 24
1.1             twelve released runs (1.1's bench)           1.111     24 of 24
1.3             twelve released runs, three new runs and     1.111,    64 of 64
                ``+test=ring +ring_ns=10.05`` (1.3's bench)  1.0
=============== ============================================ ========= ===========

It takes under a minute. Run once with ``grade/design.json`` (release 1.2 at
1.0 ns), it failed ``saturate`` in both builds with ``LOOKUP_STALLS 7, 6 stall
cycles seen``, the erratum that 1.3 fixes, and passed the other 22 runs.
``make bench-sim`` and ``make sim-edges`` run in the landing test.

Not done
--------

- The bench was not changed to avoid the pattern. Its helpers are part of the
  released bench that sign-off runs for 1.0 to 1.3, and any change would
  change all four releases' sign-off inputs.
- Sign-off's gate-level runs (gatesim), also in Verilator, were not measured for
  missing edges. They run the same bench, with the same helpers, on the
  netlists.
- The project's simulator ignores Verilator's ``+verilator+`` options, so its
  ``resets`` runs start from unknown values, not from Verilator's random ones.
