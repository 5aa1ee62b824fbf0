# ECO 2 (release 1.3), included from the Makefile

eco2_dir := build/eco2
eco2_src := $(eco2_dir)/src
eco2_patches := eco2/rtl.patch eco2/bench.patch
eco2_design := eco2/design.json
eco2_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(eco2_design)"))["files"]))')
eco2_netlist := $(eco2_dir)/synth/$(top).v
eco2_final := $(eco2_dir)/final

# patched copy
# Release 1.1's patched sources are copied, and the clear-stall bench starts as
# a copy of the released bench, which itself stays as released.
$(eval $(call content_stamp,eco2-src,$(rtl) model/btb_model.sv $(wildcard tb/*.sv tb/*.py tb/macros/*.v tb/cells/*.v) $(wildcard $(eco_patches) $(eco2_patches))))

$(eco2_src)/.patched: $(stamps)/eco2-src.sum $(eco_src)/.patched
	rm -rf $(eco2_src)
	mkdir -p $(eco2_src)
	cp -r $(eco_src)/rtl $(eco_src)/model $(eco_src)/tb $(eco2_src)/
	cp $(eco2_src)/tb/btb_tb.sv $(eco2_src)/tb/btb_clear_tb.sv
	for patch in $(wildcard $(eco2_patches)); do \
	  patch -p1 -s -d $(eco2_src) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco2-src eco2-synth eco2-equivalence eco2-start eco2 eco2-handoff eco2-handoff-views
eco2-src: $(eco2_src)/.patched

# Release 1.2's flow rules with the ECO's folders. The layout is timed with
# the 1.0 GHz constraints, and the route stage and platform are taken as they are.
eco2_make = $(MAKE) --no-print-directory stamps=$(eco2_dir)/stamps rtl="$(eco2_rtl)" \
  synth_dir=$(eco2_dir)/synth netlist=$(eco2_netlist) equiv_dir=$(eco2_dir)/equivalence \
  LAYOUT_DIR=$(eco2_dir) LAYOUT_NETLIST=$(eco2_netlist) LAYOUT_SDC=$(grade_sdc) ECO_CHANGES=eco2/edit.tcl \
  final_dir=$(eco2_final) HANDOFF_SIGNOFF=build/signoff/btb_eco2 HANDOFF_VIEWS=views/eco2 \
  HANDOFF_CONSTRAINTS=$(grade_sdc_dir) -o $(eco2_dir)/route/$(top).odb -o $(platform)/.made

eco2-synth: eco2-src | $(platform)/.made
	$(eco2_make) synth

eco2-equivalence: eco2-synth
	$(eco2_make) equivalence

# the routed release 1.2 database after its timing ECO, copied when its content changes
eco2-start: 1ghz-eco
	@mkdir -p $(eco2_dir)/route
	@cmp -s $(grade_dir)/eco/$(top).odb $(eco2_dir)/route/$(top).odb || cp $(grade_dir)/eco/$(top).odb $(eco2_dir)/route/$(top).odb

# release 1.2's final DEF is the frozen start of release 1.3's sign-off
eco2: eco2-synth eco2-start 1ghz
	$(eco2_make) final

eco2-handoff: eco2
	$(eco2_make) handoff

eco2-handoff-views: eco2
	$(eco2_make) handoff-views

# the project's own checks on the ECO's layout and patched copy
eco2_checks := scan-shift clock-report vt-share check-floorplan-final check-eco handoff-checks
.PHONY: $(addprefix eco2-,$(eco2_checks)) eco2-xprop eco2-bench-configs eco2-timing-900
$(addprefix eco2-,$(eco2_checks)): eco2-%: eco2
	$(eco2_make) $*

# the clock report judged again on its last logs
.PHONY: eco2-clock-report-judge
eco2-clock-report-judge:
	$(eco2_make) clock-report-judge

eco2-xprop: eco2-src
	DESIGN_JSON=$(eco2_design) XPROP_OUT=$(eco2_dir)/xprop $(XPROP_RUN)

# the design description with the core clock at 1.111 ns
.PHONY: eco2-design-900
eco2-design-900:
	@mkdir -p $(eco2_dir)
	python3 -c 'import json, sys; d = json.load(open("$(eco2_design)")); d["clocks"][0]["period_ns"] = d["clocks"][0]["target_ns"] = 1.111; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(eco2_dir)/design_900.json.$$$$ && mv $(eco2_dir)/design_900.json.$$$$ $(eco2_dir)/design_900.json

# the released bench at REGION_ENTRIES 48, 64 and 80, at 1.111 ns
eco2-bench-configs: eco2-src eco2-design-900
	DESIGN_JSON=$(eco2_dir)/design_900.json $(MAKE) --no-print-directory bench_work=build/bench-work-eco2 bench-configs-one-design

# the released bench at 1.111 ns on the RTL and on both netlists, by sign-off's bench and gatesim checks
.PHONY: eco2-bench-900
eco2-bench-900: eco2 eco2-design-900
	signoff run signoff/btb_eco2.toml --only bench,gatesim -D design_json=$(eco2_dir)/design_900.json \
	  --out build/signoff-eco2-bench-900 -j 4 2>&1 | tee build/signoff-eco2-bench-900.log
	tail -1 build/signoff-eco2-bench-900.log | grep -q '^SIGNOFF PARTIAL'

# layers of the GDS in which release 1.3 differs from release 1.2, and the cell and net changes
.PHONY: eco2-changes
eco2-changes: eco2
	python3 flow/def_changes.py $(grade_dir)/final/$(top).def $(eco2_final)/$(top).def > $(eco2_dir)/reports/changes.txt
	$(PYTHON_EXE) flow/gds_layer_diff.py $(grade_dir)/final/$(top).gds $(eco2_final)/$(top).gds \
	  $(platform)/KLayout/asap7.lyp > $(eco2_dir)/reports/gds_layers.txt
	tail -1 $(eco2_dir)/reports/changes.txt
	tail -1 $(eco2_dir)/reports/gds_layers.txt

# slack of the paths through the new gate and from the clear registers, one
# corner a session, on a sign-off run's layout and extraction (NEW_PATHS_RUN)
NEW_PATHS_RUN ?= build/signoff/btb_eco2
.PHONY: eco2-new-paths
eco2-new-paths:
	@mkdir -p $(eco2_dir)/reports
	for corner in SS FF; do \
	  SDC_FUNC=$(grade_sdc) PLATFORM_DIR=$(wildcard $(platform)) NEW_PATHS_RUN=$(NEW_PATHS_RUN) NEW_PATHS_CORNER=$$corner \
	    $(PNR_RUN) -log $(eco2_dir)/reports/new_paths.$(notdir $(NEW_PATHS_RUN)).$$corner.log eco2/new_paths.tcl || exit 1; \
	done
	grep -h '^new paths' $(eco2_dir)/reports/new_paths.$(notdir $(NEW_PATHS_RUN)).*.log

# the same layout timed with release 1.1's 900 MHz constraints and port budgets
eco2-timing-900: eco2
	signoff run signoff/btb_eco1.toml --only timing -D layout=$(eco2_dir) --out build/signoff-eco2-at-900 -j 4 \
	  2>&1 | tee build/signoff-eco2-at-900.log
	tail -1 build/signoff-eco2-at-900.log | grep -q '^SIGNOFF PARTIAL'

# power and drop of the 1.3 layout at 900 MHz: sign-off's power and ir checks of
# release 1.1's configuration (its 900 MHz constraints, workload period and
# memory power) on the 1.3 layout, as eco2-timing-900 times it
.PHONY: eco2-power-900
eco2-power-900: eco2
	signoff run signoff/btb_eco1.toml --only power,ir -D layout=$(eco2_dir) \
	  --out build/signoff-eco2-power-900 -j 4 2>&1 | tee build/signoff-eco2-power-900.log
	tail -1 build/signoff-eco2-power-900.log | grep -q '^SIGNOFF PARTIAL'

-include eco2/bench.mk
