# Jararaca-BTB

Jararaca-BTB is the region-compressed branch target buffer of the CPU core. It
holds 16,384 taken branches in eight ways by 2,048 sets as 32-bit entries, and
keeps the upper target bits once in a region table of 80 entries with exact
reference counts. It answers one lookup per cycle with a 48-bit predicted target
five cycles after the fetch address is sampled, and learns from resolved
branches over a valid/ready port with a 16-entry queue. A configuration ring on
its own 100 MHz clock reads the status and the region table and requests a
clear. The block is one flat ASAP7 layout of standard cells and 17 SRAM macros
(sixteen `fakeram_256x128` for the data array, one `fakeram_256x64` for the
pseudo-LRU state).

**Release 1.5 is the current release and serves both parts. It is not signed
off**, because the skew of `clk` over every sink, the 17 memory clock pins
included, misses the statement of work's 80 ps: 111.0 ps at SS and 86.8 ps at
TT. The memories' clock pins lead the register mean by 32 to 72 ps at SS by
design, and the own clock report passes only on its row of `signoff/pending`.
Sign-off's own run of 1.5, with the core clock at 1.0 GHz (server part), gives
SIGNOFF PASS of its checks, and the layout meets every timing check with the
900 MHz constraints of releases 1.0 and 1.1.

Release 1.5 is release 1.4's routed layout with one functional fix made in the
metal and via layers alone: while a region reclaim runs, its walk steps take
turns with branches whenever the queue holds any, so a reclaim ends under any
stream of branches (interface specification, section Region reclaim). One
input pin of one gate moves to another net; no cell is added, removed, resized
or moved, no spare is used, and the pins, placement, clock tree, spare cells
and abstract are 1.4's. Releases 1.0 to 1.4, their figures and release runs
are in [doc/release.rst](doc/release.rst). None of them is signed off, for the
same skew miss, and sign-off's own run of release 1.2 also stays SIGNOFF OPEN.

