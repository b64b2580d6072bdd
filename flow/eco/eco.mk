# RELEASE 1.2 ECO
# The erased-symbol count, added to the routed top of release 1.1. The RTL, model and testbench
# changes are patches in eco/, applied to copies under the build folder, so that the checkout's
# own sources and the locked testbench and vectors stay as they are.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

# PATCHED SOURCES
# One copy of the RTL, model, testbench and test cases, patched; the patched model then writes
# the test vectors of the copy. Each patch must apply without offset or fuzz.
ECO_SOURCES_DONE := $(ECO_SRC)/sources.done
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES_DONE)

$(ECO_SOURCES_DONE): $(wildcard $(ECO_PATCHES)) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.v) \
    $(shell find tests/cases -type f 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "eco: $$patch is missing"; exit 1; }; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -F 0 < $$patch > $(ECO_SRC)/$$(basename $$patch .patch).log \
	    || { cat $(ECO_SRC)/$$(basename $$patch .patch).log; exit 1; }; \
	  ! grep -q -E 'offset|fuzz' $(ECO_SRC)/$$(basename $$patch .patch).log || { cat $(ECO_SRC)/$$(basename $$patch .patch).log; exit 1; }; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

# SYNTHESIS
# The same script, libraries and constraints as the top of release 1.1.
ECO_NETLIST := $(ECO_BUILD)/synth/pam4_mlsd.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): KIT_SS_LIBS += $(TOP_MACRO_LIBS)
$(ECO_NETLIST): KIT_DONT_USE := $(filter-out DFFASRHQNx1_*,$(KIT_DONT_USE))

$(ECO_NETLIST): $(ECO_SOURCES_DONE) $(TOP_TILE_LIB) $(TOP_FUNC_SDC) tools/synth.tcl
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,pam4_mlsd,$(TOP_FUNC_SDC),$(ECO_BUILD)/synth,$(ECO_RTL))
	cat $(ECO_BUILD)/synth/cell_counts.txt

clean::
	rm -rf $(ECO_BUILD)
