# Jararaca-BTB

Jararaca-BTB is the region-compressed branch target buffer of the CPU core. It
holds 16,384 taken branches in eight ways by 2,048 sets as 32-bit entries, and
keeps the upper target bits once in a region table of 80 entries with exact
reference counts. It answers one lookup per cycle with a 48-bit predicted target
five cycles after the fetch address is sampled, and learns from resolved
branches over a valid/ready port with a 16-entry queue. A configuration ring on
its own 100 MHz clock reads the status and the region table and requests a
clear. The block is built in ASAP7 at 900 MHz as one flat layout of standard
cells and 17 SRAM macros (sixteen `fakeram_256x128` for the data array, one
`fakeram_256x64` for the pseudo-LRU state). Release 1.1 adds the ring register
`DISABLE`, which turns predictions or learning off for debug, as a functional
ECO on the routed 1.0 database. Release 1.2 is the 1.0 GHz speed grade for the
server part: release 1.1's layout after a post-route timing ECO.

**Release 1.0.** The 1.0 figures below are from the layout of commit 8bbfda9,
judged by the whole sign-off run recorded at commit c4e299e (`signoff run
signoff/btb.toml --record`, [runs/signoff.csv](runs/signoff.csv)) and by the
project's own scripts on the same layout. From clean clones of commit cb31274,
`make signoff` and `signoff run signoff/btb.toml --release` both gave SIGNOFF PASS
(31 passed at release) and the landing test passed; see
[doc/release.rst](doc/release.rst).

