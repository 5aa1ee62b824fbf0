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

FIGURES_PENDING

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

STATUS_PENDING
