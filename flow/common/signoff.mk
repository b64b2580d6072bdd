# FLAT TIMING
# The whole die in one session a mode and corner, with each tile's netlist and SPEF read under
# its instance. The same script on the top alone, with the tile's Liberty view, gives the
# comparison. With several corners in one session the fast corner takes slow delays, so each
# session loads one.
FLAT_BUILD := $(BUILD)/flat_timing$(GRADE_SUFFIX)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_VIEWS := flat liberty
FLAT_SRAM_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
FLAT_LIBS_SS = $(KIT_SS_LIBS) $(FLAT_SRAM_LIBS)
FLAT_LIBS_FF = $(KIT_FF_LIBS) $(FLAT_SRAM_LIBS)
FLAT_TILE_LIB_SS = $(TILE_VIEWS)/mlsd_tile_slow.lib
FLAT_TILE_LIB_FF = $(TILE_VIEWS)/mlsd_tile_fast.lib

# Netlists and parasitics
# By default those that the sign-off runs of both levels wrote, with the SPEF extracted for each
# corner. FLAT_SOURCE=flow takes the layout flow's final netlist and SPEF instead.
FLAT_SOURCE ?= signoff
FLAT_RESULTS_$(TILE_LEVEL) = $(TILE_RESULTS)
FLAT_RESULTS_$(TOP_FINAL_LEVEL) = $(TOP_FINAL_RESULTS)
flat_netlist_signoff = $(BUILD)/signoff/$(1)/layout/final.v
flat_spef_signoff = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
flat_netlist_flow = $(FLAT_RESULTS_$(1))/6_final.v
flat_spef_flow = $(FLAT_RESULTS_$(1))/6_final.spef
FLAT_TILE_NETLIST ?= $(call flat_netlist_$(FLAT_SOURCE),$(TILE_LEVEL))
FLAT_TOP_NETLIST ?= $(call flat_netlist_$(FLAT_SOURCE),$(TOP_FINAL_LEVEL))
FLAT_TILE_SPEF_SS ?= $(call flat_spef_$(FLAT_SOURCE),$(TILE_LEVEL),SS)
FLAT_TILE_SPEF_FF ?= $(call flat_spef_$(FLAT_SOURCE),$(TILE_LEVEL),FF)
FLAT_TOP_SPEF_SS ?= $(call flat_spef_$(FLAT_SOURCE),$(TOP_FINAL_LEVEL),SS)
FLAT_TOP_SPEF_FF ?= $(call flat_spef_$(FLAT_SOURCE),$(TOP_FINAL_LEVEL),FF)

# $(call flat_timing,VIEW,MODE,CORNER,SDC,REPORT[,OTHER_INPUTS])
flat_timing = FLAT_VIEW=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) \
  TIMING_LIBS="$(FLAT_LIBS_$(3)) $(if $(filter liberty,$(1)),$(FLAT_TILE_LIB_$(3)))" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF_$(3)) \
  REPORT=$(5) FIGURES=$(5:.txt=.tsv) PIN_SLACKS=$(5:.txt=.pins.tsv) $(6) \
  $(LAYOUT_SHELL) scripts/flat_timing.tcl > $(5:.txt=.log) 2>&1

# The list of inputs is written again only when it changes, so that a session runs again when
# it would read other files, not only newer ones.
FLAT_INPUTS := $(FLAT_BUILD)/inputs.txt
FLAT_INPUT_NAMES = $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),\
  $(FLAT_TILE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner)) $(FLAT_LIBS_$(corner)) $(FLAT_TILE_LIB_$(corner)))

.PHONY: flat-input-names
flat-input-names:

$(FLAT_INPUTS): flat-input-names
	@mkdir -p $(FLAT_BUILD)
	@printf '%s\n' $(FLAT_INPUT_NAMES) | cmp -s - $@ || printf '%s\n' $(FLAT_INPUT_NAMES) > $@