**Release 1.1.** The 1.1 figures are from the ECO layout that commit 9511dc2
builds (`make eco1`: the patches and edit script in [eco/](eco/README.rst) on
the 1.0 database), judged by the whole sign-off run of `signoff/btb_eco1.toml`
recorded at commit c5c07f6 (31 passed, its fault caught, the `[frozen]` table
and the ECO's goals met), with the bench and model patches of commit 5b2e711,
and by the project's own scripts on the same layout. A clean clone rebuilt both
final DEFs to the md5 sums of `views/MANIFEST` and `views/eco1/MANIFEST`.

**Release 1.2.** The 1.2 figures are from the layout that commit 189d471
builds (`make 1ghz`: the timing ECO in [grade/](grade/README.rst) on a copy of
the routed 1.1 database; commit 59711f5 and later rebuild the same final DEF),
judged by the whole sign-off run `signoff run signoff/btb_1ghz.toml --record`
(configuration of commit 34e7d85, rows in `runs/signoff.csv`), and by the
project's own scripts on the same layout. **Release 1.2 is not signed off**:
that run gave SIGNOFF OPEN, with every timing, layout, deck and logic check
passed, and the locked bench's `saturate` run failing at 1.0 ns on a counter of
the 1.1 function (see Open below).

![Routed layout](doc/layout.png)

## Targets and results

SRAM timing and power rest on the typical-only memory views, so the figures that
involve the memories are estimates.

| Target (specification) | Limit | 1.0 (layout 8bbfda9) | 1.1 (ECO layout, 9511dc2) | 1.2 (1.0 GHz grade, 189d471) | Source |
|---|---|---|---|---|---|
| Core clock, slow corner SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.111 ns (1.0, 1.1); 1.000 ns (1.2) | setup slack +112.2 ps | +112.2 ps | +56.6 ps at 1.000 ns; +167.7 ps with the 1.1 constraints | sign-off `slack` |
| Hold, fast corner FF, 10 ps hold uncertainty | 0 ns | hold slack +12.9 ps (both modes) | +12.9 ps (both modes) | +12.9 ps (both modes) | sign-off `slack` |
| Modes | func and shift | both timed at SS, TT and FF, all pass | the same | the same | sign-off `slack` |
| Insertion delay of `clk` | 350 ps | 310.3 ps (SS), 243.8 ps (TT), 209.9 ps (FF) | 310.7, 244.1, 210.2 ps | 310.7, 244.1, 210.2 ps (1.1's tree) | `make clock-report`, `eco1-` and `1ghz-clock-report` |
| Clock skew of `clk`, held words included | 80 ps | 66.3 ps (SS), 50.3 ps (TT), 43.9 ps (FF); sign-off 64.6 ps (SS) | 65.7, 50.4, 44.2 ps; sign-off 64.2 ps | 65.7, 50.4, 44.2 ps; sign-off 64.1 ps | own clock report, sign-off `clocks` |
| Port registers from the mean clock arrival | 45 ps (plan), 55 ps (sign-off) | 25.3 ps (own script, SS), 25.7 ps (sign-off) | 24.4 ps, sign-off 25.9 ps | 24.5 ps, sign-off 25.9 ps | own clock report, sign-off `clocks` |
| Port budgets: fetch in 500 ps, prediction out 555 ps, update 610 ps, ring 4 ns | as stated | met, ports timed from the mean arrival | met | met, the same picoseconds at 1.000 ns | sign-off `sdc`, `slack` |
| Crossings and resets bounded | one core period | 1.111 ns | 1.111 ns | 1.0 ns, on the crossing registers' pins | sign-off `exceptions` |
| SLVT share of cells | 32% | 1.44% (606 of 42,097) | 1.44% (606 of 42,128) | 1.63% (685 of 42,128) | `make vt-share`, `1ghz-vt-share` |
| Outline | 1.5:1 at 54%, die 55,931.2 um2 | core 283.392 x 190.080 um (1.491:1), die 287.712 x 194.400 um = 55,931.2 um2 | unchanged (sign-off `frozen`) | unchanged (sign-off `frozen`, `goals`) | `make check-floorplan`, sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power | met | met | met | sign-off `routing`, `make check-floorplan-final` |
| Static IR drop per rail | 3% | 0.57% (4.0 mV), fed at the block's M9 supply pins | 0.57% (4.0 mV), the same feed | 0.64% (4.46 mV) at 1.0 GHz, the same feed | sign-off `ir` |
| Power | none | 70.9 mW with every 256x128 macro charged 4 mW; about 18 mW on the workload (see below) | 70.9 mW, the same basis | 78.7 mW with every 256x128 macro charged 4.44 mW (the same energy per read at 1.0 GHz); about 19.3 mW on the workload | sign-off `power`, integration guide |
| Pins: fetch and prediction north, updates east, ring west, clock at the south-west corner | as stated | met | unchanged (sign-off `frozen`) | unchanged (sign-off `frozen`) | `make check-floorplan` |
| Lookup latency | 5 cycles | 5 | 5 | 5, bench at 1.000 ns | testbench, `FIGURE lookup_latency_cycles` |
| Capacity | 16,384 entries | 16,384 | 16,384 | 16,384 | testbench, `FIGURE capacity_entries` |
| Throughput | 1 lookup a cycle | 1,000 lookups per 1,000 cycles | 1,000 | 1,000 | testbench, `FIGURE lookups_per_kcycle` |
| Cells | about 48,000 placed (statement of work) | 34,482 synthesized, 42,097 in the final layout (taps and fill aside), 2,989 of them hold cells | 34,511 synthesized (patched copy), 42,128 in the final layout, 31 added by the ECO | 42,128, 144 of them changed in place by the timing ECO | synthesis, `make final-report`, sign-off `frozen` |
| ECO goals (1.1, 1.2) | 1.1: cells added 26 to 34, removed 0, nets rerouted at most 70; 1.2: added, removed and moved 0, resized 130 to 160, nets rerouted at most 60 | | 31, 0, 59; no 1.0 cell resized or moved | 0, 0, 0, 144, 37; ports, pins, outline, placement, clock tree and logic kept | sign-off `frozen`, `goals` |
| Scan | full scan, 16 chains | 8,631 flip-flops on 15 core chains of 568 or 569 and one ring chain of 101, shift simulated | 8,635: chain 1 of 572, ring chain of 102, shift simulated | 1.1's chains, shift simulated | `make scan-shift`, `eco1-` and `1ghz-scan-shift` |
| DRC, LVS | no class beyond a stock block's | pass; the DRC deck ran on a sample of 116 of the die's 580 windows | pass, on the same sample | pass, on the same sample | sign-off `drc`, `lvs` |
| Bench | every run passes | 12 of 12 | 12 of 12 | 11 of 12 at 1.000 ns: `saturate` fails (open) | sign-off `bench`, `gatesim` |
| Mutants, coverage | sign-off bars | 28 of 30 and 20 of 20 caught; 100% of lines and branches | 28 of 30 and 20 of 20 on the patched copy; 100% | not measured at 1.000 ns (open); 1.1's figures are for the same RTL | sign-off `mutants`, `coverage` |

The sign-off power figure charges every `fakeram_256x128` its full 4 mW
budget, as if it were read in every cycle, so 66.6 mW of the 70.9 mW is the
macros. The setting is kept so that the IR check sees the largest current. On
the testbench's workload (a lookup in every cycle, an update in one cycle of
eight), with the two macros of a bank read per lookup and the others idle at
0.2 mW, the block draws about 18 mW. The derivation is in the integration guide,
section Power.

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, lookup and update behaviour, clear, resets, state after reset, ring protocol |
| [doc/memory_map.rst](doc/memory_map.rst) | Rebanked memory map on the 256x128 macros and the macro accesses of each operation |
| [doc/ring_registers.rst](doc/ring_registers.rst) | Ring register map |
| [doc/plan.rst](doc/plan.rst) | Implementation plan: units, pipeline, clocking, floorplan, clock tree, budgets |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/testbench.rst](doc/testbench.rst) | The testbench, its white-box checks and the two mutants that no port shows |
| [doc/integration.rst](doc/integration.rst) | Integration guide: pins, supplies, clocks, budgets, resets, ring, scan, power, hand-off views, known weaknesses |
| [doc/release.rst](doc/release.rst) | Releases 1.0, 1.1 and 1.2: views and checksums, what was run and what was not |
| [eco/README.rst](eco/README.rst) | ECO 1 (release 1.1): the RTL change, the edits on the database, new paths, scan, clock and crossing |
| [grade/README.rst](grade/README.rst) | The 1.0 GHz speed grade (release 1.2): constraints and the timing ECO |
| [runs/](runs/README.rst) | Table of runs and a record of each run that decided something |
| [tools/](tools/README.rst) | The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs |

