# NOISE MARGINS
# DC noise margins of the cell pins that the glitch estimate judges, from the kit's cell netlists
# in ngspice. A row that some sweep never converged for carries the note 'estimated' and the
# smallest margins of the pin's converged sweeps, or of the cell's other pins, at that corner.
NOISE_BUILD := $(BUILD)/crosstalk$(GRADE_SUFFIX)
NOISE_PINS ?= $(NOISE_BUILD)/pins.txt
NOISE_MARGINS ?= $(NOISE_BUILD)/noise_margins.csv
NOISE_CORNERS := SS TT FF
NOISE_JOBS ?= 12
NOISE_BAD := $(NOISE_BUILD)/noise_bad_inputs

.PHONY: noise-margins noise-margins-bad-inputs

noise-margins: $(NOISE_PINS) scripts/noise_margin.py
	mkdir -p $(NOISE_BUILD)
	python3 scripts/noise_margin.py --pins $(NOISE_PINS) --corners $(NOISE_CORNERS) \
	  --out $(NOISE_MARGINS) --work $(NOISE_BUILD)/work --jobs $(NOISE_JOBS)

# Bad inputs
# Each run must exit non-zero with its own message and leave no table behind.
noise_bad_run = \
	if $(3) python3 scripts/noise_margin.py --pins $(NOISE_BAD)/$(1).txt --corners TT \
	  --out $(NOISE_BAD)/$(1).csv --work $(NOISE_BAD)/work_$(1) > $(NOISE_BAD)/$(1).log 2>&1; then \
	  echo "bad input $(1): passed, but must fail"; exit 1; fi; \
	grep -q "$(2)" $(NOISE_BAD)/$(1).log || { echo "bad input $(1): failed without '$(2)'"; cat $(NOISE_BAD)/$(1).log; exit 1; }; \
	test ! -e $(NOISE_BAD)/$(1).csv || { echo "bad input $(1): left a table"; exit 1; }; \
	echo "bad input $(1): failed as it must: $$(tail -n 1 $(NOISE_BAD)/$(1).log)"

noise-margins-bad-inputs: scripts/noise_margin.py
	rm -rf $(NOISE_BAD)
	mkdir -p $(NOISE_BAD)
	echo "fakeram_256x64 clk" > $(NOISE_BAD)/unknown_cell.txt
	echo "mlsd_tile clk" > $(NOISE_BAD)/hardened_tile.txt
	echo "SDFHx1_ASAP7_75t_L RESETN" > $(NOISE_BAD)/missing_pin.txt
	echo "# no pins" > $(NOISE_BAD)/empty.txt
	echo "INVx4_ASAP7_75t_L A" > $(NOISE_BAD)/ngspice_failure.txt
	echo "INVx4_ASAP7_75t_L A" > $(NOISE_BAD)/no_unity_gain.txt
	printf '#!/bin/sh\necho "deck.cir: simulation aborted" >&2\nexit 1\n' > $(NOISE_BAD)/failing_ngspice
	# A stand-in ngspice that writes a sweep of the right shape in which no node moves.
	printf '#!/bin/sh\ncolumns=$$(grep -m 1 "^wrdata" deck.cir | wc -w)\nfor name in rise fall; do awk -v columns=$$columns %s > $$name.txt; done\n' \
	  "'BEGIN { printf \"v-sweep\"; for (c = 3; c <= columns; c++) printf \" v%d\", c; print \"\"; for (r = 0; r <= 140; r++) { printf \"%d\", r; for (c = 3; c <= columns; c++) printf \" 0.35\"; print \"\" } }'" \
	  > $(NOISE_BAD)/flat_ngspice
	chmod +x $(NOISE_BAD)/failing_ngspice $(NOISE_BAD)/flat_ngspice
	@$(call noise_bad_run,unknown_cell,unknown cell fakeram_256x64)
	@$(call noise_bad_run,hardened_tile,unknown cell mlsd_tile)
	@$(call noise_bad_run,missing_pin,has no pin RESETN)
	@$(call noise_bad_run,empty,is empty)
	@$(call noise_bad_run,ngspice_failure,ngspice failed,NGSPICE=$(abspath $(NOISE_BAD))/failing_ngspice)
	@$(call noise_bad_run,no_unity_gain,no unity-gain point,NGSPICE=$(abspath $(NOISE_BAD))/flat_ngspice)