The 1.5 layout is built by commit a000f7d (`make eco3`, the edit in
[eco3/](eco3/README.rst) on a copy of 1.4's routed database before fill). Its
figures are from the whole sign-off run `signoff run signoff/btb_eco3.toml
--record` (at commit a000f7d, rows in [runs/signoff.csv](runs/signoff.csv))
and from the project's own checks on the same layout, unless a row names
another run. The change and its runs are described in the run record ECO 3
([runs/](runs/README.rst)).

![Routed layout of release 1.5](doc/layout.png)

## Targets and results of release 1.5

Figures that involve the memories rest on their typical-only views and are
estimates. The 1.4 figures beside them are from its whole sign-off run and
checks (doc/release.rst, Release 1.4).

| Target (specification) | Limit | 1.0 GHz (server part) | 900 MHz (release 1.1's constraints) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.000 ns; 1.111 ns | +56.5 ps (func), +662.1 ps (shift); 1.4: +56.6 ps | +167.5 ps; 1.4: +167.6 ps | sign-off `slack`; `make eco3-timing-900` |
| Setup at TT and FF (func) | as above | +133.8 ps, +173.7 ps (1.4: +174.3 ps) | +244.8 ps, +284.7 ps | sign-off `slack` |
| Hold at FF, 10 ps uncertainty, both modes | 0 ns | +12.9 ps, as 1.4 | +12.9 ps | sign-off `slack`; `make eco3-timing-900` |
| Insertion delay of `clk`, every sink | 350 ps | 310.7 ps (SS), 244.1 (TT), 210.2 (FF) | the same tree | `make eco3-clock-report-pending` |
| Clock skew of `clk` over every sink, the 17 memory clock pins included | 80 ps | **111.0 ps (SS), 86.8 (TT), 74.5 (FF): a listed miss**, since the memories lead the register mean by 32 to 72 ps at SS by design; over the registers, held words included, 65.7 ps (SS); sign-off, registers only, 64.0 ps | the same tree | `make eco3-clock-report-pending`, `signoff/pending`; sign-off `clocks` |
| Port registers from the mean clock arrival | 45 ps (plan), 55 ps (sign-off) | 24.5 ps (own, SS); sign-off 25.8 ps | the same tree | own clock report, sign-off `clocks` |
| Port budgets: fetch in 500 ps, prediction out 555 ps, update 610 ps, ring 4 ns | as stated | met | met | sign-off `sdc`, `slack` |
| Crossings and resets bounded | one core period | 1.0 ns | 1.111 ns | sign-off `exceptions` |
| SLVT share of cells | 32% | 1.59% (685 of 42,957) | | `make eco3-vt-share` |
| Cells | 48,000 planned | 34,477 logic cells by sign-off's count (bar 72,000), 42,957 placed with the spares | | sign-off `size` |
| Outline, pins, placement, clock tree | 1.5:1 at 54%, die 55,931.2 um2; pin sides as specified | release 1.4's, unchanged; the abstract equals 1.4's | | sign-off `frozen`, `make eco3-check-floorplan-final` |
| ECO goals | no cell added, removed, resized or moved; 2 nets rerouted | 0, 0, 0, 0, 2 | | sign-off `goals` |
| Metal-only change | base layers unchanged | the GDS differs from 1.4's in M2 to M7 and V1 to V6 only | | `make eco3-metal-only` |
| Signal layers | M1 to M7, M8 and M9 power | met | | sign-off `routing` |
| Static IR drop per rail | 3% | 0.64% (4.46 mV), fed at the block's M9 pins | 0.57% (4.01 mV); 1.4: 0.573% | sign-off `ir`; `make eco3-power-900` |
| Power | none | 78.7 mW (78.677) with every 256x128 macro charged 4.44 mW | 70.9 mW (70.895; 1.4: 70.896) with every 256x128 macro charged 4 mW | sign-off `power`; `make eco3-power-900` |
| Lookup latency, capacity, throughput | 5 cycles, 16,384, 1 a cycle | 5, 16,384, 1,000 per 1,000 cycles | | testbench figures |
| Bench: released runs; clear-stall runs and `reclaim_stream` | every run passes | 12 of 12 on RTL and both netlists; 4 of 4 | 12 of 12 on RTL and both netlists, 4 of 4 extra on RTL; `make eco3-reclaim-bench` 20 of 20 at 1.111 and 1.0 ns on RTL; `make eco3-netlist-bench` 16 of 16 on both netlists at both periods | sign-off `bench`, `gatesim`; `make eco3-bench-900` |
| Mutants, coverage | sign-off bars | 28 of 30 and 20 of 20 caught (the two survivors of every release); 100% of lines and branches | | sign-off `mutants`, `coverage` |
| Spare cells | every input tied in its group, every output open, every logic cell within each kind's radius | 1.4's 69 groups, all free; worst distance 24.9 um (flip-flop radius 27 um) | | `make eco3-check-spares` |
| Scan | full scan over the functional flip-flops, 16 chains | 8,635 flip-flops chained, shift simulated; 69 tied spare flip-flops off the chains | | `make eco3-scan-shift`, `eco3-check-floorplan-final` |
| DRC, LVS | no class beyond a stock block's | pass; DRC on a sample of 116 of 580 windows | | sign-off `drc`, `lvs` |

## Building

The project needs the installed sign-off command `signoff`, the ASAP7 platform
in `$FLOW_HOME/platforms/asap7`, OpenROAD, Verilator, Yosys and KLayout, and the
tools named in [tools/README.rst](tools/README.rst). `build/` holds every
generated file; make it a link to a scratch folder before the first run. Each
stage is redone when the content of one of its inputs changes.

| Command | Result |
|---|---|
| `make final`, `make handoff` | Release 1.0's layout and views (`build/btb/`) |
| `make eco1`, `make 1ghz` | Releases 1.1 and 1.2, each an ECO on the database before it |
| `make eco2` | Release 1.3: the patched copy, the edit on a copy of the routed 1.2 database, fill and GDS in `build/eco2/final/` |
| `make eco2-handoff`, `make eco2-handoff-views` | The 1.3 views, and their committed copies in `views/eco2/` |
| `make eco2-changes` | The change list and the GDS layers that differ from 1.2 |
| `make eco2-clear-bench` | The clear-stall runs at 1.111 ns and 1.0 ns |
| `make spares` | Release 1.4: the spare stage on a copy of 1.3's database before fill, then fill and GDS in `build/spares/final/` |
| `make spares-handoff`, `make spares-handoff-views` | The 1.4 views and the spare map, and their committed copies in `views/spares/` |
| `make spares-check`, `make spares-compare` | The spare check (ties, open outputs, each kind's radius) and the GDS comparison with 1.3 against the change list |
| `make spares-endpoints` | Setup endpoints below each spare kind's delay at its radius, at 1.0 GHz and 900 MHz |
| `make spares-timing-900`, `make spares-power-900` | Sign-off's timing, and its power and drop checks, of release 1.1's 900 MHz configuration on the 1.4 layout |
| `make eco3` | Release 1.5: the patched copy, the edit on a copy of 1.4's routed database before fill, fill and GDS in `build/eco3/final/` |
| `make eco3-handoff`, `make eco3-handoff-views` | The 1.5 views, and their committed copies with the spare map in `views/eco3/` |
| `make eco3-changes`, `make eco3-metal-only` | The change list and the GDS layers that differ from 1.4, and the check that they are metal and via layers only |
| `make eco3-reclaim-bench` | The `reclaim_stream` run at REGION_ENTRIES 80 and 48 and 1.3's clear-stall runs, at 1.111 ns and 1.0 ns (`RECLAIM_BENCH_DESIGN=eco2/design.json`: on 1.4's RTL, where the new run fails) |
| `make eco3-netlist-bench` | The same runs on 1.5's synthesized and final netlists in the project's simulator (`make eco3-netlist-bench-1.4`: the new run on 1.4's final netlist, where it fails) |
| `make eco3-clock-report-pending` | The 1.5 clock report over every sink of `clk`, passing with its row in `signoff/pending`, and failing with the row removed or stale |
| `make clock-report-pending-levels` | The same judgement for every level, on the logs of its last clock report |
| `make eco3-timing-900`, `make eco3-power-900`, `make eco3-bench-900` | Release 1.1's 900 MHz timing, power and drop, and the released bench at 1.111 ns on RTL and netlists, on the 1.5 layout |
| `make signoff` | Rebuilds the six levels, runs two sign-offs at a time, then every own check two at a time; a check that passes only on a row of `signoff/pending` is marked open, and the summary says signed off only with every level at SIGNOFF PASS and nothing open |
| `make bench-sim`, `make sim-edges` | Every bench run of 1.0, 1.1, 1.3 and 1.5 in the project's simulator, and its clock-edge test (`make sim-edges-signoff`: the same test in Verilator, a listed miss) |
| `bash .ci/run` | The landing test (steps and times in doc/release.rst) |

## Status

Closed in release 1.5 (commits a000f7d and after; the figures are from the
working tree at a000f7d unless named):

- The reclaim fault: walk steps take turns with branches whenever a reclaim
  runs. The new bench run `reclaim_stream` fails on release 1.4's RTL at
  REGION_ENTRIES 80 and 48, at 1.111 ns and 1.0 ns, in both builds
  (`STATUS.RECLAIM` still 1 after 60,000 cycles of a branch every 5 or 6
  cycles), and passes on 1.5's, where the reclaim ends by cycle 20,659 of the
  stream (`make eco3-reclaim-bench`, 20 of 20 with 1.3's clear-stall runs).
  On the netlists, in the project's simulator, the new run and 1.3's three
  pass on 1.5's synthesized and final netlists at both periods (`make
  eco3-netlist-bench`, 16 of 16), and the new run fails on 1.4's final
  netlist at both (`make eco3-netlist-bench-1.4`).
  The interface specification, section Region reclaim, states when a walk
  step is taken and bounds a reclaim's length; the integration guide gives the
  erratum of releases 1.0 to 1.4.
- The fix is metal-only on 1.4's database: one pin moved, 0 cells added,
  removed, resized or moved, 2 nets rerouted, the GDS different in M2 to M7
  and V1 to V6 only (`make eco3-metal-only`, which fails on both of its planted
  faults).
- `signoff run signoff/btb_eco3.toml --release`, in a clean clone of commit
  c9f41cd whose `make eco3-handoff` rebuilt 1.1 to 1.5 to their manifests,
  gives SIGNOFF PASS (31 passed, record 19 of 19, faults 2 of 2; lock not
  applicable there, as the clone has no locked files beside it).
- `signoff run signoff/btb_eco3.toml --record` gives SIGNOFF PASS (31 passed):
  lock with the new limits (48,000 planned cells), frozen against 1.4's final
  DEF, goals, bench 16 of 16 with the new run, gatesim 24 of 24, coverage,
  mutants, equivalence, and faults 2 of 2 (1.4's walk term and a walk that
  waits for an empty queue).
- Own checks on the 1.5 layout, all passing: `eco3-reclaim-bench`,
  `eco3-netlist-bench`, `eco3-bench-configs` (the released bench at
  REGION_ENTRIES 48, 64 and 80 at 1.111 ns), `eco3-bench-900` (bench 16 of 16
  and gatesim 24 of 24 at 1.111 ns), `eco3-metal-only`, `eco3-check-spares`,
  `eco3-scan-shift`, `eco3-vt-share`, `eco3-check-floorplan-final`,
  `eco3-check-eco`, `eco3-xprop` and `eco3-handoff-checks` (the hand-off
  netlist proved equal to the 1.5 RTL); `make bench-sim` 180 of 180.
- 900 MHz: `make eco3-timing-900` passes every timing check of release 1.1's
  constraints (+167.5 ps setup at SS, +12.9 ps hold at FF). `make
  eco3-power-900` gives 70.895 mW and 0.573% (4.01 mV) of drop (1.4: 70.896
  mW, 0.573%).
- The own clock report counts every sink of `clk`, the 17 memory clock pins
  included, and fails over 80 ps unless `signoff/pending` lists the miss with
  its figure under the name of the report's make target (`clock-report`,
  `eco1-clock-report` and so on, keys without a colon). At commit bf94dda,
  `make eco3-clock-report-pending` ran the 1.5 report anew, and `make
  clock-report-pending-levels` judged the last logs of every level's report:
  each passes on its row only, and fails with the row removed and with its
  figures 1 ps higher.
- The five earlier final DEFs were rebuilt from an empty `build/` in this
  working tree and equal their manifests' md5 sums; the earlier levels'
  sign-off configurations read the new pending rows (`--only lock`).
- The limits of 1.5 (`signoff/btb_eco3.limits.toml`, locked) hold the
  statement of work's 48,000 planned cells, where 1.4's held 96,000; sign-off
  counts 34,477 logic cells against its bar of 72,000.
- The landing test (`.ci/run`, 25 steps, 1.5's sign-off on sources, early
  sign-off and reclaim runs after the others) passed from clean clones of
  commits 06036b9, 7217f23 and 7e970b5 with an empty `HOME`, in 34 minutes
  each (doc/release.rst, Landing test).
- The specification states the block's behaviour at a ring clear's start and
  thirteen rules a reader had to guess (interface specification, ring
  register map and integration guide, commit c09d52e).

Not run for 1.5: `make signoff` of all six levels from a clean clone (about
4.5 hours on this machine), and the whole sign-off runs of 1.0 to 1.4 at this
commit, whose layouts, RTL and configurations are unchanged. The marking of
open checks in `make signoff`'s summary (commit bf94dda) was tried only with
no sign-off runs (`SIGNOFF_RUNS=0`, no level logs in this working tree, so
every level counted as failed) and three checks: two clock reports judged again
on their last logs, which it marked open, and `make versions`, which passed.
Every level's configuration reads the pending rows under their new keys
(`--only lock`, 6 of 6).

Open (details in doc/release.rst and the integration guide):

- **Clock skew of `clk` over every sink: 111.0 ps at SS and 86.8 ps at TT in
  1.5 (110.7 and 86.5 ps in 1.0), over the 80 ps of the statement of work.**
  The memories' clock pins lead the register mean by 32 to 72 ps at SS by
  design, for the write data's hold and the read path; the registers alone
  span 65.7 ps. Meeting it needs leads under about 41 ps, hold padding on the
  write data and a new clock tree, which no metal-only release can give. Each
  level's miss is a row of `signoff/pending` under its clock report's make
  target, and no release is signed off while it stands.
- Sign-off's own run of release 1.2 stays SIGNOFF OPEN (its four rows in
  `signoff/pending`); 1.3 to 1.5 replace it.
- The margin at 1.0 GHz (+56.5 ps) stops at the `upd_valid` path into the
  queue's input clock gate, which no metal-only fix with a spare gate of the
  slower kinds can serve (implementation plan, section Spare cells).
- Sign-off runs the bench in Verilator 5.046, which misses an edge of `clk`
  where a process woken by a delay then waits on it (`make sim-edges-signoff`
  fails; the project's simulator passes `make sim-edges`). The released runs
  `reclaim` and `reset_transfer` at 1.111 ns and 1.3's 10.05 ns runs at 1.0 ns
  pass there with 1 to 12 edges missing, and the `ring` run at 10.05 ns fails
  there, so it is not among sign-off's runs. On release 1.4's RTL,
  `reclaim_stream` at REGION_ENTRIES 48 and 1.111 ns also shows white-box
  read-order errors and a counter two short in Verilator, which the project's
  simulator does not. All of 1.5's runs pass in the project's simulator:
  `make bench-sim`, the stand-in, runs every bench run of
  1.0, 1.1, 1.3 and 1.5 there (180 of 180, run record Simulator edges and ECO
  3). No sign-off verdict changes.
- The spares are not yet used in a fix (1.5's fix needed none); their radii
  rest on Liberty delays into an M2 wire.
- Two surviving mutants; typical-only memory views; IR fed at the block pins;
  DRC on a sample of windows; the north banks' memory lead; 32 global-route
  edges over reserve; the abstract's obstruction; no OCV derate in the views.