## Building

The project needs the installed sign-off command `signoff`, the ASAP7 platform
in `$FLOW_HOME/platforms/asap7`, OpenROAD, Verilator, Yosys and KLayout, and the
tools named in [tools/README.rst](tools/README.rst). `build/` holds every
generated file; make it a link to a scratch folder before the first run.

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist `build/btb/synth/btb.v` |
| `make place` | Floorplan, power grid, scan insertion and placement |
| `make final` | Clock tree, routing, post-route repair (`eco`), fill, final DEF and GDS in `build/btb/final/` |
| `make eco ECO_CHANGES="a.tcl b.tcl"` | The post-route stage with a list of edits applied before its repair; `make check-eco` checks its report |
| `make handoff` | GDS, LEF, Liberty for each corner and mode, netlist, SPEF and SDC in `build/btb/handoff/`; `make handoff-views` refreshes `views/`, `make handoff-checks` checks them |
| `make eco1` | Release 1.1: patched copy in `build/eco1/src`, its synthesis, the edit script on the 1.0 database, fill and GDS in `build/eco1/final/` |
| `make eco1-handoff`, `make eco1-handoff-views` | The 1.1 views in `build/eco1/handoff/`, and their committed copies in `views/eco1/` |
| `make 1ghz` | Release 1.2: a copy of the routed 1.1 database, the timing ECO with the constraints of `constraints/1ghz`, fill and GDS in `build/1ghz/final/`; its change list is `build/1ghz/reports/timing_eco_changes.txt` |
| `make 1ghz-handoff`, `make 1ghz-handoff-views` | The 1.2 views in `build/1ghz/handoff/`, and their committed copies in `views/1ghz/` |
| `make 1ghz-paths` | The flavour mix of the near-critical paths of a sign-off run (`PATHS_SIGNOFF`), for `grade/paths.py` |
| `make signoff` | Rebuilds the three releases to GDS, runs `signoff run` on `signoff/btb.toml`, `signoff/btb_eco1.toml` and `signoff/btb_1ghz.toml` one after the other, and the project's own checks on the three layouts (1.0: scan shift, four-state run, clock report, SLVT share, floorplan placed and final, ECO report, hand-off checks, bench at three sizes; 1.1 and 1.2: the same on their layouts and patched copy) |
| `make bench-configs` | Every bench run, white-box checks on, at `REGION_ENTRIES` 48, 64 and 80, for 1.0 and for the patched copy |
| `make hold-report` | Hold cells by the endpoints that they delay |
| `bash .ci/run` | The landing test (below) |