# A session that finds a miss leaves its report, which the summary reads. One that ends without
# a verdict is removed, so that it runs again.
define flat_session
$(FLAT_BUILD)/$(1)_$(2)_$(3).txt: scripts/flat_timing.tcl constraints/$(TOP_LEVEL).$(2).sdc $(FLAT_INPUTS) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(3)) \
    $(if $(filter flat,$(1)),$(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF_$(3)),$(FLAT_TILE_LIB_$(3)))
	mkdir -p $(FLAT_BUILD)
	$$(call flat_timing,$(1),$(2),$(3),constraints/$(TOP_LEVEL).$(2).sdc,$$@) \
	  || grep -q '^flat_timing: FAIL' $$@ || (tail -5 $$(@:.txt=.log); rm -f $$@; false)
	tail -1 $$@
endef

$(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(view),$(mode),$(corner))))))

FLAT_SESSIONS := $(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(FLAT_BUILD)/$(view)_$(mode)_$(corner).txt)))

.PHONY: flat-timing flat-timing-bad-inputs
flat-timing: $(FLAT_SESSIONS)
	python3 scripts/flat_timing.py --summary $(FLAT_BUILD)/summary.txt $(FLAT_SESSIONS)

# Bad inputs
# A dsp_clk period 10% short, and a tile SPEF without 20 of its nets. Each must fail.
FLAT_BAD := $(BUILD)/flat_bad_inputs$(GRADE_SUFFIX)
FLAT_SHORT_PERIOD := $(if $(GRADE),817,900)

flat-timing-bad-inputs: scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_SS) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF_SS)
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	sed -e 's/-name dsp_clk -period [0-9]* /-name dsp_clk -period $(FLAT_SHORT_PERIOD) /' $(TOP_FUNC_SDC) > $(FLAT_BAD)/short_period.sdc
	grep -q -- '-name dsp_clk -period $(FLAT_SHORT_PERIOD) ' $(FLAT_BAD)/short_period.sdc
	! $(call flat_timing,flat,func,SS,$(FLAT_BAD)/short_period.sdc,$(FLAT_BAD)/short_period.txt)
	grep -E '^flat_timing: FAIL: .*setup -' $(FLAT_BAD)/short_period.txt
	awk '/^\*D_NET/ { dropped = (++count > 1000 && count <= 1020) } !dropped { print } /^\*END/ { dropped = 0 }' \
	  $(FLAT_TILE_SPEF_SS) > $(FLAT_BAD)/tile_missing_nets.spef
	! $(call flat_timing,flat,func,SS,$(TOP_FUNC_SDC),$(FLAT_BAD)/missing_nets.txt,\
	  TILE_SPEF=$(FLAT_BAD)/tile_missing_nets.spef)
	grep -E '^flat_timing: FAIL: .*unannotated' $(FLAT_BAD)/missing_nets.txt

# TARGETS
# Those of the specification that the sign-off command does not measure, from the final DEFs.
TARGETS_BUILD := $(BUILD)/targets_check$(GRADE_SUFFIX)
TARGETS_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
TARGETS_TILE_FLOORPLAN_DEF ?= $(TILE_RESULTS)/2_1_floorplan.def
TARGETS_TOP_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
TARGETS_POWER ?= $(TOP_FINAL_CONFIG)
TARGETS_PLAN ?= doc/plan.rst

# A speed grade's tile keeps the 1.0 GHz tile's outline in place of the smallest at the target.
TARGETS_TILE_OUTLINE := $(if $(GRADE),127.808x63.904)

# $(call check_targets,POWER,REPORT[,TILE_FLOORPLAN_DEF])
check_targets = python3 scripts/check_targets.py --tile-def $(TARGETS_TILE_DEF) --top-def $(TARGETS_TOP_DEF) \
  --tile-floorplan-def $(or $(3),$(TARGETS_TILE_FLOORPLAN_DEF)) \
  --lefs $(KIT_LEFS) $(TOP_MACRO_LEFS) --power $(1) --plan $(TARGETS_PLAN) --report $(2) \
  $(if $(TARGETS_TILE_OUTLINE),--tile-outline $(TARGETS_TILE_OUTLINE))

