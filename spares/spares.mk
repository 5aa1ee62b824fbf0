# Spare cells (release 1.4), included from the Makefile
#
# Release 1.3's routed database before fill takes groups of spare cells in
# free sites and their tie nets, routed alone while every other wire is held.
# The final stage, GDS and hand-off views then run as the 1.0 flow's rules in
# a second make with the stage's folders. The function and sources are release
# 1.3's.

spares_dir := build/spares
spares_final := $(spares_dir)/final
spares_plan := $(spares_dir)/plan.json
spares_map := $(spares_dir)/reports/spare_map.csv
spares_changes := $(spares_dir)/reports/spare_changes.txt
spares_views := views/spares

spares_make = $(MAKE) --no-print-directory stamps=$(spares_dir)/stamps rtl="$(eco2_rtl)" \
  synth_dir=$(eco2_dir)/synth netlist=$(eco2_netlist) equiv_dir=$(eco2_dir)/equivalence \
  LAYOUT_DIR=$(spares_dir) LAYOUT_NETLIST=$(eco2_netlist) LAYOUT_SDC=$(grade_sdc) final_dir=$(spares_final) \
  HANDOFF_SIGNOFF=build/signoff/btb_spares HANDOFF_VIEWS=$(spares_views) HANDOFF_CONSTRAINTS=$(grade_sdc_dir) \
  -o $(spares_dir)/eco/$(top).odb -o $(platform)/.made

.PHONY: spares-plan spares-stage spares spares-handoff spares-handoff-views

# each kind's radius and the grid pitch, from the kit's Liberty at SS
$(eval $(call content_stamp,spares-plan,spares/plan.py spares/liberty_delay.py flow/platform.sh,$(platform)/.made))

$(spares_plan): $(stamps)/spares-plan.sum
	@mkdir -p $(@D)
	python3 spares/plan.py $(platform) --out $@ --tcl $(spares_dir)/plan.tcl | tee $(spares_dir)/plan.txt

spares-plan: $(spares_plan)

# the stage, redone when its scripts, the settings, the plan or release 1.3's routed database change
spares_stage_files := spares/place.tcl spares/route_ties.tcl spares/load.tcl spares/place_and_route.sh \
  spares/bar_sites.py spares/splice.py flow/settings.tcl $(grade_sdc) tools/tools.mk
$(eval $(call content_stamp,spares-stage,$(spares_stage_files) $(spares_plan) $(eco2_dir)/eco/$(top).odb,$(spares_plan) $(eco2_dir)/eco/$(top).odb))

# the sub-make of the final stage takes this database as it stands
ifneq ($(LAYOUT_DIR),$(spares_dir))
$(spares_dir)/eco/$(top).odb: $(stamps)/spares-stage.sum
	@mkdir -p $(spares_dir)/spares $(spares_dir)/reports
	SPARE_START=$(eco2_dir)/eco/$(top).odb LAYOUT_DIR=$(spares_dir) PLATFORM_DIR=$(wildcard $(platform)) \
	  SDC_FUNC=$(grade_sdc) PNR_RUN="$(PNR_RUN)" bash spares/place_and_route.sh $(spares_dir)
	python3 spares/splice.py $(spares_dir)/spares/placed.def $(spares_dir)/spares/ties.def $(spares_dir)/spares/spliced.def
	LAYOUT_DIR=$(spares_dir) PLATFORM_DIR=$(wildcard $(platform)) SDC_FUNC=$(grade_sdc) \
	  $(PNR_RUN) -log $(spares_dir)/spares/load.log spares/load.tcl
	python3 spares/stage_report.py $(eco2_dir)/reports/eco.txt $(spares_dir)/reports/spares_timing.txt \
	  $(spares_changes) $(spares_dir)/reports/tie_route_drc.rpt > $(spares_dir)/reports/eco.txt
	cat $(spares_dir)/reports/eco.txt
endif

# release 1.3's database before fill, as its own flow leaves it
spares-stage: eco2
	$(MAKE) --no-print-directory $(spares_dir)/eco/$(top).odb

# release 1.3's final DEF is the frozen start of release 1.4's sign-off
spares: spares-stage
	$(spares_make) final