Each stage is redone when the content of one of its inputs changes.

The landing test runs these steps, the first two in order and the rest side by
side. The times below are from a clean clone with an empty HOME (15 cores,
shared with other runs; commit e6351c9's `.ci/run` on the sources of commit
189d471), 14 min 53 s in all; on commit 97bcf91 the same steps took 11 min 6 s. A step that fails is judged and named at the end; a sign-off run
passes with SIGNOFF PASS, OPEN or PARTIAL.

| Level | Step | Time (s) |
|---|---|---|
| all | Tools present | 1 |
| 1.1 | Patch through synthesis (`make eco1-synth`) | 7 |
| 1.0 | Sign-off on sources (lock, design, bench, coverage, mutants) | 670 |
| 1.0 | Flow through global placement, with its checks (`make ci-place`) | 32 |
| 1.0 | Scan stitching and detailed placement (`make place`) | 8 |
| 1.0 | Equivalence of the placed netlist (`make equivalence-placed`) | 13 |
| 1.0 | Early sign-off on the placed layout | 122 |
| 1.0 | Floorplan and scan targets (`make check-floorplan`) | 3 |
| 1.0 | Four-state run after reset (`make xprop`) | 1 |
| 1.1 | Sign-off on sources (lock, design, bench) | 647 |
| 1.1 | Early sign-off on the synthesized netlist | 69 |
| 1.2 | Sign-off on sources (lock, design, bench at 1.000 ns) | 642 |
| 1.2 | Early sign-off on the synthesized netlist | 68 |
| 1.0, 1.1 | Bench at `REGION_ENTRIES` 48, 64 and 80 (`make bench-configs`) | 885 |

`make signoff` runs outside CI. From a clean clone of commit 97bcf91 it took 140
minutes: the three layouts and their views in 9, the sign-off of 1.0 in 28, of
1.1 in 45 and of 1.2 in 30 (one after the other, on a shared machine), then the
own checks of every level in 31, most of it the bench at three sizes.

## Status

The RTL is frozen at commit 6e3fb34 with the outline above. After the freeze an
RTL change needs a reason from a report, a review or a failing test, given in its
commit. Release 1.1's change is a patch in `eco/` on a copy, so the 1.0 RTL,
constraints and layout scripts are unchanged.

Release 1.2 (speed grade), on the layout of commit 189d471; not signed off:

- The grade's constraints (`constraints/1ghz`, by clock and interface as 1.0's)
  clock `clk` at 1.000 ns, keep the port budgets in picoseconds and bound the
  resets and ring crossings to 1.0 ns, naming the crossing registers' pins; no
  1.0 or 1.1 stamp, hand-off rule or view reads them.
- Before any edit, release 1.1's layout timed at 1.0 GHz met every class with
  +1.2 ps of setup at SS, six endpoints within 25 ps and twelve within 50 ps
  ([runs/1ghz_paths_before.rst](runs/1ghz_paths_before.rst)). The timing ECO
  changed 144 cells in place to faster flavours (121 swaps, 23 same-width
  sizes), added, moved and removed none, and routed 53 nets again: setup +56.6
  ps at SS, hold +12.9 ps at FF in both modes, no endpoint within 50 ps, SLVT
  1.63%, leakage up about 1 uW ([runs/12_speed_grade.rst](runs/12_speed_grade.rst)).
  The margin stops at the path from `upd_valid` into the queue's input clock
  gate: its five cells are SLVT and the gate, a clock-tree cell, is clocked 92
  ps before the registers' mean.
