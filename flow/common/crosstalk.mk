# CROSSTALK BOUND
# Flat timing of the die with every coupling capacitance at twice its value in late delays and at
# none in early ones, the clock paths included. The coupling between the top's wires over a tile
# and the tile's own wires, which neither level's parasitics hold, goes into the late parasitics
# as ground capacitance, twice its estimate. Setup is judged at SS and hold at FF. This is the
# project's own analysis, not a sign-off step.
BOUND_BUILD ?= $(BUILD)/crosstalk$(GRADE_SUFFIX)/bound
BOUND_PAIRS ?= $(TILE_COUPLING_BUILD)/tile_coupling.csv
BOUND_JUDGE_SS := setup
BOUND_JUDGE_FF := hold

# Late parasitics of each level and corner
define bound_late
$(BOUND_BUILD)/$(1)_$(2).spef: $(3) $(BOUND_PAIRS) scripts/spef_ground.py
	mkdir -p $(BOUND_BUILD)
	python3 scripts/spef_ground.py --spef $(3) --extra $(BOUND_PAIRS) --level $(1) --factor 2 --out $$@ \
	  > $$(@:.spef=.log) || (cat $$(@:.spef=.log); rm -f $$@; false)
	cat $$(@:.spef=.log)
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call bound_late,top,$(corner),$(FLAT_TOP_SPEF_$(corner)))) \
  $(eval $(call bound_late,tile,$(corner),$(FLAT_TILE_SPEF_$(corner)))))

# Sessions
# A session that finds a miss leaves its report; one that ends without a verdict is removed.
define bound_session
$(BOUND_BUILD)/bound_$(1)_$(2).txt: scripts/flat_timing.tcl constraints/$(TOP_LEVEL).$(1).sdc $(FLAT_INPUTS) $(FLAT_TOP_NETLIST) \
    $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF_$(2)) $(FLAT_TILE_SPEF_$(2)) $(BOUND_BUILD)/top_$(2).spef $(BOUND_BUILD)/tile_$(2).spef
	$$(call flat_timing,flat,$(1),$(2),constraints/$(TOP_LEVEL).$(1).sdc,$$@,BOUND=1 JUDGE=$(BOUND_JUDGE_$(2)) \
	  TOP_SPEF_LATE=$(BOUND_BUILD)/top_$(2).spef TILE_SPEF_LATE=$(BOUND_BUILD)/tile_$(2).spef PATH_NETS=$$(@:.txt=.nets)) \
	  || grep -q '^flat_timing: FAIL' $$@ || (tail -5 $$(@:.txt=.log); rm -f $$@; false)
	tail -1 $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call bound_session,$(mode),$(corner)))))

BOUND_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BOUND_BUILD)/bound_$(mode)_$(corner).txt))

.PHONY: crosstalk-bound crosstalk-bound-bad-inputs
crosstalk-bound: $(BOUND_SESSIONS)
	python3 scripts/crosstalk_bound.py --summary $(BOUND_BUILD)/summary.txt $(BOUND_SESSIONS)

# Bad inputs
# Parasitics without a coupling capacitance, and pairs that name a net the parasitics lack.
BOUND_BAD := $(BUILD)/crosstalk$(GRADE_SUFFIX)/bound_bad_inputs

