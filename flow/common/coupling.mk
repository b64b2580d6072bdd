# COUPLING IN THE FLOW'S AND THE SIGN-OFF'S PARASITICS
# The worst hold endpoints of the crosstalk bound (FF, functional mode), and the coupling and
# ground capacitance of every net on their worst paths in the layout flow's SPEF and in the
# sign-off's: the top's nets from the top's files, a tile's nets from the tile's. The paths are
# listed by the bound's own session (scripts/flat_timing.tcl, read whole, its report written
# here), once on the parasitics that FLAT_SOURCE gives the bound, which pick the endpoints, and
# once on the other source's, for the same endpoints. The listing must agree with the bound's
# report and its .nets file, which names the top's data nets of the failing paths but neither
# their endpoints, nor the clock nets, nor the tiles' nets. This is the project's own analysis,
# not a sign-off step.
COUPLING_BUILD ?= $(BUILD)/crosstalk$(GRADE_SUFFIX)/coupling
COUPLING_TABLE ?= $(BUILD)/crosstalk$(GRADE_SUFFIX)/coupling_compare.txt
COUPLING_COUNT ?= 20
COUPLING_MODE ?= func
COUPLING_CORNER ?= FF
COUPLING_SDC ?= constraints/$(TOP_LEVEL).$(COUPLING_MODE).sdc
COUPLING_BOUND_REPORT ?= $(BOUND_BUILD)/bound_$(COUPLING_MODE)_$(COUPLING_CORNER).txt
COUPLING_OTHER := $(filter-out $(FLAT_SOURCE),signoff flow)

# Netlists and parasitics
# The bound's own source reads what the bound read, its late files included. The other source
# takes the files that signoff.mk names for it, and late files made here in the bound's way.
COUPLING_TOP_NETLIST_$(FLAT_SOURCE) = $(FLAT_TOP_NETLIST)
COUPLING_TILE_NETLIST_$(FLAT_SOURCE) = $(FLAT_TILE_NETLIST)
COUPLING_TOP_SPEF_$(FLAT_SOURCE) = $(FLAT_TOP_SPEF_$(COUPLING_CORNER))
COUPLING_TILE_SPEF_$(FLAT_SOURCE) = $(FLAT_TILE_SPEF_$(COUPLING_CORNER))
COUPLING_TOP_LATE_$(FLAT_SOURCE) = $(BOUND_BUILD)/top_$(COUPLING_CORNER).spef
COUPLING_TILE_LATE_$(FLAT_SOURCE) = $(BOUND_BUILD)/tile_$(COUPLING_CORNER).spef
COUPLING_TOP_NETLIST_$(COUPLING_OTHER) = $(call flat_netlist_$(COUPLING_OTHER),$(TOP_FINAL_LEVEL))
COUPLING_TILE_NETLIST_$(COUPLING_OTHER) = $(call flat_netlist_$(COUPLING_OTHER),$(TILE_LEVEL))
COUPLING_TOP_SPEF_$(COUPLING_OTHER) = $(call flat_spef_$(COUPLING_OTHER),$(TOP_FINAL_LEVEL),$(COUPLING_CORNER))
COUPLING_TILE_SPEF_$(COUPLING_OTHER) = $(call flat_spef_$(COUPLING_OTHER),$(TILE_LEVEL),$(COUPLING_CORNER))
COUPLING_TOP_LATE_$(COUPLING_OTHER) = $(COUPLING_BUILD)/$(COUPLING_OTHER)_top_$(COUPLING_CORNER).spef
COUPLING_TILE_LATE_$(COUPLING_OTHER) = $(COUPLING_BUILD)/$(COUPLING_OTHER)_tile_$(COUPLING_CORNER).spef

COUPLING_LISTING := $(COUPLING_BUILD)/paths_$(FLAT_SOURCE).tsv
COUPLING_OTHER_LISTING := $(COUPLING_BUILD)/paths_$(COUPLING_OTHER).tsv
COUPLING_ENDPOINTS := $(COUPLING_BUILD)/endpoints.txt

$(COUPLING_BUILD)/.made:
	mkdir -p $(COUPLING_BUILD)
	touch $@

# The listing's session: the bound's own session, then one line a path and one a net of it
# (scripts/coupling_paths.tcl)
# $(call coupling_paths,SOURCE,LISTING,ENDPOINTS)
coupling_paths = FLAT_VIEW=flat MODE=$(COUPLING_MODE) CORNER=$(COUPLING_CORNER) SDC=$(COUPLING_SDC) \
  TIMING_LIBS="$(FLAT_LIBS_$(COUPLING_CORNER))" TOP_NETLIST=$(COUPLING_TOP_NETLIST_$(1)) TOP_SPEF=$(COUPLING_TOP_SPEF_$(1)) \
  TILE_NETLIST=$(COUPLING_TILE_NETLIST_$(1)) TILE_SPEF=$(COUPLING_TILE_SPEF_$(1)) BOUND=1 JUDGE=$(BOUND_JUDGE_$(COUPLING_CORNER)) \
  TOP_SPEF_LATE=$(COUPLING_TOP_LATE_$(1)) TILE_SPEF_LATE=$(COUPLING_TILE_LATE_$(1)) \
  REPORT=$(2:.tsv=_session.txt) FIGURES=$(2:.tsv=_session.tsv) PIN_SLACKS=$(2:.tsv=_session.pins.tsv) \
  COUPLING_PATHS=$(2) COUPLING_COUNT=$(COUPLING_COUNT) COUPLING_ENDPOINTS=$(3) \
  $(LAYOUT_SHELL) scripts/coupling_paths.tcl > $(2:.tsv=.log) 2>&1 \
  || { tail -5 $(2:.tsv=.log); cat $(2) 2>/dev/null; rm -f $(2); false; }