.PHONY: targets targets-bad-inputs
targets:
	mkdir -p $(TARGETS_BUILD)
	$(call check_targets,$(TARGETS_POWER),$(TARGETS_BUILD)/targets.txt)

# Bad inputs
# One VDD feed point moved 2 um off its strap, and a tile floorplan with its top row taken out, or
# for a speed grade one whose outline is an M6 track lower
targets-bad-inputs:
	mkdir -p $(TARGETS_BUILD)
ifeq ($(TARGETS_TILE_OUTLINE),)
	awk '/^ROW / { last = NR } { lines[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print lines[n] }' \
	  $(TARGETS_TILE_FLOORPLAN_DEF) > $(TARGETS_BUILD)/row_short.def
	test $$(grep -c '^ROW ' $(TARGETS_BUILD)/row_short.def) -eq $$(( $$(grep -c '^ROW ' $(TARGETS_TILE_FLOORPLAN_DEF)) - 1 ))
	! $(call check_targets,$(TARGETS_POWER),$(TARGETS_BUILD)/row_short.txt,$(TARGETS_BUILD)/row_short.def) > $(TARGETS_BUILD)/row_short.log
	grep -E '^FAIL tile utilization ' $(TARGETS_BUILD)/row_short.txt
else
	awk '/^DIEAREA / { $$8 = $$8 - 576 } { print }' $(TARGETS_TILE_FLOORPLAN_DEF) > $(TARGETS_BUILD)/outline_low.def
	! cmp -s $(TARGETS_TILE_FLOORPLAN_DEF) $(TARGETS_BUILD)/outline_low.def
	! $(call check_targets,$(TARGETS_POWER),$(TARGETS_BUILD)/outline_low.txt,$(TARGETS_BUILD)/outline_low.def) > $(TARGETS_BUILD)/outline_low.log
	grep -E '^FAIL tile outline 127.808 x 63.328 um' $(TARGETS_BUILD)/outline_low.txt
endif
	sed -e 's/\["M9", 7.68, 22.5\]/["M9", 9.68, 22.5]/' $(TARGETS_POWER) > $(TARGETS_BUILD)/moved_point.toml
	grep -q '"M9", 9.68, 22.5' $(TARGETS_BUILD)/moved_point.toml
	! $(call check_targets,$(TARGETS_BUILD)/moved_point.toml,$(TARGETS_BUILD)/moved_point.txt) > $(TARGETS_BUILD)/moved_point.log
	grep -E '^FAIL VDD feed points on the M9 straps of the routed top: .*first one off at \(9.680, 22.500\)' $(TARGETS_BUILD)/moved_point.txt
	grep -E '^targets: [0-9]+ passed, [1-9][0-9]* failed$$' $(TARGETS_BUILD)/moved_point.txt

# POWER GROUPS
# The top's sign-off power split into the tiles (their own run), the SRAMs by their Liberty, the
# SRAMs as planned, which the sign-off command adds on top of that, and the top's own cells.
POWER_BUILD := $(BUILD)/power_groups$(GRADE_SUFFIX)
POWER_TOP_RUN ?= $(BUILD)/signoff/$(TOP_FINAL_LEVEL)
POWER_TILE_RUN ?= $(BUILD)/signoff/$(TILE_LEVEL)
POWER_INSTANCES ?= $(POWER_TOP_RUN)/power/instances.tsv
# The 1.0 GHz top's own cells may draw 0.2 mW more than release 1.1's 11.67 mW (release-3), for
# ERASED_COUNT. The speed grade scales that bound by its clock, to 13.06 mW.
POWER_OWN_AT_MOST ?= $(if $(GRADE),13.06,11.87)

