FLOW_BUILD ?= build/orizaba
SIGNOFF_OUT ?= build/signoff/orizaba
FLOW_HOME ?= /opt/orfs/flow
CHECKS_OUT ?= build/checks

CHECKS_DB := $(FLOW_BUILD)/final/orizaba_chip.odb
CHECKS_NETLIST := $(FLOW_BUILD)/final/orizaba_chip.v
CHECKS_CHAINS := $(FLOW_BUILD)/scan/scan_chains.rpt
CHECKS_BAD := $(CHECKS_OUT)/negative
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECKS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

OWN_CHECKS := electromigration utilization lane_spacing decoder_latency netlist_scan netlist_bist netlist_reset netlist_capture routing_layers \
	scan_capture antenna_strict
NETLIST_CHECKS := scan bist reset capture

.PHONY: own-checks own-checks-negative own-bad-layouts $(addprefix own-check-,$(OWN_CHECKS)) $(addprefix own-negative-,$(OWN_CHECKS))

# COMMANDS
OWN_ELECTROMIGRATION = CHECK_DB=$(CHECKS_DB) IR_DIR=$(1) TECH_LEF=$(CHECKS_TECH_LEF) $(CHECKS_OPENROAD) \
	tests/layout/electromigration.tcl
OWN_UTILIZATION = CHECK_DB=$(1) SIZING_REPORT=$(2) $(CHECKS_OPENROAD) tests/layout/utilization.tcl
CHECKS_SIZING := $(FLOW_BUILD)/floorplan/floorplan.rpt
OWN_LANE_SPACING = CHECK_DB=$(1) $(CHECKS_OPENROAD) tests/layout/lane_spacing.tcl
OWN_ROUTING_LAYERS = python3 tests/layout/routing_layers.py $(1)
CHECKS_DEF := $(FLOW_BUILD)/final/orizaba_chip.def
OWN_DECODER_LATENCY = DECODER_RTL_DIR=$(1) NUM_THREADS=4 bash tests/decoder/run.sh
OWN_NETLIST = NETSIM_DIR=$(1) bash tests/netlist/run.sh $(2) $(CHECKS_NETLIST) $(CHECKS_CHAINS)
OWN_SCAN_CAPTURE = bash tests/layout/scan_capture.sh $(CHECKS_NETLIST) $(SIGNOFF_OUT)/parasitics $(1) $(2)
CHECKS_GDS := $(FLOW_BUILD)/final/orizaba_chip.gds
CHECKS_KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
OWN_ANTENNA_STRICT = bash tests/layout/antenna_strict.sh $(1) $(2) $(3) 4

# ONE CHECK
# $(1) is the check, $(2) its command, $(3) a sed expression that prints its figure from the log. A check
# passes when its command succeeds and its log gives the figure. Its result line is written either way,
# so that every check runs and the summary fails afterwards.
define own_check
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/$(1).result
	@status=PASS; exit_status=0; \
	$(2) > $(CHECKS_OUT)/$(1).log 2>&1 || { exit_status=$$?; status=FAIL; }; \
	figure=$$(sed -E -n '$(3)' $(CHECKS_OUT)/$(1).log | head -n 1); \
	if [ -z "$$figure" ]; then status=FAIL; figure="no figure in $(CHECKS_OUT)/$(1).log"; fi; \
	if [ $$exit_status -ne 0 ]; then figure="$$figure (exit status $$exit_status)"; fi; \
	echo "$$status $(1): $$figure" | tee $(CHECKS_OUT)/$(1).result
endef

# $(1) is the check, $(2) its command on the bad input, $(3) the pattern of the failure that the bad input
# must cause. A negative run passes only when the check fails for that reason.
define own_negative
	@mkdir -p $(CHECKS_BAD)
	@rm -f $(CHECKS_BAD)/$(1).result
	@if $(2) > $(CHECKS_BAD)/$(1).log 2>&1; then \
		echo "FAIL $(1): passed on its bad input, see $(CHECKS_BAD)/$(1).log"; \
	elif grep -E -q '$(3)' $(CHECKS_BAD)/$(1).log; then \
		echo "PASS $(1): failed as expected, $$(grep -E -m 1 '$(3)' $(CHECKS_BAD)/$(1).log | cut -c 1-110)"; \
	else \
		echo "FAIL $(1): failed, but not on its bad input, see $(CHECKS_BAD)/$(1).log"; \
	fi | tee $(CHECKS_BAD)/$(1).result
endef

# $(1) is the folder of results, $(2) the summary. Every check must have a result line, and every line
# must pass.
define own_summary
	@for check in $(OWN_CHECKS); do \
		cat $(1)/$$check.result 2>/dev/null || echo "FAIL $$check: no result"; \
	done > $(2)
	@echo "=== $(2)"
	@cat $(2)
	@! grep -v '^PASS ' $(2) > /dev/null
endef

# CHECKS
own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	$(call own_summary,$(CHECKS_OUT),$(CHECKS_OUT)/summary.txt)

