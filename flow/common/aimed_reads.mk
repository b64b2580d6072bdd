# AIMED READS ON EVERY CLOCK PHASE
# The testbench aims a dsp-side read at an event by the rule of the read crossing's timing in the
# interface description, and skips a request edge that falls in the window around a dsp_clk
# edge. The hist and log runs hold the aimed HIST0, log and status reads. They run with ahb_clk
# started at eight points over one dsp_clk period: on the RTL at 1.0 GHz and at 908 ps, and on
# the grade's final netlist at 908 ps.
PHASES_BUILD := $(BUILD)/bench_phases
PHASES_TESTS := hist,log
PHASES_JOBS ?= 8
phase_starts = $(shell python3 -c "print(' '.join(f'{0.30 + k * $(1) / 8:.3f}' for k in range(8)))")
PHASE_STARTS_1000 := $(call phase_starts,1.0)
PHASE_STARTS_1100 := $(call phase_starts,0.908)

.PHONY: bench-phases bench-phases-netlist aim-compare crossing-window crossing-window-bad-inputs
bench-phases: $(ECO_SOURCES_DONE)
	$(MAKE) GRADE=1100 grade-sources
	$(call bench,designs/pam4_mlsd.json,$(PHASES_BUILD)/rtl_1000) --tests $(PHASES_TESTS) \
	  --starts $(PHASE_STARTS_1000) --jobs $(PHASES_JOBS)
	$(call bench,designs/pam4_mlsd_1100.json,$(PHASES_BUILD)/rtl_1100) --tests $(PHASES_TESTS) \
	  --starts $(PHASE_STARTS_1100) --jobs $(PHASES_JOBS)

# The grade's final netlist, with the tile's routed one under each tile instance
PHASES_NETLIST_BUILD := $(PHASES_BUILD)/netlist$(GRADE_SUFFIX)
PHASES_NETLISTS := $(CHECK_TILE_NETLIST) $(TOP_FINAL_RESULTS)/6_final.v

bench-phases-netlist: $(ECO_SOURCES_DONE) $(PHASES_NETLISTS)
	test "$(GRADE)" = 1100 || { echo "bench-phases-netlist runs on the grade: make GRADE=1100 bench-phases-netlist"; exit 1; }
	python3 scripts/netlist_cells.py --kit $(KIT_DIR) --out $(PHASES_NETLIST_BUILD)/cells.v $(PHASES_NETLISTS)
	$(call bench,designs/pam4_mlsd_1100.json,$(PHASES_NETLIST_BUILD)) --tests $(PHASES_TESTS) \
	  --starts $(PHASE_STARTS_1100) --jobs $(PHASES_JOBS) \
	  --netlist $(PHASES_NETLIST_BUILD)/cells.v $(CHECK_SRAM_MODELS) $(PHASES_NETLISTS)

# RELEASE 1.4'S AIM
# tests/aim/fixed_fetch.patch puts back release 1.4's fixed fetch of 8 dsp_clk cycles after the
# address phase. At 1.0 GHz with the default start every run's aimed reads must come out the
# same under both, and the fixed fetch must fail the phase set at some start.
AIM_BUILD := $(BUILD)/aim_compare