# $(call power_groups,INSTANCES,REPORT)
power_groups = python3 scripts/power_groups.py --top-report $(POWER_TOP_RUN)/report.json \
  --tile-report $(POWER_TILE_RUN)/report.json --instances $(1) \
  --limits signoff/$(TOP_LEVEL).limits.toml --report $(2) $(if $(POWER_OWN_AT_MOST),--own-at-most $(POWER_OWN_AT_MOST))

.PHONY: power-groups power-groups-bad-inputs
power-groups:
	mkdir -p $(POWER_BUILD)
	$(call power_groups,$(POWER_INSTANCES),$(POWER_BUILD)/power_groups.txt)

# Bad inputs
# One clock buffer given a hundred times its power, about 0.5 mW more than the total, and a
# bound on the top's own cells of 1 mW
power-groups-bad-inputs:
	mkdir -p $(POWER_BUILD)
	awk -F '\t' 'BEGIN { OFS = FS } !done && $$1 ~ /^clkbuf/ { $$6 = 100 * $$6; done = 1 } { print }' \
	  $(POWER_INSTANCES) > $(POWER_BUILD)/inflated.tsv
	! cmp -s $(POWER_INSTANCES) $(POWER_BUILD)/inflated.tsv
	! $(call power_groups,$(POWER_BUILD)/inflated.tsv,$(POWER_BUILD)/inflated.txt) > $(POWER_BUILD)/inflated.log
	grep -E '^power_groups: FAIL: total ' $(POWER_BUILD)/inflated.log
	! $(MAKE) --no-print-directory power-groups POWER_OWN_AT_MOST=1.0 > $(POWER_BUILD)/own_bound.log
	grep -E "^power_groups: FAIL: the top's own cells draw [0-9.]+ mW, over 1.00 mW" $(POWER_BUILD)/own_bound.log

# WORST PATHS
# The worst setup path at SS and hold path at FF of each sign-off run and of flat timing, by slack
# across every path group, as an excerpt for the release record. The ECO top's run is read only
# when WORST_PATHS_ECO_RUN names it.
WORST_PATHS_BUILD ?= $(BUILD)/worst_paths$(GRADE_SUFFIX)
WORST_PATHS_OUT ?= $(WORST_PATHS_BUILD)/worst_paths.rst
WORST_PATHS_LABEL ?=
WORST_PATHS_TILE_RUN ?= $(BUILD)/signoff/$(TILE_LEVEL)
WORST_PATHS_TOP_RUN ?= $(BUILD)/signoff/$(if $(GRADE),$(TOP_LEVEL),pam4_mlsd)
WORST_PATHS_ECO_RUN ?=
WORST_PATHS_FLAT ?= $(FLAT_BUILD)
WORST_PATHS_MODES ?= func shift

# $(call worst_paths,TILE_RUN,TOP_RUN,FLAT,REPORT)
worst_paths = python3 scripts/worst_paths.py --label '$(WORST_PATHS_LABEL)' --tile-run $(1) --top-run $(2) \
  $(if $(WORST_PATHS_ECO_RUN),--eco-run $(WORST_PATHS_ECO_RUN)) --flat $(3) --modes $(WORST_PATHS_MODES) --report $(4)

.PHONY: worst-paths worst-paths-bad-inputs
worst-paths:
	@test -n '$(WORST_PATHS_LABEL)' || { echo 'worst_paths: FAIL: WORST_PATHS_LABEL must name the run'; false; }
	$(call worst_paths,$(WORST_PATHS_TILE_RUN),$(WORST_PATHS_TOP_RUN),$(WORST_PATHS_FLAT),$(WORST_PATHS_OUT))

