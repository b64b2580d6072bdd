# CLOCK WIRES CLOSER THAN THEIR RULE
# Every clock net's wire on a routed top that runs closer to another shape than its rule asks, with
# its length and cause, and a summary by cause. The rule is the net's own non-default rule in the
# DEF, or CLOCK_SPACING for every clock net: a rule of the DEF or a multiple of each layer's
# spacing. CLOCK_SPACING_NETS holds further nets to the same check, and CLOCK_SPACING_BEFORE names
# an earlier DEF of the same top to tell wires that did not move. An analysis with no limit.
CLOCK_SPACING_BUILD := $(BUILD)/clock_spacing$(GRADE_SUFFIX)
CLOCK_SPACING_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
CLOCK_SPACING_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
CLOCK_SPACING_LEFS ?= $(KIT_LEFS) $(TOP_MACRO_LEFS)
CLOCK_SPACING_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
CLOCK_SPACING ?=
CLOCK_SPACING_NETS ?=
CLOCK_SPACING_BEFORE ?=

# $(call clock_spacing,DEF,NETS,OUTPUT) writes OUTPUT.tsv and OUTPUT.txt
clock_spacing = python3 scripts/rule_spacing.py --def $(1) --lefs $(CLOCK_SPACING_LEFS) --tile-def $(CLOCK_SPACING_TILE_DEF) \
  --clock $(addprefix --net ,$(2)) $(if $(CLOCK_SPACING),--spacing $(CLOCK_SPACING)) --layers $(CLOCK_SPACING_LAYERS) \
  $(if $(CLOCK_SPACING_BEFORE),--before $(CLOCK_SPACING_BEFORE)) --runs $(3).tsv --summary $(3).txt

.PHONY: clock-spacing clock-spacing-bad-inputs
clock-spacing: scripts/rule_spacing.py scripts/def_wires.py
	mkdir -p $(CLOCK_SPACING_BUILD)
	rm -f $(CLOCK_SPACING_BUILD)/clock_runs.*
	$(call clock_spacing,$(CLOCK_SPACING_DEF),$(CLOCK_SPACING_NETS),$(CLOCK_SPACING_BUILD)/clock_runs) \
	  > $(CLOCK_SPACING_BUILD)/clock_runs.log || { cat $(CLOCK_SPACING_BUILD)/clock_runs.log; exit 1; }
	sed -n '1,/^By layer/p' $(CLOCK_SPACING_BUILD)/clock_runs.txt

# Bad inputs
# The DEF without its NONDEFAULTRULES section, a further net that the DEF lacks, a clock net that
# names a rule the DEF does not define, and the DEF cut short in its nets. Each must fail with its
# own message.
CLOCK_SPACING_BAD := $(CLOCK_SPACING_BUILD)/bad_inputs

# $(call clock_spacing_bad,NAME,DEF,NETS,MESSAGE)
define clock_spacing_bad
	! $(call clock_spacing,$(2),$(3),$(CLOCK_SPACING_BAD)/$(1)) > $(CLOCK_SPACING_BAD)/$(1).log
	cat $(CLOCK_SPACING_BAD)/$(1).log
	grep -Eq '^rule_spacing: FAIL: $(strip $(4))' $(CLOCK_SPACING_BAD)/$(1).log
	test ! -e $(CLOCK_SPACING_BAD)/$(1).tsv
endef

clock-spacing-bad-inputs: scripts/rule_spacing.py scripts/def_wires.py
	rm -rf $(CLOCK_SPACING_BAD)
	mkdir -p $(CLOCK_SPACING_BAD)
	awk '/^NONDEFAULTRULES /,/^END NONDEFAULTRULES/ { next } { print }' $(CLOCK_SPACING_DEF) > $(CLOCK_SPACING_BAD)/no_rules.def
	! cmp -s $(CLOCK_SPACING_DEF) $(CLOCK_SPACING_BAD)/no_rules.def
	$(call clock_spacing_bad,no_rules,$(CLOCK_SPACING_BAD)/no_rules.def,,.*no_rules\.def has no NONDEFAULTRULES section)
	$(call clock_spacing_bad,no_net,$(CLOCK_SPACING_DEF),no_such_net,the net no_such_net is not in)
	sed '0,/+ USE CLOCK + NONDEFAULTRULE [^ ]*/s//+ USE CLOCK + NONDEFAULTRULE no_such_rule/' $(CLOCK_SPACING_DEF) \
	  > $(CLOCK_SPACING_BAD)/no_such_rule.def
	! cmp -s $(CLOCK_SPACING_DEF) $(CLOCK_SPACING_BAD)/no_such_rule.def
	$(call clock_spacing_bad,no_such_rule,$(CLOCK_SPACING_BAD)/no_such_rule.def,,.*no_such_rule\.def:[0-9]+: net .* names the rule no_such_rule)
	awk '/^NETS / { nets = 1 } nets && ++line == 20000 { exit } { print }' $(CLOCK_SPACING_DEF) > $(CLOCK_SPACING_BAD)/short.def
	$(call clock_spacing_bad,short,$(CLOCK_SPACING_BAD)/short.def,,.*short\.def: the section NETS has no end)
	rm -f $(CLOCK_SPACING_BAD)/*.def