$(COUPLING_LISTING): scripts/coupling_paths.tcl scripts/flat_timing.tcl $(COUPLING_BOUND_REPORT) $(COUPLING_SDC) | $(COUPLING_BUILD)/.made
	rm -f $@
	$(call coupling_paths,$(FLAT_SOURCE),$@,)
	grep '^session' $@

$(COUPLING_ENDPOINTS): $(COUPLING_LISTING)
	awk -F'\t' '$$1 == "path" { print $$5 }' $< > $@
	test -s $@

# Late parasitics of the other source, as crosstalk.mk makes the bound's
define coupling_late
$(COUPLING_BUILD)/$(COUPLING_OTHER)_$(1)_$(COUPLING_CORNER).spef: $(2) $(BOUND_PAIRS) scripts/spef_ground.py | $(COUPLING_BUILD)/.made
	python3 scripts/spef_ground.py --spef $(2) --extra $(BOUND_PAIRS) --level $(1) --factor 2 --out $$@ \
	  > $$(@:.spef=.log) || (cat $$(@:.spef=.log); rm -f $$@; false)
	cat $$(@:.spef=.log)
endef
$(eval $(call coupling_late,top,$(COUPLING_TOP_SPEF_$(COUPLING_OTHER))))
$(eval $(call coupling_late,tile,$(COUPLING_TILE_SPEF_$(COUPLING_OTHER))))

$(COUPLING_OTHER_LISTING): scripts/coupling_paths.tcl scripts/flat_timing.tcl $(COUPLING_ENDPOINTS) $(COUPLING_SDC) \
    $(COUPLING_TOP_LATE_$(COUPLING_OTHER)) $(COUPLING_TILE_LATE_$(COUPLING_OTHER))
	rm -f $@
	$(call coupling_paths,$(COUPLING_OTHER),$@,$(COUPLING_ENDPOINTS))
	grep '^session' $@

# $(call coupling_compare,SIGNOFF_TOP_SPEF,TABLE)
coupling_compare = python3 scripts/coupling_compare.py --paths $(COUPLING_LISTING) --paths-source $(FLAT_SOURCE) \
  --other-paths $(COUPLING_OTHER_LISTING) --bound-report $(COUPLING_BOUND_REPORT) \
  --bound-nets $(COUPLING_BOUND_REPORT:.txt=.nets) --count $(COUPLING_COUNT) \
  --flow-top-spef $(COUPLING_TOP_SPEF_flow) --flow-tile-spef $(COUPLING_TILE_SPEF_flow) \
  --signoff-top-spef $(1) --signoff-tile-spef $(COUPLING_TILE_SPEF_signoff) --out $(2)

.PHONY: coupling-compare coupling-compare-bad-inputs
coupling-compare: $(COUPLING_LISTING) $(COUPLING_OTHER_LISTING) scripts/coupling_compare.py
	$(call coupling_compare,$(COUPLING_TOP_SPEF_signoff),$(COUPLING_TABLE))

# Bad inputs
# The sign-off's top SPEF without the first top data net of the worst path: the script must
# fail on that net and leave no table.
COUPLING_BAD := $(COUPLING_BUILD)/bad_inputs

coupling-compare-bad-inputs: $(COUPLING_LISTING) $(COUPLING_OTHER_LISTING) scripts/coupling_compare.py
	rm -rf $(COUPLING_BAD)
	mkdir -p $(COUPLING_BAD)
	awk -F'\t' '$$1 == "net" && $$2 == 1 && $$3 == "data" && $$4 ~ /^[A-Za-z0-9_]+$$/ { print $$4; exit }' \
	  $(COUPLING_LISTING) > $(COUPLING_BAD)/removed_net.txt
	test -s $(COUPLING_BAD)/removed_net.txt
	awk -v net=$$(cat $(COUPLING_BAD)/removed_net.txt) '/^\*NAME_MAP/ { map = 1 } /^\*D_NET/ { map = 0 } \
	  map && $$2 == net { id = $$1 } /^\*D_NET/ { skip = ($$2 == id || $$2 == net) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(COUPLING_TOP_SPEF_signoff) > $(COUPLING_BAD)/missing_net.spef
	test $$(grep -c '^\*D_NET' $(COUPLING_BAD)/missing_net.spef) -eq $$(( $$(grep -c '^\*D_NET' $(COUPLING_TOP_SPEF_signoff)) - 1 ))
	! $(call coupling_compare,$(COUPLING_BAD)/missing_net.spef,$(COUPLING_BAD)/missing_net.txt) > $(COUPLING_BAD)/missing_net.log
	grep -E "^coupling_compare: FAIL: net $$(cat $(COUPLING_BAD)/removed_net.txt) is not in .*missing_net.spef$$" $(COUPLING_BAD)/missing_net.log
	test ! -e $(COUPLING_BAD)/missing_net.txt