# Bad inputs
# Copies of the sign-off reports with one fault each: the tile's setup report at SS without its
# slack lines, the tile's hold report at FF empty, and the top's setup report at SS cut after its
# first path. The last one is caught only against the run's recorded slack, because the first
# path of the top's report is in the max_delay group, far from the worst. A flat timing folder
# without its reports must fail too.
WORST_PATHS_BAD := $(WORST_PATHS_BUILD)/bad_inputs

# $(call worst_paths_copy,RUN,FOLDER)
worst_paths_copy = mkdir -p $(2) && cd $(1) && cp --parents report.json timing/*/SS/setup.rpt timing/*/FF/hold.rpt $(abspath $(2))

worst-paths-bad-inputs:
	rm -rf $(WORST_PATHS_BAD)
	mkdir -p $(WORST_PATHS_BAD)/no_flat
	$(call worst_paths_copy,$(WORST_PATHS_TILE_RUN),$(WORST_PATHS_BAD)/no_slack/mlsd_tile)
	sed -i '/ slack (/d' $(WORST_PATHS_BAD)/no_slack/mlsd_tile/timing/func/SS/setup.rpt
	! grep -q ' slack (' $(WORST_PATHS_BAD)/no_slack/mlsd_tile/timing/func/SS/setup.rpt
	! $(call worst_paths,$(WORST_PATHS_BAD)/no_slack/mlsd_tile,$(WORST_PATHS_TOP_RUN),$(WORST_PATHS_FLAT),\
	  $(WORST_PATHS_BAD)/no_slack.rst) > $(WORST_PATHS_BAD)/no_slack.log
	grep -E '^worst_paths: FAIL: .*/func/SS/setup.rpt:[0-9]+: the path from .* has 0 slack lines' $(WORST_PATHS_BAD)/no_slack.log
	$(call worst_paths_copy,$(WORST_PATHS_TILE_RUN),$(WORST_PATHS_BAD)/empty/mlsd_tile)
	: > $(WORST_PATHS_BAD)/empty/mlsd_tile/timing/func/FF/hold.rpt
	! $(call worst_paths,$(WORST_PATHS_BAD)/empty/mlsd_tile,$(WORST_PATHS_TOP_RUN),$(WORST_PATHS_FLAT),\
	  $(WORST_PATHS_BAD)/empty.rst) > $(WORST_PATHS_BAD)/empty.log
	grep -E '^worst_paths: FAIL: .*/func/FF/hold.rpt is empty' $(WORST_PATHS_BAD)/empty.log
	$(call worst_paths_copy,$(WORST_PATHS_TOP_RUN),$(WORST_PATHS_BAD)/cut/pam4_mlsd)
	awk '/^Startpoint:/ { count++ } count < 2' $(WORST_PATHS_TOP_RUN)/timing/func/SS/setup.rpt \
	  > $(WORST_PATHS_BAD)/cut/pam4_mlsd/timing/func/SS/setup.rpt
	test $$(grep -c '^Startpoint:' $(WORST_PATHS_BAD)/cut/pam4_mlsd/timing/func/SS/setup.rpt) -eq 1
	! $(call worst_paths,$(WORST_PATHS_TILE_RUN),$(WORST_PATHS_BAD)/cut/pam4_mlsd,$(WORST_PATHS_FLAT),\
	  $(WORST_PATHS_BAD)/cut.rst) > $(WORST_PATHS_BAD)/cut.log
	grep -E '^worst_paths: FAIL: the worst setup path of .*/func/SS/setup.rpt has .* but the run records ' $(WORST_PATHS_BAD)/cut.log
	! $(call worst_paths,$(WORST_PATHS_TILE_RUN),$(WORST_PATHS_TOP_RUN),$(WORST_PATHS_BAD)/no_flat,\
	  $(WORST_PATHS_BAD)/no_flat.rst) > $(WORST_PATHS_BAD)/no_flat.log
	grep -E '^worst_paths: FAIL: cannot read .*/no_flat/flat_func_SS.txt' $(WORST_PATHS_BAD)/no_flat.log

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each with its figures recorded,
# then the project's own checks and the hand-off views. A step that fails does not stop the
# rest. Each level is built by a make of its own, because the top reads the tile's views only
# when they exist as the makefile is read. The layout runs on a fixed thread count, so that
# the run repeats. The top's step also writes the patched model's vectors, which both tops' benches
# read.
# The speed grade's steps end in -1100 and run the same targets with GRADE=1100. The sign-off
# runs of the tops read their tiles' runs, so the tiles' go first. A top's run can take over 20 GB
# at once, and two side by side ran out of 47 GB in release-6, so the tops run one at a time
# unless SIGNOFF_TOP_JOBS says otherwise.
SIGNOFF_BUILDS := build-tile build-top build-tile-1100 build-top-1100
SIGNOFF_TILE_RUNS := signoff-tile signoff-tile-1100
SIGNOFF_TOP_RUNS := signoff-top signoff-top-1100
SIGNOFF_CHECKS := reserved-tracks-tile reserved-tracks-top power-groups flat-timing targets scan-tile scan-top resetx-tile \
  resetx-top handoff bench-phases aim-compare crossing-window
