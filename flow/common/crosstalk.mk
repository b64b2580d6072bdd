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

# Bad inputs of every script of the analysis and of the ECO's net list
.PHONY: crosstalk-bad-inputs
crosstalk-bad-inputs: tile-coupling-bad-inputs crosstalk-bound-bad-inputs glitch-bad-inputs noise-margins-bad-inputs \
  metal-nets-bad-inputs
