# synthesis
SYNTH_RUN := gatesyn tools/synth.tcl
SYNTH_VERSION := gatesyn --version

# place and route; a stage script follows on the command line
PNR_RUN := laypnr -exit
PNR_VERSION := laypnr -version

# simulation; sources and options follow
SIM_RUN := poppy sim
SIM_VERSION := poppy --version

# equivalence of the synthesized netlist with the RTL
EQUIV_RUN := sh tools/eqcheck/run.sh
EQUIV_VERSION := eqcheck --version

# files whose content decides whether synthesis or the equivalence check is redone
SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl
EQUIV_TOOL_FILES := tools/tools.mk tools/eqcheck/run.sh tools/eqcheck/job.yaml

# four-state simulation of the reset sequence
XPROP_RUN := sh tools/xprop.sh

# layout pictures
LAYOUT_VIEW_RUN := openroad -exit

# the bench in the project's simulator, and whether a simulator sees every clock
# edge: the project's simulator and the one that sign-off runs the bench in
BENCH_SIM_RUN := bash tools/bench_sim.sh
SIM_EDGES_RUN := bash tools/sim_edges.sh
SIM_EDGES_PROJECT := poppy
SIM_EDGES_SIGNOFF := verilator

# release 1.5's bench on a gate-level netlist in the project's simulator
NETLIST_BENCH_RUN := bash tools/netlist_bench.sh