- `signoff run signoff/btb_1ghz.toml --record`: SIGNOFF OPEN, 27 checks passed,
  with frozen (ports, pins, pin order, outline, placement, clock tree and logic
  against the 1.1 final DEF, 0 changes each), the ECO's goals, rebuilt views and
  the fault `grade_slvt_swap`. Open: the items below.
- The 1.2 layout also passes every timing check with release 1.1's 900 MHz
  constraints (setup +167.7 ps), so its GDS serves both parts.
- Own checks on the grade's layout pass: scan shift, four-state run, clock
  report, SLVT share, floorplan and scan targets, ECO report, hand-off views
  (committed in `views/1ghz/`).
- From a clean clone of commit 97bcf91, `make signoff` rebuilt the three final
  DEFs to their manifests' md5 sums, gave SIGNOFF PASS for 1.0 (31 passed) and
  1.1 (32 passed) and SIGNOFF OPEN for 1.2 (28 passed, the four open items), and
  all 23 own checks passed on the three layouts, the 1.1 hand-off SPEF check
  that had failed at release 1.1 included, in 140 minutes. The `--release` run
  of 1.2 failed on the same four items only, as a release run must while they
  are open ([doc/release.rst](doc/release.rst), section Release 1.2).
- The landing test runs the three levels side by side: 14 steps passed in 11
  minutes on a clean clone of commit 97bcf91 with an empty HOME.

Closed in release 1.1, on the ECO layout of commit 9511dc2:

- `signoff run signoff/btb_eco1.toml --record` gives SIGNOFF PASS (31 checks
  passed; antenna, levels and record not applicable), with `[frozen]` keeping
  ports, pins, pin order, outline, placement and clock tree against the 1.0 final
  DEF (the four new registers excepted as clock sinks), and the ECO's goals met: 31
  cells added, none removed, resized or moved, 59 nets rerouted. Setup and hold in
  both modes equal 1.0's to within 0.7 ps ([runs/11_eco1_disable.rst](runs/11_eco1_disable.rst)).
- The change was reviewed before its RTL patch; the six findings, their fixes and
  tests are ECO-1 to ECO-6 in the design review. The specification gives the cycle
  from which a write applies to predictions and to branches, with the freedom seen
  at the ports.
- The bench covers each bit alone and both, the cycles around the write edge
  (exactly in the white-box build), resets and clears while a bit is set,
  read-back, reserved bits, and dropped branches counted nowhere; it passes on the
  patched copy at `REGION_ENTRIES` 48, 64 and 80, with coverage at 100% and the same
  two survivors as 1.0. The fault `eco1_prediction_tied` is caught.
- Own checks on the ECO layout pass: scan shift (chain 1 of 572, ring chain of
  102), four-state run of the patched copy, clock report, SLVT share, floorplan and
  scan targets, ECO report, and the 1.1 views, committed in `views/eco1/`.
- From clean clones of commit 5ca41fe, `signoff run signoff/btb_eco1.toml
  --release` gave SIGNOFF PASS (32 passed, record 19 of 19), both final DEFs were
  rebuilt to their manifests' md5 sums, and the landing test passed 10 of 10 in 30
  minutes on a shared machine (commit 22a2398).

Closed in release 1.0, on the layout of commit 8bbfda9:

- `signoff run signoff/btb.toml --record` gives SIGNOFF PASS (30 checks passed;
  frozen, antenna, levels and record not applicable), with the die-area goal met
  and the committed hand-off views equal to a rebuild (`rebuilt`). From a clean
  clone, `make signoff` passed with every own check, and `--release` passed with all
  nine faults caught and the figures within 2% of the record.
- Hold is fixed at its cause ([runs/08_hold_at_cause.rst](runs/08_hold_at_cause.rst)):
  scan chains ordered by clock arrival after the tree, memory pairs fed at a target
  lead, the held words' clocks delayed within the skew limit, and hold repaired to
  its final 12 ps margin only on the extracted routes. Hold cells fell from 7,756 to
  2,989 and the block from 46,818 to 42,097 cells, with setup at +112.2 ps and hold
  at +12.9 ps.
