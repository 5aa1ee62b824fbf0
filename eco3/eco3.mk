# ECO 3 (release 1.5), included from the Makefile
#
# Release 1.4's routed database before fill takes one change in the metal and
# via layers: a reclaim's walk steps take turns with branches whenever the
# queue holds any. The final stage, GDS, hand-off views and own checks then run
# as the 1.0 flow's rules with the ECO's folders.

eco3_dir := build/eco3
eco3_src := $(eco3_dir)/src
eco3_patches := eco3/rtl.patch eco3/bench.patch
eco3_design := eco3/design.json
eco3_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(eco3_design)"))["files"]))')
eco3_netlist := $(eco3_dir)/synth/$(top).v
eco3_final := $(eco3_dir)/final
eco3_views := views/eco3

# patched copy: release 1.3's patched sources and clear-stall bench, with the
# sequencer's change and the reclaim_stream run on top
$(eval $(call content_stamp,eco3-src,$(eco3_patches)))

$(eco3_src)/.patched: $(stamps)/eco3-src.sum $(eco2_src)/.patched
	rm -rf $(eco3_src)
	mkdir -p $(eco3_src)
	cp -r $(eco2_src)/rtl $(eco2_src)/model $(eco2_src)/tb $(eco3_src)/
	for patch in $(eco3_patches); do \
	  patch -p1 -s -d $(eco3_src) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco3-src eco3-synth eco3-equivalence eco3-start eco3 eco3-handoff eco3-handoff-views
eco3-src: $(eco3_src)/.patched

# the 1.0 flow's rules with the ECO's folders, timed with the 1.0 GHz constraints
eco3_make = $(MAKE) --no-print-directory stamps=$(eco3_dir)/stamps rtl="$(eco3_rtl)" \
  synth_dir=$(eco3_dir)/synth netlist=$(eco3_netlist) equiv_dir=$(eco3_dir)/equivalence \
  LAYOUT_DIR=$(eco3_dir) LAYOUT_NETLIST=$(eco3_netlist) LAYOUT_SDC=$(grade_sdc) ECO_CHANGES=eco3/edit.tcl \
  final_dir=$(eco3_final) HANDOFF_SIGNOFF=build/signoff/btb_eco3 HANDOFF_VIEWS=$(eco3_views) \
  HANDOFF_CONSTRAINTS=$(grade_sdc_dir) -o $(eco3_dir)/route/$(top).odb -o $(platform)/.made

eco3-synth: eco3-src | $(platform)/.made
	$(eco3_make) synth

eco3-equivalence: eco3-synth
	$(eco3_make) equivalence

# release 1.4's routed database before fill, copied when its content changes
eco3-start: spares-stage
	@mkdir -p $(eco3_dir)/route
	@cmp -s $(spares_dir)/eco/$(top).odb $(eco3_dir)/route/$(top).odb || cp $(spares_dir)/eco/$(top).odb $(eco3_dir)/route/$(top).odb

# release 1.4's final DEF is the frozen start of release 1.5's sign-off
eco3: eco3-synth eco3-start spares
	$(eco3_make) final

eco3-handoff: eco3
	$(eco3_make) handoff

eco3-handoff-views: eco3
	$(eco3_make) handoff-views
	cp $(spares_map) $(eco3_views)/spare_map.csv

# the project's own checks on the 1.5 layout and patched copy
eco3_checks := scan-shift clock-report vt-share check-floorplan-final check-eco handoff-checks
.PHONY: $(addprefix eco3-,$(eco3_checks)) eco3-xprop eco3-bench-configs eco3-bench-900 eco3-timing-900 eco3-power-900
$(addprefix eco3-,$(eco3_checks)): eco3-%: eco3
	$(eco3_make) $*

eco3-xprop: eco3-src
	DESIGN_JSON=$(eco3_design) XPROP_OUT=$(eco3_dir)/xprop $(XPROP_RUN)

