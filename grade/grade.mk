# Speed grade at 1.0 GHz (release 1.2), included from the Makefile
#
# Release 1.1's routed database is copied and given the timing ECO of
# grade/timing_eco.tcl, timed with the grade's constraints in
# constraints/1ghz. The final stage, the GDS and the hand-off views then run
# as the 1.0 flow's rules in a second make with the grade's folders, so that no
# stamp or view of 1.0 or 1.1 is touched. The function is release 1.1's, so
# the patched copy and its synthesized netlist serve as sources and reference.

grade_dir := build/1ghz
grade_design := grade/design.json
grade_sdc_dir := constraints/1ghz
grade_sdc := $(grade_sdc_dir)/btb_func.sdc

grade_make = $(MAKE) --no-print-directory stamps=$(grade_dir)/stamps rtl="$(eco_rtl)" \
  synth_dir=$(eco_dir)/synth netlist=$(eco_netlist) equiv_dir=$(eco_dir)/equivalence \
  LAYOUT_DIR=$(grade_dir) LAYOUT_NETLIST=$(eco_netlist) LAYOUT_SDC=$(grade_sdc) final_dir=$(grade_dir)/final \
  HANDOFF_SIGNOFF=build/signoff/btb_1ghz HANDOFF_VIEWS=views/1ghz HANDOFF_CONSTRAINTS=$(grade_sdc_dir) \
  -o $(grade_dir)/eco/$(top).odb -o $(platform)/.made

.PHONY: 1ghz 1ghz-start 1ghz-eco 1ghz-handoff 1ghz-handoff-views 1ghz-paths

# the routed release 1.1 database, copied when its content changes
1ghz-start: eco1
	@mkdir -p $(grade_dir)/route
	@cmp -s $(eco_dir)/eco/$(top).odb $(grade_dir)/route/$(top).odb || cp $(eco_dir)/eco/$(top).odb $(grade_dir)/route/$(top).odb

# the timing ECO, redone when its script, the settings, the grade's constraints or the start change
grade_hooks := tools/repair_hooks.tcl
grade_eco_inputs = grade/timing_eco.tcl $(grade_hooks) flow/settings.tcl $(wildcard $(grade_sdc_dir)/*.sdc) tools/tools.mk $(grade_dir)/route/$(top).odb

ifneq ($(LAYOUT_DIR),$(grade_dir))
$(grade_dir)/stamps/timing_eco.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(grade_eco_inputs) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs of the timing ECO changed"; fi

$(grade_dir)/eco/$(top).odb: $(grade_dir)/stamps/timing_eco.sum
	@mkdir -p $(@D)
	NETLIST=$(eco_netlist) SDC_FUNC=$(grade_sdc) LAYOUT_DIR=$(grade_dir) PLATFORM_DIR=$(wildcard $(platform)) GRADE_HOOKS=$(grade_hooks) \
	  $(PNR_RUN) -log $(@D)/timing_eco.log grade/timing_eco.tcl
endif

1ghz-eco: 1ghz-start
	$(MAKE) --no-print-directory $(grade_dir)/eco/$(top).odb

1ghz: 1ghz-eco
	$(grade_make) final

1ghz-handoff: 1ghz
	$(grade_make) handoff

1ghz-handoff-views: 1ghz
	$(grade_make) handoff-views

# the project's own checks on the grade's layout
grade_checks := scan-shift clock-report vt-share check-floorplan-final check-eco handoff-checks
grade_built_checks := $(filter-out vt-share,$(grade_checks))
.PHONY: $(addprefix 1ghz-,$(grade_checks)) 1ghz-xprop
$(addprefix 1ghz-,$(grade_built_checks)): 1ghz-%: 1ghz
	$(grade_make) $*

# the clock report judged again on its last logs
.PHONY: 1ghz-clock-report-judge
1ghz-clock-report-judge:
	$(grade_make) clock-report-judge

# the SLVT share reads the final DEF as it stands, so that a damaged copy is judged and not rebuilt
1ghz-vt-share:
	python3 flow/vt_share.py $(grade_dir)/final/$(top).def

# the four-state run of the locked bench at the grade's period; the function is release 1.1's
1ghz-xprop: eco1-src
	DESIGN_JSON=$(grade_design) XPROP_OUT=$(grade_dir)/xprop $(XPROP_RUN)

# threshold-voltage mix of the near-critical paths of a sign-off run's layout
# (PATHS_SIGNOFF, default the grade's own run), for the record
PATHS_SIGNOFF ?= build/signoff/btb_1ghz
1ghz-paths:
	@mkdir -p $(grade_dir)/reports
	SDC_FUNC=$(grade_sdc) PLATFORM_DIR=$(wildcard $(platform)) PATHS_RUN=$(PATHS_SIGNOFF) \
	  PATHS_OUT=$(grade_dir)/reports/paths.$(notdir $(PATHS_SIGNOFF)).tsv \
	  $(PNR_RUN) -log $(grade_dir)/reports/paths.$(notdir $(PATHS_SIGNOFF)).log grade/paths.tcl