- A post-route ECO stage (`flow/eco.tcl`) repairs setup and hold at SS and FF on the
  extracted routes, legalizes only new cells, reroutes the touched nets, takes a list
  of changes and writes a before-and-after report that `make check-eco` judges.
- The worst paths of each class and the congestion reading are in
  [runs/09_worst_paths.rst](runs/09_worst_paths.rst). A 2 um halo on the memories'
  pin sides cut the global route's edges over reserve from 78 to 32.
- The project's own checks pass: the scan shift through all 16 chains, the
  four-state run, the clock measurement (counting the same 170 port registers as
  sign-off), the SLVT share, the floorplan and scan targets, the ECO report, the
  hand-off views (abstract, timing views, SPEF equal to sign-off's extraction,
  netlist proved against the RTL) and the bench at `REGION_ENTRIES` 48, 64 and 80.
  Each has a bad input in `tests/cases/` that sign-off's faults check plants.
- The testbench checks counter saturation, the versions that a prediction may see
  under contention, and, in its white-box runs, every macro enable in every cycle
  and the state after each reset.

Open and known weaknesses (all releases unless stated):

- Release 1.2 is not signed off. The locked bench's `saturate` run fails at
  1.000 ns (`LOOKUP_STALLS` 7, 6 stall cycles seen), on RTL and on both netlists,
  so coverage and mutants can't be measured at that period; the four items stand
  in `signoff/pending`. The cause is in the counter of every release, not in
  timing: the RTL counts a stall pulse issued in the cycle in which a
  ring-requested clear starts, where the ports show the clear and no stall. At
  1.000 ns the ring clock keeps one phase and the run meets that cycle every
  time; at 1.111 ns it does not. Gating the stall event with the clear passed
  every run in a scratch copy, but is a functional change, which the grade may
  not make; it needs a functional ECO (run record of the speed grade).
- Release 1.2's margin at SS (+56.6 ps) is bound by the `upd_valid` path into
  the queue's input clock gate; more needs an RTL change (a register ahead of
  the gate's enable) or a wider update budget.
- At 1.000 ns the bench simulates the ring crossings at one phase only.
- The ECO's edits were written by hand from the RTL patch. Their proof is the
  equivalence of the final netlist with the patched RTL and the bench on that
  netlist; no tool derived them.
- The stage's repair holds every 1.0 net and cell. Left free, it added about a
  thousand hold buffers on 1.0 scan paths that met hold at sign-off, because it
  times on the global route's estimate (ECO 1 run record).

- The locked limits give a planned size of 96,000 cells, where the statement of work
  estimates 48,000. The figure only bounds the synthesized netlist (1.5 times), so no
  pending row can stand for it. The plan now gives the measured 42,100.
- Two mutants survive sign-off (a queue entry's clock-gate reset term, and one
  macro's chip enable stuck at 1). No port shows either in any cycle; the four-state
  run and the white-box bench catch them ([doc/testbench.rst](doc/testbench.rst)).
- The memories have typical-only timing and power views, so every figure that
  involves them is an estimate. The IR drop is fed at the block's own M9 supply pins,
  so the top's grid adds its drop to the 0.57% measured here.
- Sign-off's DRC deck runs on a sample of 116 of the 580 windows of the die; the
  rest was checked only by the router's own rules. The top's DRC must cover the block.
- The north banks' memories lead the registers by 32 to 34 ps at SS, short of the
  planned 70 ps, so 830 hold cells remain on their write data; 1,881 more sit on scan
  hops that the 12 ps margin catches.
- 32 gcell edges stay one track over the global router's reserve beside the south
  memories' pin columns; detailed routing closes with no marker.
- The hand-off abstract obstructs M1 to M7 over the whole block, edge pins included,
  and the timing views carry no OCV derate in their delay arcs (integration guide,
  Limits of the views).
- The prediction check leaves free only the cycle in which an update becomes
  visible within the specification's bounds. All six status counters are saturated
  only by `make bench-configs`; sign-off's own run saturates one.