crosstalk-bound-bad-inputs: scripts/spef_ground.py scripts/crosstalk_bound.py $(FLAT_TOP_SPEF_SS) $(BOUND_PAIRS) $(BOUND_SESSIONS)
	rm -rf $(BOUND_BAD)
	mkdir -p $(BOUND_BAD)
	awk '/^\*CAP/ { cap = 1 } /^\*RES|^\*END/ { cap = 0 } !(cap && NF == 4) { print }' $(FLAT_TOP_SPEF_SS) > $(BOUND_BAD)/no_coupling.spef
	! python3 scripts/spef_ground.py --spef $(BOUND_BAD)/no_coupling.spef --extra $(BOUND_PAIRS) --level top \
	  --out $(BOUND_BAD)/no_coupling_late.spef > $(BOUND_BAD)/no_coupling.log
	grep -E '^spef_ground: FAIL: .* holds no coupling capacitance' $(BOUND_BAD)/no_coupling.log
	head -1 $(BOUND_PAIRS) > $(BOUND_BAD)/unknown_net.csv
	echo 'top,no_such_net,u_tile_0,tile,_00001_,1.0,10.0,M6' >> $(BOUND_BAD)/unknown_net.csv
	! python3 scripts/spef_ground.py --spef $(FLAT_TOP_SPEF_SS) --extra $(BOUND_BAD)/unknown_net.csv --level top \
	  --out $(BOUND_BAD)/unknown_net_late.spef > $(BOUND_BAD)/unknown_net.log
	grep -E '^spef_ground: FAIL: 1 nets of the pairs are not in' $(BOUND_BAD)/unknown_net.log
	cp $(BOUND_SESSIONS) $(BOUND_SESSIONS:.txt=.tsv) $(BOUND_BAD)/
	rm $(BOUND_BAD)/bound_func_FF.txt
	! python3 scripts/crosstalk_bound.py --summary $(BOUND_BAD)/summary.txt $(addprefix $(BOUND_BAD)/,$(notdir $(BOUND_SESSIONS))) \
	  > $(BOUND_BAD)/missing_report.log
	grep -E '^crosstalk_bound: FAIL: .*bound_func_FF.txt left no verdict' $(BOUND_BAD)/missing_report.log

# PATHS ACROSS THE TILES' EDGE
# The worst setup paths into the tiles and hold paths out of them under the bound, timed again in
# release 1.2 and the delivered top with every stage, and compared stage by stage with the nets'
# parasitics, their coupling over the tiles and their routes. Needs make crosstalk and make
# crosstalk-1-2, whose files each release's variables name.
EDGE_BUILD ?= $(BUILD)/crosstalk/edge
EDGE_COUNT ?= 5
EDGE_RELEASES := 1_2 1_3
EDGE_NAME_1_2 := 1.2
EDGE_NETLIST_1_2 ?= $(BUILD)/signoff/pam4_mlsd_eco/layout/final.v
EDGE_SPEF_1_2_SS ?= $(BUILD)/signoff/pam4_mlsd_eco/parasitics/SS.spef
EDGE_SPEF_1_2_FF ?= $(BUILD)/signoff/pam4_mlsd_eco/parasitics/FF.spef
EDGE_BOUND_1_2 ?= $(CROSSTALK_1_2)/bound
EDGE_PAIRS_1_2 ?= $(CROSSTALK_1_2)/tile_coupling.csv
EDGE_DEF_1_2 ?= $(ECO_RESULTS)/6_final.def
EDGE_NAME_1_3 := 1.3
EDGE_NETLIST_1_3 ?= $(FLAT_TOP_NETLIST)
EDGE_SPEF_1_3_SS ?= $(FLAT_TOP_SPEF_SS)
EDGE_SPEF_1_3_FF ?= $(FLAT_TOP_SPEF_FF)
EDGE_BOUND_1_3 ?= $(BOUND_BUILD)
EDGE_PAIRS_1_3 ?= $(BOUND_PAIRS)
EDGE_DEF_1_3 ?= $(TOP_FINAL_RESULTS)/6_final.def
EDGE_METAL_NETS ?= $(METAL_REPORTS)/metal.txt
EDGE_METAL_MOVED ?= $(METAL_REPORTS)/metal_moved.txt
EDGE_CHECK_SS := setup
EDGE_CHECK_FF := hold

# $(call edge_paths,KEY,CORNER)
edge_paths = { TIMING_LIBS="$(FLAT_LIBS_$(2))" SDC=constraints/pam4_mlsd.func.sdc CORNER=$(2) \
  PATHS=$(EDGE_BUILD)/paths_$(EDGE_CHECK_$(2)).txt REPORT=$(EDGE_BUILD)/paths_$(1)_$(2).txt \
  TOP_NETLIST=$(EDGE_NETLIST_$(1)) TOP_SPEF=$(EDGE_SPEF_$(1)_$(2)) TOP_SPEF_LATE=$(EDGE_BOUND_$(1))/top_$(2).spef \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) TILE_SPEF_LATE=$(EDGE_BOUND_$(1))/tile_$(2).spef \
  $(LAYOUT_SHELL) scripts/edge_paths.tcl > $(EDGE_BUILD)/paths_$(1)_$(2).log 2>&1 \
  || { tail -5 $(EDGE_BUILD)/paths_$(1)_$(2).log; rm -f $(EDGE_BUILD)/paths_$(1)_$(2).txt; false; }; }

