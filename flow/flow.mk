FLOW_BUILD ?= build/orizaba
NUM_THREADS ?= 4
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# Global placement's target density. The second placement of a release build sets another value, since the
# placement does not change with the thread count (runs 049 and 050).
GPL_DENSITY ?= 0.60

export FLOW_BUILD NUM_THREADS FLOW_HOME PDK_ROOT GPL_DENSITY

FLOW_TOP := orizaba_chip
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb
GPL_DB := $(FLOW_BUILD)/gpl/$(FLOW_TOP).odb
GPL_SCAN_DB := $(FLOW_BUILD)/gpl_scan/$(FLOW_TOP).odb
PLACE_DB := $(FLOW_BUILD)/place/$(FLOW_TOP).odb
SCAN_DB := $(FLOW_BUILD)/scan/$(FLOW_TOP).odb
CTS_DB := $(FLOW_BUILD)/cts/$(FLOW_TOP).odb
GRT_DB := $(FLOW_BUILD)/grt/$(FLOW_TOP).odb
ROUTE_DB := $(FLOW_BUILD)/route/$(FLOW_TOP).odb
ROUTE_TIMING := $(FLOW_BUILD)/route_timing/timing.rpt
FINAL_DB := $(FLOW_BUILD)/final/$(FLOW_TOP).odb
FINAL_GDS := $(FLOW_BUILD)/final/$(FLOW_TOP).gds
PLACED_ODB := $(GPL_SCAN_DB)
FLOORPLAN_CHECK := CHECK_DB=$(GPL_SCAN_DB) SCAN_REQUIRED=1 $(OPENROAD) flow/scripts/check_floorplan.tcl
KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

SYNTH_INPUTS := $(RTL_FILES) flow/scripts/synth.tcl
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/scripts/setup.tcl flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl flow/scripts/pads.tcl flow/scripts/pdn.tcl
GPL_INPUTS := $(FLOORPLAN_DB) flow/scripts/setup.tcl flow/scripts/gpl.tcl flow/scripts/spare_cells.tcl $(CONSTRAINTS)
GPL_SCAN_INPUTS := $(GPL_DB) flow/scripts/setup.tcl flow/scripts/gpl_scan.tcl flow/scripts/scan_chains.tcl \
	flow/scripts/constraints.tcl $(CONSTRAINTS)
PLACE_INPUTS := $(GPL_DB) flow/scripts/setup.tcl flow/scripts/place.tcl $(CONSTRAINTS)
SCAN_INPUTS := $(PLACE_DB) flow/scripts/setup.tcl flow/scripts/scan.tcl flow/scripts/scan_chains.tcl \
	flow/scripts/constraints.tcl $(CONSTRAINTS)
CTS_INPUTS := $(SCAN_DB) flow/scripts/setup.tcl flow/scripts/reports.tcl flow/scripts/cts.tcl flow/scripts/repair.tcl \
	flow/scripts/rebuffer_chains.tcl flow/scripts/skew.tcl flow/scripts/rail_currents.tcl flow/scripts/transmit_hold.tcl \
	$(CONSTRAINTS)
GRT_INPUTS := $(CTS_DB) flow/scripts/setup.tcl flow/scripts/reports.tcl flow/scripts/grt.tcl flow/scripts/grt_route.tcl \
	flow/scripts/sram_diodes.tcl \
	flow/scripts/repair.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/rail_currents.tcl flow/scripts/skew.tcl \
	flow/scripts/transmit_hold.tcl $(CONSTRAINTS)
ROUTE_INPUTS := $(GRT_DB) flow/scripts/setup.tcl flow/scripts/route.tcl flow/scripts/antennas.tcl
ECO_INPUTS := flow/scripts/setup.tcl flow/scripts/reports.tcl flow/scripts/eco_repair.tcl flow/scripts/antennas.tcl \
	flow/scripts/sram_diodes.tcl \
	flow/scripts/extract.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_detours.py flow/scripts/rebuffer_chains.tcl flow/scripts/rail_currents.tcl flow/scripts/skew.tcl \
	flow/scripts/transmit_hold.tcl $(CONSTRAINTS)
FINAL_INPUTS := $(ROUTE_DB) $(ECO_INPUTS) flow/scripts/final.tcl flow/scripts/final_timing.tcl
GDS_INPUTS := $(FINAL_DB) flow/scripts/gds.py flow/scripts/fill.py