SIGNOFF_GRADE_CHECKS := $(addsuffix -1100,reserved-tracks-tile reserved-tracks-top power-groups flat-timing targets scan-tile \
  scan-top resetx-tile resetx-top handoff abstract bench-phases-netlist crossing-window)
SIGNOFF_STEPS := $(SIGNOFF_BUILDS) $(SIGNOFF_TILE_RUNS) $(SIGNOFF_TOP_RUNS) $(SIGNOFF_CHECKS) $(SIGNOFF_GRADE_CHECKS)
SIGNOFF_LOGS := $(BUILD)/targets_signoff
SIGNOFF_THREADS := 8
SIGNOFF_TOP_JOBS ?= 1

signoff_step_build-tile = $(MAKE) route-tile views-tile THREADS=$(SIGNOFF_THREADS)
signoff_step_build-top = $(MAKE) route-top eco-sources THREADS=$(SIGNOFF_THREADS)
signoff_step_signoff-tile = signoff run signoff/mlsd_tile.toml --record
signoff_step_signoff-top = signoff run signoff/pam4_mlsd.toml --record
signoff_step_reserved-tracks-tile = LEFS="$(KIT_LEFS)" DEF=$(TILE_RESULTS)/6_final.def \
  REPORT=$(SIGNOFF_LOGS)/reserved_tracks_tile.txt $(LAYOUT_SHELL) scripts/check_reserved_tracks.tcl
signoff_step_reserved-tracks-top = LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" DEF=$(TOP_FINAL_RESULTS)/6_final.def TILE_MASTER=mlsd_tile \
  REPORT=$(SIGNOFF_LOGS)/reserved_tracks_top.txt $(LAYOUT_SHELL) scripts/check_reserved_tracks.tcl
signoff_step_power-groups = $(MAKE) power-groups
signoff_step_flat-timing = $(MAKE) flat-timing
signoff_step_targets = $(MAKE) targets
signoff_step_scan-tile = $(MAKE) scan-tile
signoff_step_scan-top = $(MAKE) scan-top
signoff_step_resetx-tile = $(MAKE) resetx-tile
signoff_step_resetx-top = $(MAKE) resetx-top
signoff_step_handoff = $(MAKE) handoff THREADS=$(SIGNOFF_THREADS)
signoff_step_bench-phases = $(MAKE) bench-phases
signoff_step_aim-compare = $(MAKE) aim-compare
signoff_step_crossing-window = $(MAKE) crossing-window