# $(call edge_sources,KEY,KEY)
edge_sources = --names $(EDGE_NAME_$(1)) $(EDGE_NAME_$(2)) --top-spef $(EDGE_SPEF_$(1)_SS) $(EDGE_SPEF_$(2)_SS) \
  --tile-spef $(FLAT_TILE_SPEF_SS) --pairs $(EDGE_PAIRS_$(1)) $(EDGE_PAIRS_$(2)) --defs $(EDGE_DEF_$(1)) $(EDGE_DEF_$(2)) \
  --tile-def $(TILE_COUPLING_TILE_DEF) --metal-nets $(EDGE_METAL_NETS) --metal-moved $(EDGE_METAL_MOVED)

# $(call edge_compare,KEY,KEY,OUT)
edge_compare = python3 scripts/edge_trace.py compare $(call edge_sources,$(1),$(2)) \
  $(foreach key,$(1) $(2),--reports $(EDGE_BUILD)/paths_$(key)_SS.txt $(EDGE_BUILD)/paths_$(key)_FF.txt) \
  --listed $(EDGE_BUILD)/listed.tsv --out $(3) --stages $(3:.txt=.tsv)

.PHONY: crosstalk-edge crosstalk-edge-trials crosstalk-edge-bad-inputs
crosstalk-edge: scripts/edge_paths.tcl scripts/edge_trace.py
	mkdir -p $(EDGE_BUILD)
	python3 scripts/edge_trace.py select --count $(EDGE_COUNT) \
	  $(foreach key,$(EDGE_RELEASES),--bound $(EDGE_NAME_$(key)) $(EDGE_BOUND_$(key))/bound_func_SS.txt \
	  $(EDGE_BOUND_$(key))/bound_func_FF.txt) --setup-out $(EDGE_BUILD)/paths_setup.txt --hold-out $(EDGE_BUILD)/paths_hold.txt \
	  --listed $(EDGE_BUILD)/listed.tsv > $(EDGE_BUILD)/selected.txt || { cat $(EDGE_BUILD)/selected.txt; false; }
	cat $(EDGE_BUILD)/selected.txt
	$(foreach key,$(EDGE_RELEASES),$(foreach corner,SS FF,$(call edge_paths,$(key),$(corner)) &&)) true
	$(call edge_compare,1_2,1_3,$(EDGE_BUILD)/compare.txt)

# Trial cures
# The same paths on the delivered top with parasitics that a cure would leave. A band along each
# tile's pin edge free of top M6 drops the coupling over the tiles of the tile nets that run there
# (net127 and net1815, whose M6 lies 1.9 and 4.6 um from the edge). A top net's coupling is scaled by the
# factor after its name. Nets routed from the start under double spacing carry 0.3 of the
# coupling a length of the others do (eco_spacing against default in release 1.2, the
# comparison's table by rule), and 0 stands for a shield. No trial changes a wire's resistance.
# Each trial also times the whole die under the bound in the functional mode, for the worst
# paths across the edge that the listed ones may no longer be. Needs make crosstalk-edge.
EDGE_TRIALS := band reset_spacing band_reset capture_shield
EDGE_BAND_band := net127 net1815
EDGE_SCALE_band :=
EDGE_BAND_reset_spacing :=
EDGE_SCALE_reset_spacing := _09377_:0.3 net50481:0.3 net50486:0.3 net50487:0.3 net50490:0.3 net50491:0.3
EDGE_BAND_band_reset := $(EDGE_BAND_band)
EDGE_SCALE_band_reset := $(EDGE_SCALE_reset_spacing)
EDGE_BAND_capture_shield :=
EDGE_SCALE_capture_shield := clknet_2_0__f_dsp_clk:0 clknet_leaf_2_dsp_clk:0 clknet_leaf_9_dsp_clk:0 \
  clknet_leaf_19_dsp_clk:0 _09169_:0 clknet_0__09169_:0 clknet_leaf_0__09169_:0 clknet_2_1__f_dsp_clk:0 \
  clknet_3_1__f_dsp_clk:0 clknet_4_1__f_dsp_clk:0 clknet_leaf_21_dsp_clk:0 _09173_:0 clknet_0__09173_:0 \
  clknet_leaf_2__09173_:0 clknet_4_2__f_dsp_clk:0 clknet_leaf_22_dsp_clk:0 _09172_:0 clknet_0__09172_:0 \
  clknet_leaf_0__09172_:0 clknet_leaf_1__09172_:0