.PHONY: synth floorplan gpl gpl-scan place scan cts grt route route-timing final gds spare-table flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
gpl: $(GPL_DB)
gpl-scan: $(GPL_SCAN_DB)
place: $(PLACE_DB)
scan: $(SCAN_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
route-timing: $(ROUTE_TIMING)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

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

$(FLOW_BUILD)/gpl/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$(GPL_INPUTS),$(NUM_THREADS) $(GPL_DENSITY))

$(FLOW_BUILD)/gpl_scan/inputs.sha256: $(GPL_DB) FORCE
	$(call content_stamp,$(GPL_SCAN_INPUTS),$(NUM_THREADS))

$(FLOW_BUILD)/place/inputs.sha256: $(GPL_DB) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(NUM_THREADS))

$(FLOW_BUILD)/scan/inputs.sha256: $(PLACE_DB) FORCE
	$(call content_stamp,$(SCAN_INPUTS),$(NUM_THREADS))

$(FLOW_BUILD)/cts/inputs.sha256: $(SCAN_DB) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(NUM_THREADS))

$(FLOW_BUILD)/grt/inputs.sha256: $(CTS_DB) FORCE
	$(call content_stamp,$(GRT_INPUTS),$(NUM_THREADS) $(GRT_HOLD_MARGIN))

$(FLOW_BUILD)/route/inputs.sha256: $(GRT_DB) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(NUM_THREADS))

$(FLOW_BUILD)/final/inputs.sha256: $(ROUTE_DB) FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(NUM_THREADS) $(ECO_ROUNDS) $(DETOUR_MIN_PATH_UM))

$(FLOW_BUILD)/gds/inputs.sha256: $(FINAL_DB) FORCE
	$(call content_stamp,$(GDS_INPUTS),)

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

# A stage runs its script into a log of its own and shows the log's tail when it fails.
define run_stage
	$(2) > $(FLOW_BUILD)/$(1) 2>&1 || { tail -30 $(FLOW_BUILD)/$(1); exit 1; }
endef

# Stitching, then the scan and BIST constraints checked on the stitched database.
define stitch_stage
	$(call run_stage,$(1)/$(1).log,$(OPENROAD) flow/scripts/$(2))
	for mode in scan bist; do \
		$(call run_stage,$(1)/constraints_$$mode.log,CHECK_DB=$@ MODE=$$mode $(OPENROAD) flow/scripts/constraints.tcl); \
	done
	cat $(FLOW_BUILD)/$(1)/scan_chains.rpt
endef

$(GPL_DB): $(FLOW_BUILD)/gpl/inputs.sha256
	$(call run_stage,gpl/gpl.log,$(OPENROAD) flow/scripts/gpl.tcl)

# CI's checks read the chains stitched on the global placement (gpl_scan.tcl), with the scan and BIST
# constraints checked on them as in the scan stage. No later stage reads this database.
$(GPL_SCAN_DB): $(FLOW_BUILD)/gpl_scan/inputs.sha256
	$(call stitch_stage,gpl_scan,gpl_scan.tcl)

$(PLACE_DB): $(FLOW_BUILD)/place/inputs.sha256
	$(call run_stage,place/place.log,$(OPENROAD) flow/scripts/place.tcl)
	cat $(FLOW_BUILD)/place/wns.rpt

$(SCAN_DB): $(FLOW_BUILD)/scan/inputs.sha256
	$(call stitch_stage,scan,scan.tcl)

# The tree is built and repaired at the slow corner, then each mode is repaired one corner a session,
# and the functional mode's setup is repaired last. The BIST mode repairs slew too: its port nets to the
# six SRAMs are constant in the functional mode, where repair passes them by (2.9 ns of slew at A_BIST_WEN).
# The first session also moves clock buffers off Metal1 rail sections whose current is over the budget
# (rail_currents.tcl), at the fast corner, whose currents are the highest.
CTS_REPAIRS := func:fast:rails+hold scan:slow:design+setup+hold scan:fast:hold bist:slow:design+setup+hold bist:fast:hold \
	func:slow:setup

$(CTS_DB): $(FLOW_BUILD)/cts/inputs.sha256
	$(call run_stage,cts/cts.log,CORNERS=slow $(OPENROAD) flow/scripts/cts.tcl)
	previous=$(FLOW_BUILD)/cts/tree.odb; \
	for repair in $(CTS_REPAIRS); do \
		IFS=: read -r mode corner steps <<< "$$repair"; \
		next=$(FLOW_BUILD)/cts/repair_$${mode}_$$corner.odb; \
		$(call run_stage,cts/repair_$${mode}_$$corner.log,REPAIR_IN=$$previous REPAIR_OUT=$$next REPAIR_STAGE=cts \
			MODE=$$mode CORNERS=$$corner REPAIR_STEPS="$${steps//+/ }" $(OPENROAD) flow/scripts/repair.tcl); \
		previous=$$next; \
	done; \
	cp $$previous $@
	cat $(FLOW_BUILD)/cts/timing_func_slow.rpt $(FLOW_BUILD)/cts/timing_func_fast.rpt

