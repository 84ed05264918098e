FLOW_BUILD ?= build/orizaba
NUM_THREADS ?= 4
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

export FLOW_BUILD NUM_THREADS FLOW_HOME PDK_ROOT

FLOW_TOP := orizaba_chip
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb
PLACE_DB := $(FLOW_BUILD)/place/$(FLOW_TOP).odb
PLACED_ODB := $(PLACE_DB)
FLOORPLAN_CHECK := CHECK_DB=$(PLACE_DB) $(OPENROAD) flow/scripts/check_floorplan.tcl

SYNTH_INPUTS := $(RTL_FILES) flow/scripts/synth.tcl
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/scripts/setup.tcl flow/scripts/floorplan.tcl flow/scripts/pads.tcl flow/scripts/pdn.tcl
PLACE_INPUTS := $(FLOORPLAN_DB) flow/scripts/setup.tcl flow/scripts/constraints.tcl flow/scripts/place.tcl $(CONSTRAINTS)

.PHONY: synth floorplan place flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# CONTENT STAMPS
# A stage's stamp holds the sha256 of its inputs' names and contents (and of settings that change its result),
# and is rewritten only when that changes. Stages depend on stamps, so a touched but unchanged file,
# or a stage that rebuilds an identical output, starts nothing downstream.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

$(FLOW_BUILD)/synth/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),$(RTL_FILES))

$(FLOW_BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(NUM_THREADS))

$(FLOW_BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(NUM_THREADS))

# STAGES
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $(FLOW_BUILD)/synth/rtl.list
	RTL_LIST=$(FLOW_BUILD)/synth/rtl.list SYNTH_DIR=$(FLOW_BUILD)/synth \
		yosys -c flow/scripts/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	cat $(FLOW_BUILD)/synth/cells.rpt

$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha256
	$(OPENROAD) flow/scripts/floorplan.tcl > $(FLOW_BUILD)/floorplan/floorplan.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/floorplan/floorplan.log; exit 1; }
	cat $(FLOW_BUILD)/floorplan/floorplan.rpt

$(PLACE_DB): $(FLOW_BUILD)/place/inputs.sha256
	for mode in scan bist; do \
		MODE=$$mode $(OPENROAD) flow/scripts/constraints.tcl > $(FLOW_BUILD)/place/constraints_$$mode.log 2>&1 \
			|| { tail -30 $(FLOW_BUILD)/place/constraints_$$mode.log; exit 1; }; \
	done
	$(OPENROAD) flow/scripts/place.tcl > $(FLOW_BUILD)/place/place.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/place/place.log; exit 1; }
	cat $(FLOW_BUILD)/place/wns.rpt

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place