$(foreach trial,$(EDGE_TRIALS),$(eval EDGE_NAME_$(trial) := $(trial)) \
  $(eval EDGE_NETLIST_$(trial) = $(EDGE_NETLIST_1_3)) $(eval EDGE_DEF_$(trial) = $(EDGE_DEF_1_3)) \
  $(eval EDGE_BOUND_$(trial) = $(EDGE_BUILD)/$(trial)) $(eval EDGE_PAIRS_$(trial) = $(EDGE_BUILD)/$(trial)/pairs.csv) \
  $(foreach corner,SS FF,$(eval EDGE_SPEF_$(trial)_$(corner) = $(EDGE_BUILD)/$(trial)/top_normal_$(corner).spef)))

# One target a trial
define edge_trial
.PHONY: crosstalk-edge-$(1)
crosstalk-edge-$(1): scripts/edge_paths.tcl scripts/edge_trace.py scripts/spef_ground.py
	rm -rf $(EDGE_BUILD)/$(1)
	mkdir -p $(EDGE_BUILD)/$(1)
	awk -F, -v nets="$(EDGE_BAND_$(1))" 'BEGIN { count = split(nets, names, " "); for (n = 1; n <= count; n++) band[names[n]] = 1 } \
	  !(($$$$1 == "tile" && ($$$$2 in band)) || ($$$$4 == "tile" && ($$$$5 in band)))' $(EDGE_PAIRS_1_3) > $(EDGE_PAIRS_$(1))
	test -z "$(EDGE_BAND_$(1))" || ! cmp -s $(EDGE_PAIRS_1_3) $(EDGE_PAIRS_$(1))
	$(if $(EDGE_SCALE_$(1)),printf '%s %s\n' $(subst :, ,$(EDGE_SCALE_$(1))) > $(EDGE_BUILD)/$(1)/scale.txt)
	$(foreach corner,SS FF,$(if $(EDGE_SCALE_$(1)),python3 scripts/edge_trace.py scale --spef $(EDGE_SPEF_1_3_$(corner)) \
	  --nets $(EDGE_BUILD)/$(1)/scale.txt --out $(EDGE_SPEF_$(1)_$(corner)),cp $(EDGE_SPEF_1_3_$(corner)) $(EDGE_SPEF_$(1)_$(corner))) && \
	  python3 scripts/spef_ground.py --spef $(EDGE_SPEF_$(1)_$(corner)) --extra $(EDGE_PAIRS_$(1)) --level top --factor 2 \
	  --out $(EDGE_BOUND_$(1))/top_$(corner).spef && \
	  python3 scripts/spef_ground.py --spef $(FLAT_TILE_SPEF_$(corner)) --extra $(EDGE_PAIRS_$(1)) --level tile --factor 2 \
	  --out $(EDGE_BOUND_$(1))/tile_$(corner).spef &&) true
	$$(call edge_paths,$(1),SS) && $$(call edge_paths,$(1),FF)
	$$(call edge_compare,1_3,$(1),$(EDGE_BUILD)/compare_$(1).txt)
	$(foreach corner,SS FF,$$(call flat_timing,flat,func,$(corner),constraints/pam4_mlsd.func.sdc,$(EDGE_BUILD)/$(1)/bound_func_$(corner).txt,\
	  BOUND=1 JUDGE=$(BOUND_JUDGE_$(corner)) TOP_SPEF=$(EDGE_SPEF_$(1)_$(corner)) TOP_SPEF_LATE=$(EDGE_BOUND_$(1))/top_$(corner).spef \
	  TILE_SPEF_LATE=$(EDGE_BOUND_$(1))/tile_$(corner).spef) || grep -q '^flat_timing: FAIL' $(EDGE_BUILD)/$(1)/bound_func_$(corner).txt;)
	grep -H -E '^(setup_wns|hold_wns|into_setup|out_of_hold)\s' $(EDGE_BUILD)/$(1)/bound_func_SS.tsv $(EDGE_BUILD)/$(1)/bound_func_FF.tsv