# Global route and its repairs at the slow corner, hold at the fast corner in the functional and scan
# modes in sessions of their own (run 049's routed database missed hold by 0.07 ns on a shift path into
# the host capture registers, which no stage before it repaired), then the second global route with its
# electrical and antenna repair. Hold is repaired on placement estimates
# to 0.1 ns here, since they understate the routed wires.
GRT_HOLD_MARGIN := 0.1

$(GRT_DB): $(FLOW_BUILD)/grt/inputs.sha256
	$(call run_stage,grt/grt.log,HOLD_MARGIN=$(GRT_HOLD_MARGIN) CORNERS=slow $(OPENROAD) flow/scripts/grt.tcl)
	$(call run_stage,grt/repair_func_fast.log,REPAIR_IN=$(FLOW_BUILD)/grt/repair_slow.odb \
		REPAIR_OUT=$(FLOW_BUILD)/grt/repair_func_fast.odb REPAIR_STAGE=grt MODE=func CORNERS=fast REPAIR_STEPS=hold \
		HOLD_MARGIN=$(GRT_HOLD_MARGIN) \
		$(OPENROAD) flow/scripts/repair.tcl)
	$(call run_stage,grt/repair_scan_fast.log,REPAIR_IN=$(FLOW_BUILD)/grt/repair_func_fast.odb \
		REPAIR_OUT=$(FLOW_BUILD)/grt/repair_scan_fast.odb REPAIR_STAGE=grt MODE=scan CORNERS=fast REPAIR_STEPS=hold \
		HOLD_MARGIN=$(GRT_HOLD_MARGIN) \
		$(OPENROAD) flow/scripts/repair.tcl)
	$(call run_stage,grt/grt_route.log,CORNERS="slow fast" $(OPENROAD) flow/scripts/grt_route.tcl)
	cat $(FLOW_BUILD)/grt/timing_grt.rpt

$(ROUTE_DB): $(FLOW_BUILD)/route/inputs.sha256
	$(call run_stage,route/route.log,$(OPENROAD) flow/scripts/route.tcl)
	tail -5 $(FLOW_BUILD)/route/antenna.rpt

# The routed database before any ECO round, timed in every mode at the slow and fast corners on the
# extraction that the ECO rounds use (scaled as the sign-off scales it), one mode and corner a session.
ROUTE_TIMING_INPUTS := $(ROUTE_DB) flow/scripts/setup.tcl flow/scripts/reports.tcl flow/scripts/extract.tcl \
	flow/scripts/eco_extract.tcl flow/scripts/stage_timing.tcl $(CONSTRAINTS)

$(FLOW_BUILD)/route_timing/inputs.sha256: $(ROUTE_DB) FORCE
	$(call content_stamp,$(ROUTE_TIMING_INPUTS),$(NUM_THREADS))

$(ROUTE_TIMING): $(FLOW_BUILD)/route_timing/inputs.sha256
	for corner in slow fast; do \
		$(call run_stage,route_timing/extract_$$corner.log,CORNERS=$$corner ECO_IN=$(ROUTE_DB) \
			ECO_SPEF=$(FLOW_BUILD)/route_timing/$$corner.spef $(OPENROAD) flow/scripts/eco_extract.tcl); \
		for mode in func scan bist; do \
			$(call run_stage,route_timing/$${mode}_$$corner.log,CORNERS=$$corner MODE=$$mode TIMING_IN=$(ROUTE_DB) \
				TIMING_SPEF=$(FLOW_BUILD)/route_timing/$$corner.spef TIMING_STAGE=route_timing \
				$(OPENROAD) flow/scripts/stage_timing.tcl); \
		done; \
	done
	grep -H 'worst slack' $(FLOW_BUILD)/route_timing/timing_*.rpt > $@
	cat $@

