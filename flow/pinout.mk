PINOUT_DB ?= $(FINAL_DB)
PINOUT_RUN ?=
PINOUT_BAD = $(CHECKS_BAD)/pinout
PINOUT_CHECK = python3 tests/layout/pinout_check.py $(1) $(2)
PINOUT_CASES := swapped_sides missing_pad notch_pad lost_pair unparsed_row interface_moved

.PHONY: pinout pinout-check pinout-check-negative

# PINOUT
# The database is read as it stands, so make pinout never starts the flow. The run's name goes into the
# document's first line.
pinout:
	@test -n "$(PINOUT_RUN)" || { echo "make pinout needs PINOUT_RUN, the run that built $(PINOUT_DB) (e.g. PINOUT_RUN='run 041')"; exit 1; }
	@test -f $(PINOUT_DB) || { echo "no database at $(PINOUT_DB)"; exit 1; }
	$(OPENROAD) -python flow/scripts/pinout.py $(PINOUT_DB) --run "$(PINOUT_RUN)" --out doc/pinout.rst

pinout-check:
	$(call PINOUT_CHECK,doc/pinout.rst,doc/interface.rst)

# BAD INPUTS
# Copies of the pinout with two pads' sides swapped, a pad left out, a signal pad beside the notch, the
# south VSS pad traded with the east VDD pad and an unreadable bond pad centre, and a copy of the interface
# document that moves host transmit to the east. Each must fail the check for its own reason, which
# own_negative of the own checks confirms.
pinout-check-negative:
	@rm -rf $(PINOUT_BAD)
	python3 tests/layout/pinout_bad_inputs.py doc/pinout.rst doc/interface.rst $(PINOUT_BAD)
	$(call own_negative,pinout_swapped_sides,$(call PINOUT_CHECK,$(PINOUT_BAD)/swapped_sides.rst,doc/interface.rst),^fail  sides  east: .*link_rx_data\[0\] on the west)
	$(call own_negative,pinout_missing_pad,$(call PINOUT_CHECK,$(PINOUT_BAD)/missing_pad.rst,doc/interface.rst),^fail  signal pads  .*missing link_tx_data\[5\])
	$(call own_negative,pinout_notch_pad,$(call PINOUT_CHECK,$(PINOUT_BAD)/notch_pad.rst,doc/interface.rst),^fail  notch  host_tx_data\[7\] .*beside the notch)
	$(call own_negative,pinout_lost_pair,$(call PINOUT_CHECK,$(PINOUT_BAD)/lost_pair.rst,doc/interface.rst),^fail  supply pairs  south: has no VSS pad)
	$(call own_negative,pinout_unparsed_row,$(call PINOUT_CHECK,$(PINOUT_BAD)/unparsed_row.rst,doc/interface.rst),^ERROR .*cannot read the number or the bond pad centre)
	$(call own_negative,pinout_interface_moved,$(call PINOUT_CHECK,doc/pinout.rst,$(PINOUT_BAD)/interface_moved.rst),^fail  sides  east: .*host_tx_data\[0\] on the north)
	@for case in $(PINOUT_CASES); do \
		cat $(CHECKS_BAD)/pinout_$$case.result 2>/dev/null || echo "FAIL pinout_$$case: no result"; \
	done > $(PINOUT_BAD)/summary.txt
	@! grep -v '^PASS ' $(PINOUT_BAD)/summary.txt