endef
$(foreach trial,$(EDGE_TRIALS),$(eval $(call edge_trial,$(trial))))

crosstalk-edge-trials: $(addprefix crosstalk-edge-,$(EDGE_TRIALS))

# Bad inputs
# A bound report without its list of paths into the tiles, a path report with one slack cut off,
# a listed slack 1 ps off what the session reads, and a net to scale that the parasitics lack.
# Each must fail with its own message. Needs make crosstalk-edge.
EDGE_BAD := $(EDGE_BUILD)/bad_inputs

crosstalk-edge-bad-inputs: scripts/edge_trace.py
	rm -rf $(EDGE_BAD)
	mkdir -p $(EDGE_BAD)
	sed 's/^Worst setup paths into the tiles/Worst setup paths to the tiles/' $(EDGE_BOUND_1_3)/bound_func_SS.txt > $(EDGE_BAD)/bound_func_SS.txt
	! python3 scripts/edge_trace.py select --bound 1.3 $(EDGE_BAD)/bound_func_SS.txt $(EDGE_BOUND_1_3)/bound_func_FF.txt \
	  --setup-out $(EDGE_BAD)/paths_setup.txt --hold-out $(EDGE_BAD)/paths_hold.txt --listed $(EDGE_BAD)/listed.tsv \
	  > $(EDGE_BAD)/no_list.log
	grep -E "^edge_trace: FAIL: .*bound_func_SS.txt has no list 'Worst setup paths into the tiles'" $(EDGE_BAD)/no_list.log
	awk '/slack \((VIOLATED|MET)\)/ { last = NR } { lines[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print lines[n] }' \
	  $(EDGE_BUILD)/paths_1_3_FF.txt > $(EDGE_BAD)/paths_1_3_FF.txt
	! python3 scripts/edge_trace.py compare $(call edge_sources,1_2,1_3) \
	  --reports $(EDGE_BUILD)/paths_1_2_SS.txt $(EDGE_BUILD)/paths_1_2_FF.txt --reports $(EDGE_BUILD)/paths_1_3_SS.txt \
	  $(EDGE_BAD)/paths_1_3_FF.txt --listed $(EDGE_BUILD)/listed.tsv --out $(EDGE_BAD)/cut.txt --stages $(EDGE_BAD)/cut.tsv \
	  > $(EDGE_BAD)/cut.log
	grep -E '^edge_trace: FAIL: .*paths_1_3_FF.txt: path hold .* has no slack time' $(EDGE_BAD)/cut.log
	awk -F'\t' -v OFS='\t' 'NR == 1 { $$5 = sprintf("%.1f", $$5 + 1) } { print }' $(EDGE_BUILD)/listed.tsv > $(EDGE_BAD)/listed.tsv
	! python3 scripts/edge_trace.py compare $(call edge_sources,1_2,1_3) \
	  $(foreach key,1_2 1_3,--reports $(EDGE_BUILD)/paths_$(key)_SS.txt $(EDGE_BUILD)/paths_$(key)_FF.txt) \
	  --listed $(EDGE_BAD)/listed.tsv --out $(EDGE_BAD)/listed.txt --stages $(EDGE_BAD)/listed_stages.tsv > $(EDGE_BAD)/listed.log
	grep -E '^edge_trace: FAIL: the 1.2 setup path .* reads -?[0-9.]+ ps, and the bound listed -?[0-9.]+$$' $(EDGE_BAD)/listed.log
	printf 'net50490 0.5\nno_such_net 0.5\n' > $(EDGE_BAD)/scale.txt
	! python3 scripts/edge_trace.py scale --spef $(EDGE_SPEF_1_3_SS) --nets $(EDGE_BAD)/scale.txt --out $(EDGE_BAD)/scaled.spef \
	  > $(EDGE_BAD)/scale.log
	grep -E '^edge_trace: FAIL: 1 nets to scale are not in .*, first no_such_net' $(EDGE_BAD)/scale.log
	test ! -e $(EDGE_BAD)/scaled.spef