spares-handoff: spares
	$(spares_make) handoff

spares-handoff-views: spares
	$(spares_make) handoff-views
	cp $(spares_map) $(spares_views)/spare_map.csv

# the project's own checks on the 1.4 layout
spares_checks := scan-shift clock-report vt-share check-floorplan-final check-eco handoff-checks
.PHONY: $(addprefix spares-,$(spares_checks)) spares-xprop spares-timing-900 spares-bench-900
$(addprefix spares-,$(spares_checks)): spares-%: spares
	$(spares_make) $*

# the clock report judged again on its last logs
.PHONY: spares-clock-report-judge
spares-clock-report-judge:
	$(spares_make) clock-report-judge

spares-xprop: eco2-src
	DESIGN_JSON=$(eco2_design) XPROP_OUT=$(spares_dir)/xprop $(XPROP_RUN)

# the released bench at 1.111 ns on the RTL and on both netlists, by sign-off's bench and gatesim checks
spares-bench-900: spares eco2-design-900
	signoff run signoff/btb_spares.toml --only bench,gatesim -D design_json=$(eco2_dir)/design_900.json \
	  --out build/signoff-spares-bench-900 -j 4 2>&1 | tee build/signoff-spares-bench-900.log
	tail -1 build/signoff-spares-bench-900.log | grep -q '^SIGNOFF PARTIAL'

# the same layout timed with release 1.1's 900 MHz constraints and port budgets
spares-timing-900: spares
	signoff run signoff/btb_eco1.toml --only timing -D layout=$(spares_dir) --out build/signoff-spares-at-900 -j 4 \
	  2>&1 | tee build/signoff-spares-at-900.log
	tail -1 build/signoff-spares-at-900.log | grep -q '^SIGNOFF PARTIAL'

# power and drop at 900 MHz, as for release 1.3
.PHONY: spares-power-900
spares-power-900: spares
	signoff run signoff/btb_eco1.toml --only power,ir -D layout=$(spares_dir) \
	  --out build/signoff-spares-power-900 -j 4 2>&1 | tee build/signoff-spares-power-900.log
	tail -1 build/signoff-spares-power-900.log | grep -q '^SIGNOFF PARTIAL'

# spares tied, outputs open, and every logic cell within each kind's radius
.PHONY: spares-check spares-changes spares-compare
spares-check: spares
	python3 flow/check_spares.py $(spares_final)/$(top).def $(spares_map) $(spares_plan)

# cell and net changes against release 1.3
spares-changes: spares
	python3 flow/def_changes.py $(eco2_final)/$(top).def $(spares_final)/$(top).def > $(spares_dir)/reports/changes.txt
	tail -1 $(spares_dir)/reports/changes.txt

# the 1.4 GDS against 1.3's, judged by the change list: base layers only in the
# row gaps that took a spare, metal only there and on the tie nets
spares_compare = $(PYTHON_EXE) flow/gds_spare_compare.py $(eco2_final)/$(top).gds $(spares_final)/$(top).gds \
  $(eco2_dir)/eco/$(top).def $(eco2_final)/$(top).def $(spares_final)/$(top).def $(spares_map) $(spares_changes) \
  $(platform)/lef $(platform)/KLayout/asap7.lyp
spares-compare: spares
	$(spares_compare) | tee $(spares_dir)/reports/gds_compare.txt

# setup endpoints that each kind can serve at its radius, at 1.0 GHz and with 1.1's 900 MHz constraints
.PHONY: spares-endpoints
spares-endpoints: spares
	for clock in 1ghz 900; do \
	  sdc=constraints/btb_func.sdc; [ $$clock = 1ghz ] && sdc=$(grade_sdc); \
	  LAYOUT_DIR=$(spares_dir) PLATFORM_DIR=$(wildcard $(platform)) SDC_FUNC=$$sdc ENDPOINT_LABEL=$$clock \
	    $(PNR_RUN) -log $(spares_dir)/reports/endpoints.$$clock.log spares/endpoints.tcl || exit 1; \
	done
	grep -h '^endpoints' $(spares_dir)/reports/endpoints.1ghz.log $(spares_dir)/reports/endpoints.900.log