# ECO rounds on the routed database, each in one mode at one corner, on extracted parasitics scaled to the
# sign-off's RC corner: for example func:slow:design+setup or func:fast:hold (steps: detours, sramnets,
# clockslew, design, skew, synchold, setup, hold, sizeup, rails; eco_repair.tcl and rail_currents.tcl describe them). Each round
# extracts in a session of its own, repairs, and routes only the nets that it changed (eco_repair.tcl says
# why). The default is five rounds:
# - the functional mode at the slow corner: repeaters on the long routed nets into and out of the SRAMs
#   (sramnets, eco_detours.py; run 049's sign-off found receive bank 1's A_BIST_ADDR[0] at 1.535 ns of slew
#   without them, on 2,358 um of routed path), repeaters on leaf clock nets whose register clock pins are
#   over 0.18 ns of slew (clockslew: the sign-off's 150 ps at the typical corner, which the flow does not
#   load; eco_repair.tcl), drivers of pins over their slew or capacitance limits on the
#   extraction sized up (sizeup, since electrical repair counts a net that it has stripped of its parasitics
#   as repaired, run 035), electrical repair, later clocks for registers under the setup margin with time to
#   spare after them (skew), setup, and hold, which at the slow corner is the SRAM data inputs' (their hold
#   time is about 1 ns there);
# - the functional mode at the slow corner again: later clocks (skew), setup and hold. It was added for the
#   host credit path from the voted lanes into u_host.granted, which crossed the core on about 950 um of
#   routed wire and entered the ECO rounds of run 061 at -0.47 ns; one skew step with setup repair left it
#   at -0.18 ns. Since the floorplan places the host credit registers beside the grant (run 067), that path
#   enters the rounds met, and the round repairs what the first one leaves under the margin;
# - the functional mode at the fast corner: repeaters on nets routed over 2,500 um and clock sinks moved off
#   leaves whose wire to them runs round the SRAMs (detours), clock buffers that overload a Metal1 rail section between two
#   strap via stacks move apart (rails, at the fast corner, whose currents are the highest), electrical
#   repair and sizeup against the fast corner's limits (the SRAM inputs allow 0.38 ns of slew there), a
#   later clock for a synchronizer's first stage where hold into its second stage is under the margin
#   (synchold, since the net between them is dont_touch; skew.tcl; up to three chains, each timed again),
#   and hold;
#   every hold step ends with a delay cell at each data pin that hold repair left under the margin
#   (mend_hold in eco_repair.tcl, since repair can stop without a buffer there, RSZ-0064);
# - the scan mode at the fast corner: synchold again, and hold of the shift paths;
# - the functional mode at the slow corner once more: sizeup, setup and hold. The fast rounds' hold buffers
#   and their wires can take a slow-corner slew over its limit, which those rounds do not load: run 073's
#   fifth round entered with replay bank 1's A_DIN[59] at 0.61 ns (at most 0.5952 ns), behind a
#   sg13g2_buf_2, and the sign-off's electrical check failed on it. The host receive data pins are the
#   scan inputs of the chains, so the fast rounds' hold buffers between those pads and their capture
#   registers serve the scan mode, whose core_clk reaches the registers about 1 ns later than host_rx_clk,
#   and they cost functional setup at the slow corner, which those rounds do not load: run 067 ended its
#   fourth round at -0.067 ns there (host_rx_data[3], nine delay cells), with 0.54 ns of scan hold to spare.
# Each round's class of violation comes from the routed wires themselves: the estimates before routing
# take the sign-off's corner scaling and margins, but not the routes' detours round the SRAMs or the
# clock nets' routed loads.
# The detours step puts repeaters on nets whose routed path from the driver to a load is longer than this (um).
DETOUR_MIN_PATH_UM ?= 2500
ECO_ROUNDS ?= func:slow:sramnets+clockslew+sizeup+design+skew+setup+hold func:slow:skew+setup+hold \
	func:fast:detours+rails+design+sizeup+synchold+hold scan:fast:synchold+hold func:slow:sizeup+setup+hold