# CROSSTALK ANALYSIS
# The coupling over the tiles, the bound, the receiving pins' noise margins and the glitch
# estimate of both levels, on the delivered top. A step that fails does not stop the rest.
CROSSTALK_STEPS := tile-coupling crosstalk-bound glitch-pins noise-margins glitch-tile glitch-top
CROSSTALK_LOGS := $(BUILD)/crosstalk$(GRADE_SUFFIX)/steps
crosstalk_vars = NOISE_PINS=$(GLITCH_PINS) NOISE_MARGINS=$(GLITCH_MARGINS)

# $(call crosstalk_run,LOGS,STEPS,VARIABLES)
define crosstalk_run
	rm -rf $(1)
	mkdir -p $(1)
	$(foreach step,$(2),start=$$(date +%s); verdict=PASS; \
	  $(MAKE) --no-print-directory $(step) $(3) > $(1)/$(step).log 2>&1 || verdict=FAIL; \
	  printf '%-16s %s %6d s  %s\n' $(step) $$verdict $$(( $$(date +%s) - start )) $(1)/$(step).log | tee -a $(1)/steps.txt;)
	! grep -q ' FAIL ' $(1)/steps.txt
endef

.PHONY: crosstalk crosstalk-1-2
crosstalk:
	$(call crosstalk_run,$(CROSSTALK_LOGS),$(CROSSTALK_STEPS),$(crosstalk_vars) GLITCH_EXTRA=$(BOUND_PAIRS))

# Release 1.2's top, from its sign-off run, beside the same tiles and with the same margins
CROSSTALK_1_2 := $(BUILD)/crosstalk/release_1_2
crosstalk-1-2:
	$(call crosstalk_run,$(CROSSTALK_1_2)/steps,tile-coupling crosstalk-bound glitch-tile glitch-top,$(crosstalk_vars) TILE_COUPLING_BUILD=$(CROSSTALK_1_2) \
	  GLITCH_EXTRA=$(CROSSTALK_1_2)/tile_coupling.csv \
	  TILE_COUPLING_TOP_DEF=$(ECO_RESULTS)/6_final.def BOUND_BUILD=$(CROSSTALK_1_2)/bound FLAT_INPUTS=$(CROSSTALK_1_2)/flat_inputs.txt \
	  FLAT_TOP_NETLIST=$(BUILD)/signoff/pam4_mlsd_eco/layout/final.v FLAT_TOP_SPEF_SS=$(BUILD)/signoff/pam4_mlsd_eco/parasitics/SS.spef \
	  FLAT_TOP_SPEF_FF=$(BUILD)/signoff/pam4_mlsd_eco/parasitics/FF.spef GLITCH_BUILD=$(CROSSTALK_1_2) \
	  GLITCH_RUN_top=$(BUILD)/signoff/pam4_mlsd_eco GLITCH_MARGINS=$(GLITCH_MARGINS))

# Bad inputs of every script of the analysis and of the ECO's net list, the paths into the tiles,
# the clock wires' spacing and the metal-only changes included. Needs make crosstalk and crosstalk-edge.
.PHONY: crosstalk-bad-inputs
crosstalk-bad-inputs: tile-coupling-bad-inputs crosstalk-bound-bad-inputs glitch-bad-inputs noise-margins-bad-inputs \
  metal-nets-bad-inputs crosstalk-edge-bad-inputs clock-spacing-bad-inputs metal-changes-bad-inputs