grade_step = $(MAKE) GRADE=1100 $(1)
signoff_step_build-tile-1100 = $(call grade_step,route-tile views-tile THREADS=$(SIGNOFF_THREADS))
signoff_step_build-top-1100 = $(call grade_step,route-top THREADS=$(SIGNOFF_THREADS))
signoff_step_signoff-tile-1100 = signoff run signoff/mlsd_tile_1100.toml --record
signoff_step_signoff-top-1100 = signoff run signoff/pam4_mlsd_1100.toml --record
signoff_step_reserved-tracks-tile-1100 = $(call grade_step,reserved-tracks-tile RESERVED_REPORTS=$(SIGNOFF_LOGS))
signoff_step_reserved-tracks-top-1100 = $(call grade_step,reserved-tracks-top RESERVED_REPORTS=$(SIGNOFF_LOGS))
signoff_step_power-groups-1100 = $(call grade_step,power-groups)
signoff_step_flat-timing-1100 = $(call grade_step,flat-timing)
signoff_step_targets-1100 = $(call grade_step,targets)
signoff_step_scan-tile-1100 = $(call grade_step,scan-tile)
signoff_step_scan-top-1100 = $(call grade_step,scan-top)
signoff_step_resetx-tile-1100 = $(call grade_step,resetx-tile)
signoff_step_resetx-top-1100 = $(call grade_step,resetx-top)
signoff_step_handoff-1100 = $(call grade_step,handoff THREADS=$(SIGNOFF_THREADS))
signoff_step_abstract-1100 = $(call grade_step,eco-abstract)
signoff_step_bench-phases-netlist-1100 = $(call grade_step,bench-phases-netlist)
signoff_step_crossing-window-1100 = $(call grade_step,crossing-window)

# The sign-off command exits 0 on SIGNOFF OPEN too, so its steps pass on SIGNOFF PASS alone.
signoff_verdict_signoff-tile = grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff-tile.log
signoff_verdict_signoff-top = grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff-top.log
signoff_verdict_signoff-tile-1100 = grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff-tile-1100.log
signoff_verdict_signoff-top-1100 = grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff-top-1100.log

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(foreach step,$(SIGNOFF_BUILDS) $(SIGNOFF_TILE_RUNS),$(MAKE) --no-print-directory signoff-step-$(step) \
	  || echo '$(step) FAIL, the step could not run' >> $(SIGNOFF_LOGS)/steps.txt;)
	$(MAKE) --no-print-directory -j $(SIGNOFF_TOP_JOBS) $(addprefix signoff-step-,$(SIGNOFF_TOP_RUNS)) \
	  || echo 'top sign-off runs FAIL, a step could not run' >> $(SIGNOFF_LOGS)/steps.txt
	$(foreach step,$(SIGNOFF_CHECKS) $(SIGNOFF_GRADE_CHECKS),$(MAKE) --no-print-directory signoff-step-$(step) \
	  || echo '$(step) FAIL, the step could not run' >> $(SIGNOFF_LOGS)/steps.txt;)
	@echo; echo 'make signoff:'; cat $(SIGNOFF_LOGS)/steps.txt
	@passed=$$(grep -c ' PASS ' $(SIGNOFF_LOGS)/steps.txt); failed=$$(grep -c ' FAIL' $(SIGNOFF_LOGS)/steps.txt); \
	  echo "signoff: $$passed passed, $$failed failed"; \
	  test $$passed -eq $(words $(SIGNOFF_STEPS)) -a $$failed -eq 0

signoff-step-%:
	@start=$$(date +%s); status=0; \
	  ( $(or $(signoff_step_$*),false) ) > $(SIGNOFF_LOGS)/$*.log 2>&1 || status=1; \
	  $(if $(signoff_verdict_$*),$(signoff_verdict_$*) || status=1;) \
	  verdict=PASS; test $$status -eq 0 || verdict=FAIL; \
	  printf '%-22s %s %6d s  %s\n' $* $$verdict $$(( $$(date +%s) - start )) $(SIGNOFF_LOGS)/$*.log \
	  | tee -a $(SIGNOFF_LOGS)/steps.txt