# Each round's database keeps a key: the hash of the route stage's inputs, the ECO scripts, the thread
# count and the rounds up to it. A round whose key is unchanged is not run again, so rounds appended to
# ECO_ROUNDS start from the last one's database.
$(FINAL_DB): $(FLOW_BUILD)/final/inputs.sha256 | $(ROUTE_TIMING)
	previous=$(ROUTE_DB); \
	key=$$({ cat $(FLOW_BUILD)/route/inputs.sha256; sha256sum $(ECO_INPUTS); echo $(NUM_THREADS) $(DETOUR_MIN_PATH_UM); } | sha256sum | cut -c1-64); \
	index=0; \
	for round in $(ECO_ROUNDS); do \
		IFS=: read -r mode corners steps <<< "$$round"; \
		index=$$((index + 1)); \
		tag=eco$${index}_$${mode}_$${corners//+/_}; \
		next=$(FLOW_BUILD)/final/$$tag.odb; \
		key=$$(echo "$$key $$round" | sha256sum | cut -c1-64); \
		if [ -f $$next ] && [ "$$(cat $$next.key 2>/dev/null)" = "$$key" ]; then \
			echo "ECO round $$round unchanged: $$next"; previous=$$next; continue; \
		fi; \
		rm -f $$next.key; \
		$(call run_stage,final/$${tag}_extract.log,ECO_IN=$$previous ECO_SPEF=$(FLOW_BUILD)/final/$$tag.spef \
			CORNERS="$${corners//+/ }" $(OPENROAD) flow/scripts/eco_extract.tcl); \
		for plan in detours sramnets; do \
			if [[ +$$steps+ == *+$$plan+* ]]; then \
				$(call run_stage,final/$${tag}_plan.log,DETOUR_MIN_PATH_UM=$(DETOUR_MIN_PATH_UM) openroad -python -no_splash -exit \
					flow/scripts/eco_detours.py $$previous $(FLOW_BUILD)/final/$${tag}_plan.tcl $(FLOW_BUILD)/final/$${tag}_plan.rpt $$plan); \
			fi; \
		done; \
		$(call run_stage,final/$$tag.log,ECO_IN=$$previous ECO_OUT=$$next ECO_SPEF=$(FLOW_BUILD)/final/$$tag.spef \
			ECO_PLAN=$(FLOW_BUILD)/final/$${tag}_plan.tcl ECO_TAG=$$tag \
			MODE=$$mode CORNERS="$${corners//+/ }" ECO_STEPS="$${steps//+/ }" $(OPENROAD) flow/scripts/eco_repair.tcl); \
		echo $$key > $$next.key; \
		previous=$$next; \
	done; \
	$(call run_stage,final/final.log,FINAL_IN=$$previous CORNERS=slow $(OPENROAD) flow/scripts/final.tcl)
	for corner in slow fast; do \
		$(call run_stage,final/timing_$$corner.log,CORNERS=$$corner $(OPENROAD) flow/scripts/final_timing.tcl); \
	done
	cat $(FLOW_BUILD)/final/timing_final_slow.rpt $(FLOW_BUILD)/final/timing_final_fast.rpt

# GDS
# The layout is streamed from the DEF, then the kit's seal ring and our own density fill are added in the
# top cell.
$(FINAL_GDS): $(FLOW_BUILD)/gds/inputs.sha256
	$(call run_stage,gds/stream.log,$(KLAYOUT) -rd def_file=$(FLOW_BUILD)/final/$(FLOW_TOP).def \
		-rd gds_file=$(FLOW_BUILD)/gds/streamed.gds -r flow/scripts/gds.py)
	$(call run_stage,gds/sealring.log,$(KLAYOUT) -rd input=$(FLOW_BUILD)/gds/streamed.gds \
		-rd output=$(FLOW_BUILD)/gds/sealed.gds -rd width=$$(cat $(FLOW_BUILD)/final/die_um) \
		-rd height=$$(cat $(FLOW_BUILD)/final/die_um) -r $(KIT_SCRIPTS)/sealring.py)
	$(call run_stage,gds/fill.log,$(KLAYOUT) -rd input=$(FLOW_BUILD)/gds/sealed.gds -rd output=$@ \
		-rd def_file=$(FLOW_BUILD)/final/$(FLOW_TOP).def -rd threads=$(NUM_THREADS) -r flow/scripts/fill.py)

# SPARE CELL TABLE
# The table of spare clusters in the physical design notes, from a database as it stands (the scan stage's
# unless SPARE_DB says otherwise), so make spare-table never starts the flow. SPARE_RUN names the run that
# built the database.
SPARE_DB ?= $(SCAN_DB)
SPARE_RUN ?=

spare-table:
	@test -n "$(SPARE_RUN)" || { echo "make spare-table needs SPARE_RUN, the run that built $(SPARE_DB) (e.g. SPARE_RUN='run 045')"; exit 1; }
	@test -f $(SPARE_DB) || { echo "no database at $(SPARE_DB)"; exit 1; }
	$(OPENROAD) -python flow/scripts/spare_table.py $(SPARE_DB) --run "$(SPARE_RUN)" --doc doc/physical.rst

flow-clean:
	rm -rf $(addprefix $(FLOW_BUILD)/,synth floorplan gpl gpl_scan place scan cts grt route route_timing final gds)