aim-compare: $(ECO_SOURCES_DONE) tests/aim/fixed_fetch.patch scripts/aim_compare.py
	rm -rf $(AIM_BUILD)
	mkdir -p $(AIM_BUILD)/bench
	cp tb/pam4_mlsd_tb.sv $(AIM_BUILD)/bench/
	patch -F 0 --no-backup-if-mismatch $(AIM_BUILD)/bench/pam4_mlsd_tb.sv < tests/aim/fixed_fetch.patch
	$(call bench,designs/pam4_mlsd.json,$(AIM_BUILD)/rule) --jobs $(PHASES_JOBS)
	$(call bench,designs/pam4_mlsd.json,$(AIM_BUILD)/fixed) --bench $(AIM_BUILD)/bench/pam4_mlsd_tb.sv \
	  --jobs $(PHASES_JOBS)
	python3 scripts/aim_compare.py $(AIM_BUILD)/rule $(AIM_BUILD)/fixed
	! $(call bench,designs/pam4_mlsd.json,$(AIM_BUILD)/fixed_phases) --bench $(AIM_BUILD)/bench/pam4_mlsd_tb.sv \
	  --tests $(PHASES_TESTS) --starts $(PHASE_STARTS_1000) --jobs $(PHASES_JOBS) > $(AIM_BUILD)/fixed_phases.txt
	cat $(AIM_BUILD)/fixed_phases.txt
	grep -h 'BENCH FAIL' $(AIM_BUILD)/fixed_phases/*.log

# CROSSING WINDOW
# From each final top's netlist and SPEF, at SS and at FF with the constraints' derates and
# clock uncertainty: how far after a dsp_clk edge a request edge must fall to be taken only at the
# next edge, and how far before it to be taken surely at it. The testbench's window for that
# clock must hold both.
WINDOW_BUILD := $(BUILD)/crossing_window$(GRADE_SUFFIX)
WINDOW_LIBS_SS = $(KIT_SS_LIBS) $(SRAM_LIBS) $(TILE_VIEWS)/mlsd_tile_slow.lib
WINDOW_LIBS_FF = $(KIT_FF_LIBS) $(SRAM_LIBS) $(TILE_VIEWS)/mlsd_tile_fast.lib
WINDOW_LEVELS := $(TOP_LEVEL)
WINDOW_RESULTS_$(TOP_LEVEL) := $(TOP_FINAL_RESULTS)
WINDOW_BENCH := --design designs/$(TOP_LEVEL).json
WINDOW_REPORTS := $(foreach level,$(WINDOW_LEVELS),$(foreach corner,SS FF,$(WINDOW_BUILD)/$(level)_$(corner).txt))

define window_session
$(WINDOW_BUILD)/$(1)_$(2).txt: scripts/crossing_window.tcl $(WINDOW_RESULTS_$(1))/6_final.v $(WINDOW_RESULTS_$(1))/6_final.spef
	mkdir -p $(WINDOW_BUILD)
	TIMING_LIBS="$(WINDOW_LIBS_$(2))" TOP_NETLIST=$(WINDOW_RESULTS_$(1))/6_final.v TOP_SPEF=$(WINDOW_RESULTS_$(1))/6_final.spef \
	  JITTER_SETUP=30 JITTER_HOLD=8 DERATE_EARLY=0.95 DERATE_LATE=1.05 CORNER=$(2) REPORT=$$@.tmp \
	  LAUNCH='u_control.u_read_ahb.read_request$$$$_DFFE_PP_' FIRST_STAGE='u_control.u_read_dsp.u_request_sync.meta$$$$_DFF_P_/D' \
	  $(LAYOUT_SHELL) scripts/crossing_window.tcl > $$(@:.txt=.log) 2>&1 || { tail -5 $$(@:.txt=.log); exit 1; }
	sed 's/^window /window $(1) /' $$@.tmp > $$@
	rm $$@.tmp
endef
$(foreach level,$(WINDOW_LEVELS),$(foreach corner,SS FF,$(eval $(call window_session,$(level),$(corner)))))

crossing-window: $(WINDOW_REPORTS) scripts/crossing_window.py
	python3 scripts/crossing_window.py $(WINDOW_BENCH) --summary $(WINDOW_BUILD)/summary.txt $(WINDOW_REPORTS)

# A request edge that reaches past the window, and a missing report
WINDOW_BAD := $(WINDOW_BUILD)/bad_inputs

crossing-window-bad-inputs: $(WINDOW_REPORTS) scripts/crossing_window.py
	rm -rf $(WINDOW_BAD)
	mkdir -p $(WINDOW_BAD)
	cp $(WINDOW_REPORTS) $(WINDOW_BAD)/
	echo 'window $(firstword $(WINDOW_LEVELS)) SS -10.0 400.0' > $(WINDOW_BAD)/$(firstword $(WINDOW_LEVELS))_SS.txt
	! python3 scripts/crossing_window.py $(WINDOW_BENCH) --summary $(WINDOW_BAD)/wide.txt \
	  $(addprefix $(WINDOW_BAD)/,$(notdir $(WINDOW_REPORTS))) > $(WINDOW_BAD)/wide.log
	grep -E '^crossing_window: FAIL: .* closes 400.0 ps after a dsp_clk edge' $(WINDOW_BAD)/wide.log
	rm $(WINDOW_BAD)/$(firstword $(WINDOW_LEVELS))_SS.txt
	! python3 scripts/crossing_window.py $(WINDOW_BENCH) --summary $(WINDOW_BAD)/missing.txt \
	  $(addprefix $(WINDOW_BAD)/,$(notdir $(WINDOW_REPORTS))) > $(WINDOW_BAD)/missing.log
	grep -E '^crossing_window: FAIL: cannot read ' $(WINDOW_BAD)/missing.log
