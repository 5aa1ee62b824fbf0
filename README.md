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

**Release 1.3 is the current release and serves both parts**: it is signed off
with the core clock at 1.0 GHz (server part) and its layout meets every timing
check with the 900 MHz constraints of releases 1.0 and 1.1. It is release
1.2's routed layout with one functional ECO, so that `LOOKUP_STALLS` counts no
stall from a ring clear's first cycle until the clear ends, as the interface
specification rules (sections Bank sharing and Clear). Release 1.2 is not
signed off, and 1.3 replaces it for both parts. Releases 1.0, 1.1 and 1.2, their
figures and release runs are in [doc/release.rst](doc/release.rst).

The 1.3 layout is built by commit 29932d3 (`make eco2`, the patches and edit
script in [eco2/](eco2/README.rst) on a copy of the routed 1.2 database). Its
figures are from the whole sign-off run `signoff run signoff/btb_eco2.toml
--record` (recorded at commit 4186761, rows in
[runs/signoff.csv](runs/signoff.csv)) and from the project's own checks on the
same layout, unless a row names another run.

![Routed layout of release 1.3](doc/layout.png)

## Targets and results of release 1.3

Figures that involve the memories rest on their typical-only views and are
estimates.

| Target (specification) | Limit | 1.0 GHz (server part) | 900 MHz (release 1.1's constraints) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.000 ns; 1.111 ns | +56.7 ps (func), +662.1 ps (shift) | +167.7 ps | sign-off `slack`; `make eco2-timing-900` |
| Setup at TT and FF (func) | as above | +133.9 ps, +173.7 ps | | sign-off `slack` |
| Hold at FF, 10 ps uncertainty, both modes | 0 ns | +12.9 ps | +12.9 ps | sign-off `slack`; `make eco2-timing-900` |
| Insertion delay of `clk` | 350 ps | 310.7 ps (SS), 244.1 (TT), 210.2 (FF) | the same tree | `make eco2-clock-report` |
| Clock skew of `clk`, held words included | 80 ps | 65.7 ps (SS); sign-off 64.1 ps | the same tree | own clock report, sign-off `clocks` |
| Port registers from the mean clock arrival | 45 ps (plan), 55 ps (sign-off) | 24.5 ps (own, SS); sign-off 25.8 ps | the same tree | own clock report, sign-off `clocks` |
| Port budgets: fetch in 500 ps, prediction out 555 ps, update 610 ps, ring 4 ns | as stated | met | met | sign-off `sdc`, `slack` |
| Crossings and resets bounded | one core period | 1.0 ns | 1.111 ns | sign-off `exceptions` |
| SLVT share of cells | 32% | 1.63% (685 of 42,129) | | `make eco2-vt-share` |
| Outline, pins, placement, clock tree | 1.5:1 at 54%, die 55,931.2 um2; pin sides as specified | release 1.2's, unchanged | | sign-off `frozen`, `make eco2-check-floorplan-final` |
| Signal layers | M1 to M7, M8 and M9 power | met | | sign-off `routing` |
| Static IR drop per rail | 3% | 0.64% (4.46 mV), fed at the block's M9 pins | 0.57% (4.01 mV) | sign-off `ir`; `make eco2-power-900` |
| Power | none | 78.7 mW with every 256x128 macro charged 4.44 mW | 70.9 mW with each charged 4 mW (workload at 1.112 ns) | sign-off `power`; `make eco2-power-900` |
| Lookup latency, capacity, throughput | 5 cycles, 16,384, 1 a cycle | 5, 16,384, 1,000 per 1,000 cycles | the same at 1.111 ns | testbench figures |
| Bench: released runs, clear-stall runs | every run passes | 12 of 12 on RTL and both netlists; 3 of 3 | 12 of 12 on RTL and both netlists; 3 of 3 | sign-off `bench`, `gatesim`; `make eco2-bench-900`, `eco2-clear-bench` |
| Mutants, coverage | sign-off bars | 28 of 30 and 20 of 20 caught (the two survivors of every release); 100% of lines and branches | | sign-off `mutants`, `coverage` |
| ECO goals | cells added 1, removed, resized and moved 0, nets rerouted at most 4 | 1, 0, 0, 0, 4 | | sign-off `goals` |
| Scan | full scan, 16 chains | 8,635 flip-flops, chains of release 1.1, shift simulated | | `make eco2-scan-shift` |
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
| `make signoff` | Rebuilds the four levels, runs their sign-off side by side, then every own check |
| `make bench-sim`, `make sim-edges` | Every bench run of 1.0, 1.1 and 1.3 in the project's simulator, and its clock-edge test (`make sim-edges-signoff`: the same test in Verilator, a listed miss) |
| `bash .ci/run` | The landing test (steps and times in doc/release.rst) |

## Status

Closed in release 1.3: `signoff run signoff/btb_eco2.toml --record` gives
SIGNOFF PASS with its frozen table and goals; the released bench passes
unchanged at 1.0 ns and 1.111 ns on the 1.3 RTL and netlists, and the new
clear-stall runs pass there and fail on 1.2's RTL; both planted events are
caught; the own checks pass on the 1.3 layout, its 900 MHz timing included; the
review table holds SG-1 to SG-5 and ES-1 to ES-4; the views are committed.
The release commit is 57e378f. From a clean clone of it, `make signoff`
rebuilt all four final DEFs to their manifests' md5 sums, gave SIGNOFF PASS for
1.0, 1.1 and 1.3 and SIGNOFF OPEN for 1.2 on exactly its four pending rows, and
passed all 34 own checks (0 of 38 failed, 3 h 24 min). From a clean clone of
commit 2f9ead6, `signoff run signoff/btb_eco2.toml --release` gave SIGNOFF PASS
(32 passed, faults 2 of 2, record 19 of 19). Details in doc/release.rst,
Release runs of 1.3. The 900 MHz power and drop are from commit a8ca735 (`make
eco2-power-900`), and the simulator findings below from commit c31f65c. The
landing test passed 19 of 19 in 14 minutes 30 seconds (commit a8ca735).

Open (details in doc/release.rst and the integration guide):

- Release 1.2 is not signed off (its four rows in `signoff/pending`); 1.3
  replaces it.
- The margin at 1.0 GHz (+56.7 ps) stops at the `upd_valid` path into the
  queue's input clock gate.
- Sign-off runs the bench in Verilator 5.046, which misses an edge of `clk`
  where a process woken by a delay then waits on it (`make sim-edges-signoff`
  fails; the project's simulator passes `make sim-edges`). The released runs
  `reclaim` and `reset_transfer` at 1.111 ns and 1.3's 10.05 ns runs at 1.0 ns
  pass there with 1 to 12 edges missing, and the `ring` run at 10.05 ns fails
  there, so it is not among sign-off's runs. All of them pass in the project's
  simulator with no edge missing: `make bench-sim`, the stand-in, runs every
  bench run of 1.0, 1.1 and 1.3 there (112 of 112, run record Simulator edges).
  No sign-off verdict changes.
- Two surviving mutants; typical-only memory views; IR fed at the block pins;
  DRC on a sample of windows; the north banks' memory lead; 32 global-route
  edges over reserve; the abstract's obstruction; no OCV derate in the views;
  the locked limits' 96,000 planned cells against the estimate of 48,000.