# the design description with the core clock at 1.111 ns
.PHONY: eco3-design-900
eco3-design-900:
	@mkdir -p $(eco3_dir)
	python3 -c 'import json, sys; d = json.load(open("$(eco3_design)")); d["clocks"][0]["period_ns"] = d["clocks"][0]["target_ns"] = 1.111; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(eco3_dir)/design_900.json.$$$$ && mv $(eco3_dir)/design_900.json.$$$$ $(eco3_dir)/design_900.json

# the released bench at REGION_ENTRIES 48, 64 and 80, at 1.111 ns
eco3-bench-configs: eco3-src eco3-design-900
	DESIGN_JSON=$(eco3_dir)/design_900.json $(MAKE) --no-print-directory bench_work=build/bench-work-eco3 bench-configs-one-design

# the released bench at 1.111 ns on the RTL and on both netlists, by sign-off's bench and gatesim checks
eco3-bench-900: eco3 eco3-design-900
	signoff run signoff/btb_eco3.toml --only bench,gatesim -D design_json=$(eco3_dir)/design_900.json \
	  --out build/signoff-eco3-bench-900 -j 4 2>&1 | tee build/signoff-eco3-bench-900.log
	tail -1 build/signoff-eco3-bench-900.log | grep -q '^SIGNOFF PARTIAL'

# the spares, untouched by the change, checked on the 1.5 layout against 1.4's map
.PHONY: eco3-check-spares eco3-changes
eco3-check-spares: eco3
	python3 flow/check_spares.py $(eco3_final)/$(top).def $(spares_map) $(spares_plan)

# cell and net changes against release 1.4, and the GDS layers that differ
eco3-changes: eco3
	python3 flow/def_changes.py $(spares_final)/$(top).def $(eco3_final)/$(top).def > $(eco3_dir)/reports/changes.txt
	$(PYTHON_EXE) flow/gds_layer_diff.py $(spares_final)/$(top).gds $(eco3_final)/$(top).gds \
	  $(platform)/KLayout/asap7.lyp > $(eco3_dir)/reports/gds_layers.txt
	tail -1 $(eco3_dir)/reports/changes.txt
	tail -1 $(eco3_dir)/reports/gds_layers.txt

# the same layout timed with release 1.1's 900 MHz constraints and port budgets
eco3-timing-900: eco3
	signoff run signoff/btb_eco1.toml --only timing -D layout=$(eco3_dir) --out build/signoff-eco3-at-900 -j 4 \
	  2>&1 | tee build/signoff-eco3-at-900.log
	tail -1 build/signoff-eco3-at-900.log | grep -q '^SIGNOFF PARTIAL'

# power and drop of the 1.5 layout at 900 MHz, with release 1.1's configuration
eco3-power-900: eco3
	signoff run signoff/btb_eco1.toml --only power,ir -D layout=$(eco3_dir) \
	  --out build/signoff-eco3-power-900 -j 4 2>&1 | tee build/signoff-eco3-power-900.log
	tail -1 build/signoff-eco3-power-900.log | grep -q '^SIGNOFF PARTIAL'

-include eco3/bench.mk

# the clock report judged again on its last logs, and the report with its
# pending row seen to fail when the row is missing or stale
.PHONY: eco3-clock-report-judge eco3-clock-report-pending
eco3-clock-report-judge:
	$(eco3_make) clock-report-judge

eco3-clock-report-pending: eco3
	bash tests/clock_report_pending.sh eco3

# the change is in the metal and via layers alone, and the check fails on a
# planted cell change and on a planted base-layer difference
.PHONY: eco3-metal-only
eco3-metal-only: eco3-changes
	python3 flow/check_metal_only.py $(eco3_dir)/reports/changes.txt $(eco3_dir)/reports/gds_layers.txt
	bash tests/metal_only_faults.sh $(eco3_dir)/reports/changes.txt $(eco3_dir)/reports/gds_layers.txt