own-check-electromigration:
	$(call own_check,electromigration,$(call OWN_ELECTROMIGRATION,$(SIGNOFF_OUT)/ir),s/^(PASS|FAIL)  electromigration  //p)

own-check-utilization:
	$(call own_check,utilization,$(call OWN_UTILIZATION,$(CHECKS_DB),$(CHECKS_SIZING)),s/^(PASS|FAIL)  utilization  //p)

own-check-routing_layers:
	$(call own_check,routing_layers,$(call OWN_ROUTING_LAYERS,$(CHECKS_DEF)),s/^(PASS|FAIL)  routing_layers  //p)

own-check-lane_spacing:
	$(call own_check,lane_spacing,$(call OWN_LANE_SPACING,$(CHECKS_DB)),s/^(PASS|FAIL)  lane_spacing  //p)

own-check-decoder_latency:
	$(call own_check,decoder_latency,$(call OWN_DECODER_LATENCY,rtl),s/^FIGURE decoder_latency_cycles ([0-9]+)$$/\1 cycles at width 32 (at most 30)/p)

# Capture in the scan mode (scan enable low), which no sign-off mode times, on the sign-off's parasitics.
own-check-scan_capture:
	$(call own_check,scan_capture,$(call OWN_SCAN_CAPTURE,$(CHECKS_OUT)/scan_capture),s/^(PASS|FAIL)  scan_capture  (slow: .*; fast: .*)$$/\2/p)

# The antenna rules on the GDS with the SRAMs' own layout, a driver or diode counted only from the metal that
# joins it (antenna_strict.sh). It takes about half an hour on the chip.
own-check-antenna_strict:
	$(call own_check,antenna_strict,$(call OWN_ANTENNA_STRICT,$(CHECKS_GDS),orizaba_chip,$(CHECKS_OUT)/antenna_strict),s/^(PASS|FAIL)  antenna_strict  //p)

$(addprefix own-check-netlist_,$(NETLIST_CHECKS)): own-check-netlist_%:
	$(call own_check,netlist_$*,$(call OWN_NETLIST,$(CHECKS_OUT)/netlist_$*,$*),s/^$* (PASS|FAIL): //p)

# BAD INPUTS
# Each bad input is made from the good one at run time: one VDD segment raised to 1 A, an unreadable row
# of currents, a register of u_lane1 moved onto its copy in u_lane0, unplaced buffers of 8% of the core
# box, a decoder that takes eight cycles longer, and a small layout of one gate whose Metal4 wire reaches its
# driver only through Metal5. The netlist script plants its own faults.
own-checks-negative: $(addprefix own-negative-,$(OWN_CHECKS))
	$(call own_summary,$(CHECKS_BAD),$(CHECKS_BAD)/summary.txt)

own-negative-electromigration:
	@rm -rf $(CHECKS_BAD)/ir_overload $(CHECKS_BAD)/ir_unparsed
	@mkdir -p $(CHECKS_BAD)/ir_overload $(CHECKS_BAD)/ir_unparsed
	-cp $(SIGNOFF_OUT)/ir/*.current.csv $(CHECKS_BAD)/ir_overload/
	-cp $(SIGNOFF_OUT)/ir/*.current.csv $(CHECKS_BAD)/ir_unparsed/
	-awk -F, -v OFS=, 'NR == 2 { $$7 = "1.0" } { print }' $(SIGNOFF_OUT)/ir/VDD.current.csv > $(CHECKS_BAD)/ir_overload/VDD.current.csv
	echo "Metal1,370.2100,1319.2200,Metal1,370.4700,1319.2200,unknown" >> $(CHECKS_BAD)/ir_unparsed/VDD.current.csv
	$(call own_negative,electromigration_overload,$(call OWN_ELECTROMIGRATION,$(CHECKS_BAD)/ir_overload),^FAIL  electromigration  worst [1-9][0-9]{2}[0-9]*\.)
	$(call own_negative,electromigration_unparsed,$(call OWN_ELECTROMIGRATION,$(CHECKS_BAD)/ir_unparsed),^ERROR unparsed line in )
	@if grep -q '^PASS ' $(CHECKS_BAD)/electromigration_overload.result \
		&& grep -q '^PASS ' $(CHECKS_BAD)/electromigration_unparsed.result; then \
		echo "PASS electromigration: a segment at 1 A and an unreadable row each failed the check"; \
	else \
		echo "FAIL electromigration: see $(CHECKS_BAD)/electromigration_overload.log and electromigration_unparsed.log"; \
	fi > $(CHECKS_BAD)/electromigration.result

# A bad layout that could not be written fails its negative run, because the check then fails for another
# reason.
own-bad-layouts:
	@mkdir -p $(CHECKS_BAD)
	@rm -f $(CHECKS_BAD)/lanes_together.odb
	-CHECK_DB=$(CHECKS_DB) BAD_DIR=$(CHECKS_BAD) $(CHECKS_OPENROAD) tests/layout/bad_layouts.tcl > $(CHECKS_BAD)/bad_layouts.log 2>&1

# The bad input is a floorplan report whose cells are a fifth larger than the ones that sized the core.
own-negative-utilization:
	@mkdir -p $(CHECKS_BAD)
	sed -E 's/cell area ([0-9]+) um2/echo "cell area $$((\1 * 6 \/ 5)) um2"/e' $(CHECKS_SIZING) > $(CHECKS_BAD)/floorplan_grown.rpt
	$(call own_negative,utilization,$(call OWN_UTILIZATION,$(CHECKS_DB),$(CHECKS_BAD)/floorplan_grown.rpt),^FAIL  utilization  [0-9.]+% over the L)

# The bad input is the final DEF with one signal segment moved up to TopMetal1.
own-negative-routing_layers:
	@mkdir -p $(CHECKS_BAD)
	awk '/^NETS/ { nets = 1 } nets && !done && /\+ ROUTED Metal3/ { sub(/ROUTED Metal3/, "ROUTED TopMetal1"); done = 1 } { print }' \
		$(CHECKS_DEF) > $(CHECKS_BAD)/high_wire.def
	$(call own_negative,routing_layers,$(call OWN_ROUTING_LAYERS,$(CHECKS_BAD)/high_wire.def),^FAIL  routing_layers  1 signal wires)

own-negative-lane_spacing: own-bad-layouts
	$(call own_negative,lane_spacing,$(call OWN_LANE_SPACING,$(CHECKS_BAD)/lanes_together.odb),^FAIL  lane_spacing  closest copies 0.0 um apart)

own-negative-decoder_latency:
	@rm -rf $(CHECKS_BAD)/late_decoder
	@mkdir -p $(CHECKS_BAD)/late_decoder
	@for file in rtl/*.v; do \
		[ "$$file" = rtl/bch_decoder.v ] || ln -s $(CURDIR)/$$file $(CHECKS_BAD)/late_decoder/; \
	done
	sed 's/^module bch_decoder #(/module bch_decoder_core #(/' rtl/bch_decoder.v > $(CHECKS_BAD)/late_decoder/bch_decoder_core.v
	cp tests/layout/late_decoder/bch_decoder.v $(CHECKS_BAD)/late_decoder/
	$(call own_negative,decoder_latency,$(call OWN_DECODER_LATENCY,$(CHECKS_BAD)/late_decoder),^ERROR .*latency [0-9]+ cycles exceeds 30)

# The bad input is a small layout of one gate whose Metal4 wire reaches its driver only through Metal5
# (antenna_bad_gds.py).
own-negative-antenna_strict:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_KLAYOUT_PYTHON) tests/layout/antenna_bad_gds.py $(CHECKS_BAD)/antenna_bad.gds
	$(call own_negative,antenna_strict,$(call OWN_ANTENNA_STRICT,$(CHECKS_BAD)/antenna_bad.gds,antenna_bad,$(CHECKS_BAD)/antenna_strict),^FAIL  antenna_strict  1 gates over a limit \(Ant.b_Metal4 1\); worst 4[0-9]{2}\.[0-9] against 200)

# The netlist script exits 0 only when each planted fault failed its check.
$(addprefix own-negative-netlist_,$(NETLIST_CHECKS)): own-negative-netlist_%:
	$(call own_negative,netlist_$*,! $(call OWN_NETLIST,$(CHECKS_BAD)/netlist_$*,--negative $*),^$* negative case FAILED as expected)

# The bad inputs are capture constraints with 1 ns of hold uncertainty, and the scan mode's constraints
# alone, which leave the scan enable high.
own-negative-scan_capture:
	@mkdir -p $(CHECKS_BAD)
	printf 'source tests/layout/scan_capture.sdc\nset_clock_uncertainty -hold 1.0 [all_clocks]\n' > $(CHECKS_BAD)/capture_hold.sdc
	printf 'set constraint_mode scan\nsource flow/constraints/orizaba_common.sdc\n' > $(CHECKS_BAD)/capture_shift.sdc
	$(call own_negative,scan_capture_hold,$(call OWN_SCAN_CAPTURE,$(CHECKS_BAD)/scan_capture_hold,$(CHECKS_BAD)/capture_hold.sdc),^FAIL  scan_capture  slow: setup -?[0-9.]+ ns, hold -[0-9.]+ ns$$)
	$(call own_negative,scan_capture_shift,$(call OWN_SCAN_CAPTURE,$(CHECKS_BAD)/scan_capture_shift,$(CHECKS_BAD)/capture_shift.sdc),scan_en is not held at 0)
	@if grep -q '^PASS ' $(CHECKS_BAD)/scan_capture_hold.result \
		&& grep -q '^PASS ' $(CHECKS_BAD)/scan_capture_shift.result; then \
		echo "PASS scan_capture: 1 ns of hold uncertainty and a held scan enable each failed the check"; \
	else \
		echo "FAIL scan_capture: see $(CHECKS_BAD)/scan_capture_hold.log and scan_capture_shift.log"; \
	fi > $(CHECKS_BAD)/scan_capture.result
