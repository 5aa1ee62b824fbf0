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

**Release 1.4 is the current release and serves both parts**: it is signed off
with the core clock at 1.0 GHz (server part) and its layout meets every timing
check with the 900 MHz constraints of releases 1.0 and 1.1. It is release
1.3's routed layout with 69 groups of spare cells in free sites, so that a
later functional fix can be made in the metal and via layers alone, and has
1.3's function, pins, placement and clock tree, and its timing to within 0.2 ps. Releases 1.0 to 1.3,
their figures and release runs are in [doc/release.rst](doc/release.rst);
release 1.2 is not signed off.

The 1.4 layout is built by commit f610711 (`make spares`, the stage in
[spares/](spares/) on a copy of 1.3's routed database before fill). Its
figures are from the whole sign-off run `signoff run signoff/btb_spares.toml
--record` (recorded at commit e9ff18a, rows in [runs/signoff.csv](runs/signoff.csv))
and from the project's own checks on the same layout, unless a row names
another run. The spare plan is derived in the implementation plan,
section Spare cells, and the stage is described in the run record Spare cells
([runs/](runs/README.rst)).

![Routed layout of release 1.4](doc/layout.png)

## Targets and results of release 1.4

Figures that involve the memories rest on their typical-only views and are
estimates.

| Target (specification) | Limit | 1.0 GHz (server part) | 900 MHz (release 1.1's constraints) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.000 ns; 1.111 ns | +56.6 ps (func), +662.1 ps (shift); 1.3: +56.7 ps | +167.6 ps; 1.3: +167.7 ps | sign-off `slack`; `make spares-timing-900` |
| Setup at TT and FF (func) | as above | +133.8 ps, +174.3 ps | | sign-off `slack` |
| Hold at FF, 10 ps uncertainty, both modes | 0 ns | +12.9 ps, as 1.3 | +12.9 ps | sign-off `slack`; `make spares-timing-900` |
| Insertion delay of `clk` | 350 ps | 310.7 ps (SS), 244.1 (TT), 210.2 (FF) | the same tree | `make spares-clock-report` |
| Clock skew of `clk`, held words included | 80 ps | 65.7 ps (SS); sign-off 64.1 ps | the same tree | own clock report, sign-off `clocks` |
| Port registers from the mean clock arrival | 45 ps (plan), 55 ps (sign-off) | 24.5 ps (own, SS); sign-off 25.8 ps | the same tree | own clock report, sign-off `clocks` |
| Port budgets: fetch in 500 ps, prediction out 555 ps, update 610 ps, ring 4 ns | as stated | met | met | sign-off `sdc`, `slack` |
| Crossings and resets bounded | one core period | 1.0 ns | 1.111 ns | sign-off `exceptions` |
| SLVT share of cells | 32% | 1.59% (685 of 42,957) | | `make spares-vt-share` |
| Outline, pins, placement, clock tree, netlist | 1.5:1 at 54%, die 55,931.2 um2; pin sides as specified | release 1.3's, unchanged but for the spares | | sign-off `frozen`, `make spares-check-floorplan-final` |
| Signal layers | M1 to M7, M8 and M9 power | met; the GDS differs from 1.3's on nothing above M4 | | sign-off `routing`; `make spares-compare` |
| Static IR drop per rail | 3% | 0.64% (4.46 mV), fed at the block's M9 pins | 0.57% (4.01 mV); 1.3: 0.573% | sign-off `ir`; `make spares-power-900` |
| Power | none | 78.7 mW with every 256x128 macro charged 4.44 mW | 70.9 mW (70.896; 1.3: 70.894) with every 256x128 macro charged 4 mW | sign-off `power`; `make spares-power-900` |
| Lookup latency, capacity, throughput | 5 cycles, 16,384, 1 a cycle | 5, 16,384, 1,000 per 1,000 cycles | | testbench figures |
| Bench: released runs, clear-stall runs | every run passes | 12 of 12 on RTL and both netlists; 3 of 3 | 12 of 12 on RTL and both netlists (release run of 87580bb); 3 of 3 | sign-off `bench`, `gatesim`; `make spares-bench-900` |
| Mutants, coverage | sign-off bars | 28 of 30 and 20 of 20 caught (the two survivors of every release); 100% of lines and branches | | sign-off `mutants`, `coverage` |
| Spare-stage goals | cells added 828, removed, resized and moved 0, nets rerouted 138 (the tie nets) | 828, 0, 0, 0, 138 | | sign-off `goals` |
| Spare cells | every input tied in its group, every output open, every logic cell within each kind's radius | 69 groups, 690 spares and 138 tie cells; worst distance 24.9 um (flip-flop radius 27 um) | | `make spares-check` |
| Scan | full scan over the functional flip-flops, 16 chains | 8,635 flip-flops chained, shift simulated; 69 tied spare flip-flops off the chains | | `make spares-scan-shift`, `spares-check-floorplan-final` |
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
| `make signoff` | Rebuilds the five levels, runs two sign-offs at a time, then every own check two at a time |
| `make bench-sim`, `make sim-edges` | Every bench run of 1.0, 1.1 and 1.3 in the project's simulator, and its clock-edge test (`make sim-edges-signoff`: the same test in Verilator, a listed miss) |
| `bash .ci/run` | The landing test (steps and times in doc/release.rst) |

## Status

Closed in release 1.4 (working tree and commits up to 87580bb):
`signoff run signoff/btb_spares.toml --record` gives SIGNOFF PASS with its
frozen table and exact goals (828 cells added, 138 nets rerouted, nothing
removed, resized or moved) and faults 7 of 7; the own checks pass on the 1.4
layout (spare check, GDS comparison with 1.3, scan shift with the tied spares
left out, floorplan and scan targets, clock report, SLVT share, stage report,
hand-off views, four-state run), and each new check was seen to fail on its
planted fault; setup at SS is +56.6 ps at 1.0 GHz and +167.6 ps at 900 MHz
(1.3: +56.7 and +167.7 ps), hold +12.9 ps at FF in both modes; at 900 MHz,
`make spares-power-900` (at commit 87580bb, on the same layout) gives 70.896 mW
and 0.573% of drop (1.3: 70.894 mW, 0.573%); the views and
the spare map are committed; the review table holds SP-1 to SP-5.

The release bar is met. From a clean clone of commit 87580bb with an empty
`build/` and `HOME`, `make signoff` rebuilt all five final DEFs to their
manifests' md5 sums and gave SIGNOFF PASS for 1.0 (31 passed), 1.1, 1.3 and
1.4 (32 passed each, record 19 of 19, 1.4's faults 7 of 7), and SIGNOFF OPEN
for 1.2 on exactly its four rows of `signoff/pending`; all 45 own checks
passed, among them every 1.4 check and the released bench at 1.111 ns on the
1.4 netlists (`spares-bench-900`). Summary "0 of 50 failed", 3 h 36 min. In
the same clone, `signoff run signoff/btb_spares.toml --release` gave SIGNOFF
PASS (32 passed, faults 7 of 7, record 19 of 19), run alone after a first
attempt beside the landing test ran out of memory.
The landing test (`.ci/run`, 21 steps) passed in CI at 87580bb in 774 s, and
from a clean clone of e80b4ca in 19 min 50 s, beside that `--release` run
for its first 12 minutes. Details in doc/release.rst, Release runs of 1.4 and
Landing test.

Open (details in doc/release.rst and the integration guide):

- Release 1.2 is not signed off (its four rows in `signoff/pending`); 1.3 and
  1.4 replace it.
- The margin at 1.0 GHz (+56.6 ps) stops at the `upd_valid` path into the
  queue's input clock gate, which no metal-only fix with a spare gate of the
  slower kinds can serve (implementation plan, section Spare cells).
- Sign-off runs the bench in Verilator 5.046, which misses an edge of `clk`
  where a process woken by a delay then waits on it (`make sim-edges-signoff`
  fails; the project's simulator passes `make sim-edges`). The released runs
  `reclaim` and `reset_transfer` at 1.111 ns and 1.3's 10.05 ns runs at 1.0 ns
  pass there with 1 to 12 edges missing, and the `ring` run at 10.05 ns fails
  there, so it is not among sign-off's runs. All of them pass in the project's
  simulator with no edge missing: `make bench-sim`, the stand-in, runs every
  bench run of 1.0, 1.1 and 1.3 there (112 of 112, run record Simulator edges).
  No sign-off verdict changes.
- The spares are not yet used in a fix; their radii rest on Liberty delays
  into an M2 wire.
- Two surviving mutants; typical-only memory views; IR fed at the block pins;
  DRC on a sample of windows; the north banks' memory lead; 32 global-route
  edges over reserve; the abstract's obstruction; no OCV derate in the views;
  the locked limits' 96,000 planned cells against the estimate of 48,000.
