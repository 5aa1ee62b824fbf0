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
`fakeram_256x64` for the pseudo-LRU state).

![Routed layout](doc/layout.png)

## Targets and results

Figures are from the sign-off run at commit 4a600f2 (`signoff run signoff/btb.toml`,
recorded in [runs/signoff.csv](runs/signoff.csv)) and from the project's own scripts on the
same layout. SRAM timing and power rest on the typical-only memory views, so the figures
that involve the memories are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.111 ns | setup slack +0.093 ns | sign-off `slack` |
| Hold, fast corner FF, 10 ps hold uncertainty | 0 ns | hold slack +0.011 ns | sign-off `slack` |
| Modes | func and shift | both timed at SS, TT and FF, all pass | sign-off `slack` |
| Insertion delay of `clk` | 350 ps | 277.9 ps (SS), 220.5 ps (TT), 191.6 ps (FF) | `make clock-report` |
| Clock skew of `clk` | 80 ps | 36.3 ps (SS), 32.5 ps (TT), 32.2 ps (FF) | `make clock-report` |
| Port registers from the mean clock arrival | 45 ps (plan), 55 ps (sign-off) | 16.0 ps (own script, SS), 16.0 ps (sign-off) | `make clock-report`, sign-off `clocks` |
| Port budgets: fetch in 500 ps, prediction out 555 ps, update 610 ps, ring 4 ns | as stated | met, ports timed from the mean arrival | sign-off `sdc`, `slack` |
| SLVT share of cells | 32% | 1.21% (565 of 46,818) | `make vt-share` |
| Outline | 1.5:1 at 54% | core 283.392 x 190.080 um (1.491:1) at 54.0%, die 287.712 x 194.400 um | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power | met | sign-off `routing`, `make check-floorplan-final` |
| Static IR drop per rail | 3% | 0.52% (3.6 mV), fed at the block's M9 supply pins | sign-off `ir` |
| Pins: fetch and prediction north, updates east, ring west, clock at the south-west corner | as stated | met | `make check-floorplan` |
| Lookup latency | 5 cycles | 5 | testbench, `FIGURE lookup_latency_cycles` |
| Capacity | 16,384 entries | 16,384 | testbench, `FIGURE capacity_entries` |
| Throughput | 1 lookup a cycle | 1,000 lookups per 1,000 cycles | testbench, `FIGURE lookups_per_kcycle` |
| Cells | about 48,000 placed | 34,482 synthesized, 46,818 in the final layout (taps and fill aside) | synthesis, flow report |
| Scan | full scan, 16 chains | 8,631 flip-flops on 15 core chains of 568 or 569 and one ring chain of 101, shift simulated | `make scan-shift` |
| DRC, LVS | no class beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Mutants, coverage | sign-off bars | 28 of 30 and 20 of 20 caught; 99.4% of lines and 99.1% of branches (bar 90%) | sign-off `mutants`, `coverage` |

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, lookup and update behaviour, clear, resets, ring protocol |
| [doc/memory_map.rst](doc/memory_map.rst) | Rebanked memory map on the 256x128 macros |
| [doc/ring_registers.rst](doc/ring_registers.rst) | Ring register map |
| [doc/plan.rst](doc/plan.rst) | Implementation plan: units, pipeline, clocking, floorplan, budgets |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration and the hand-off views |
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
| `make final` | Clock tree, routing, fill, final DEF and GDS in `build/btb/final/` |
| `make handoff` | GDS, LEF, Liberty for each corner and mode, netlist, SPEF and SDC in `build/btb/handoff/` |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/btb.toml` and the project's own checks |
| `bash .ci/run` | The landing test: sign-off on the sources (lock, design, bench, coverage, mutants), the flow through placement with its checks, the equivalence proof of the placed netlist, early sign-off on the placed layout, the floorplan and scan check and the four-state run |

Each stage is redone when the content of one of its inputs changes.

## Status

The RTL is frozen at commit 6e3fb34 with the outline above (core 283.392 x
190.080 um, die 287.712 x 194.400 um, 54% utilization at the floorplan). After the
freeze an RTL change needs a reason from a report, a review or a failing test, given
in its commit.

Closed, on the layout of commit 4a600f2:

- `signoff run signoff/btb.toml` gives SIGNOFF PASS in both modes at every corner
  (28 checks passed, five not applicable: frozen, antenna, rebuilt, levels and faults).
  `make signoff` from a clean clone of commit 7dea0ec rebuilt everything to GDS and
  gave SIGNOFF PASS with 29 checks passed (the figures matching runs/signoff.csv) and
  every own check passing.
- The project's own checks pass: the scan shift through all 16 chains
  (`make scan-shift`), the four-state run after reset (`make xprop`), insertion, skew
  and port-register arrival at every corner and mode (`make clock-report`), the SLVT
  share (`make vt-share`), and the floorplan and scan targets on the placed and final
  layouts (`make check-floorplan`, `make check-floorplan-final`). Each was seen to fail
  on a deliberately broken input (records in [runs/](runs/README.rst)).
- The testbench confirms the five-cycle latency, the 16,384-entry capacity and one
  lookup a cycle, and covers every fault of the design review
  ([doc/design_review.rst](doc/design_review.rst)).

Open and known weaknesses:

- The locked limits give a planned size of 96,000 cells, where the statement of work
  estimates 48,000. The figure only bounds the synthesized netlist (1.5 times), which
  it meets at 34,482, and the final layout holds 46,818 cells with `REGION_ENTRIES` at its
  largest allowed value, 80.
- Hold slack at the fast corner is +11.2 ps after repair to a 15 ps margin, for
  7,700 hold cells, most of them on the memories' inputs.
- The memories have typical-only timing and power views, so every figure that
  involves them is an estimate. The IR drop is fed at the block's own M9 supply pins,
  so the top's grid adds its drop to the 0.52% measured here.
- Global routing leaves 78 gcell edges one track over the capacity that it reserves
  for detailed routing, with none over the physical track count. Detailed routing
  closes with no marker.
- Two mutants survive (a queue entry's clock-gate reset term, and one macro's chip
  enable stuck at 1). Neither changes a port in any cycle.
- The project's clock script counts 155 port registers where sign-off counts 170,
  so its port-register figure may leave some out. Sign-off's own figure (16.0 ps)
  passes.
- The testbench's prediction check allows a window of versions of a set under
  contention, counter saturation is not tested, and the 9-bit-tag configuration
  (64 or fewer region entries) is not simulated, since the bench cannot change
  the parameter.
