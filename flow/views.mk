HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_REPORT ?= build/signoff/orizaba/report.json
VIEWS_STA := sta -no_init -no_splash -threads $(NUM_THREADS) -exit

HANDOFF_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(FLOW_TOP)_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(FLOW_TOP)_$(corner).spef)
HANDOFF_SDC := $(addprefix $(HANDOFF)/,$(notdir $(CONSTRAINTS)))
HANDOFF_VIEWS := $(HANDOFF)/$(FLOW_TOP).gds $(HANDOFF)/$(FLOW_TOP).lef $(HANDOFF)/$(FLOW_TOP).v \
	$(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# The read-back of a hand-off folder: $(1) is the folder, $(2) its report, $(3) the sign-off's report.
VIEWS_CHECK = python3 flow/scripts/views_check.py --handoff $(1) --report $(2) --top $(FLOW_TOP) \
	--corners "$(VIEW_CORNERS)" --constraints $(CONSTRAINTS) --timing-constraints flow/constraints/orizaba_func.sdc \
	--tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --flow-final $(FLOW_BUILD)/final \
	--database $(FINAL_DB) \
	--signoff-report $(3) --openroad "$(OPENROAD)" --klayout "$(KLAYOUT)" --sta "$(VIEWS_STA)"

.PHONY: views views-check views-check-negative

# The views are built from the final database and GDS as they stand: make final and make gds build those.
views: $(HANDOFF_VIEWS)
	$(call VIEWS_CHECK,$(HANDOFF),$(HANDOFF)/readback.rpt,$(SIGNOFF_REPORT))

views-check:
	$(call VIEWS_CHECK,$(HANDOFF),$(HANDOFF)/readback.rpt,$(SIGNOFF_REPORT))

# STAMPS
# Content stamps as in the flow, so that a view is written again only when its sources change. The final
# stage's parasitics count only where they were extracted from the database as it is now.
FINAL_SPEF := $(foreach corner,slow fast,$(FLOW_BUILD)/final/$(FLOW_TOP)_$(corner).spef)

define require_file
	@test -f $(1) || { echo "no $(1): build it first (make $(2))"; exit 1; }
endef

$(HANDOFF_WORK)/database.sha256: FORCE
	$(call require_file,$(FINAL_DB),final)
	$(call content_stamp,$(FINAL_DB) flow/scripts/setup.tcl flow/scripts/views_lef.tcl flow/scripts/views_netlist.tcl \
		flow/scripts/views_model.tcl $(CONSTRAINTS),)

$(HANDOFF_WORK)/parasitics.sha256: FORCE
	$(call require_file,$(FINAL_DB),final)
	$(call content_stamp,$(FINAL_DB) flow/scripts/setup.tcl flow/scripts/extract.tcl flow/scripts/views_extract.tcl \
		$(shell for spef in $(FINAL_SPEF); do [ $$spef -nt $(FINAL_DB) ] && echo $$spef; done),)

$(HANDOFF_WORK)/gds.sha256: FORCE
	$(call require_file,$(FINAL_GDS),gds)
	$(call content_stamp,$(FINAL_GDS),)

# VIEWS
$(HANDOFF)/$(FLOW_TOP).gds: $(HANDOFF_WORK)/gds.sha256
	cp $(FINAL_GDS) $@

$(HANDOFF)/$(FLOW_TOP).lef: $(HANDOFF_WORK)/database.sha256
	$(call run_stage,handoff/work/lef.log,VIEWS_DB=$(FINAL_DB) VIEWS_LEF=$@ VIEWS_SCRATCH=$(HANDOFF_WORK) \
		$(OPENROAD) flow/scripts/views_lef.tcl)

$(HANDOFF)/$(FLOW_TOP).v: $(HANDOFF_WORK)/database.sha256
	$(call run_stage,handoff/work/netlist.log,VIEWS_DB=$(FINAL_DB) VIEWS_NETLIST=$@ $(OPENROAD) flow/scripts/views_netlist.tcl)

# The final stage's parasitics of a corner are taken where they are newer than the database; the other
# corners are extracted here the same way.
$(HANDOFF)/$(FLOW_TOP)_%.spef: $(HANDOFF_WORK)/parasitics.sha256
	corner=$(firstword $(subst _, ,$*)); \
	final=$(FLOW_BUILD)/final/$(FLOW_TOP)_$$corner.spef; \
	if [ $$final -nt $(FINAL_DB) ]; then \
		cp $$final $@; \
		echo "parasitics of $* from $$final" > $(HANDOFF_WORK)/spef_$*.log; \
	else \
		$(call run_stage,handoff/work/spef_$*.log,CORNERS=$$corner VIEWS_DB=$(FINAL_DB) VIEWS_SPEF=$@ \
			$(OPENROAD) flow/scripts/views_extract.tcl); \
	fi

# One corner a session: with several loaded, the fast model gets the slow delays.
$(HANDOFF)/$(FLOW_TOP)_%.lib: $(HANDOFF)/$(FLOW_TOP)_%.spef $(HANDOFF_WORK)/database.sha256
	$(call run_stage,handoff/work/model_$*.log,CORNERS=$(firstword $(subst _, ,$*)) VIEWS_DB=$(FINAL_DB) \
		VIEWS_SPEF=$< VIEWS_LIBERTY=$@ VIEWS_SCRATCH=$(HANDOFF_WORK) $(OPENROAD) flow/scripts/views_model.tcl)

$(HANDOFF)/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# BAD VIEWS
# The read-back must fail on a hand-off folder with damaged views, each for its own reason: the tool's own
# abstract, whose TopMetal2 obstruction covers the bond pads; a GDS cut short; the tool's own timing model,
# whose forwarded clock pins have arcs from themselves; the slow corner's parasitics cut in half; the scan
# mode's constraints edited; and a sign-off report whose typical setup slack is 99 ns.
HANDOFF_BAD := $(FLOW_BUILD)/handoff_bad

views-check-negative:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/work
	cp $(HANDOFF_WORK)/libraries_*.txt $(HANDOFF_BAD)/work/
	for view in $(HANDOFF_VIEWS); do ln -s $$(realpath $$view) $(HANDOFF_BAD)/; done
	rm $(HANDOFF_BAD)/$(FLOW_TOP).lef $(HANDOFF_BAD)/$(FLOW_TOP).gds $(HANDOFF_BAD)/$(FLOW_TOP)_typ_1p20V_25C.lib \
		$(HANDOFF_BAD)/$(FLOW_TOP)_slow_1p08V_125C.spef $(HANDOFF_BAD)/orizaba_scan.sdc
	cp $(HANDOFF_WORK)/$(FLOW_TOP)_abstract.lef $(HANDOFF_BAD)/$(FLOW_TOP).lef
	head -c 1000000 $(HANDOFF)/$(FLOW_TOP).gds > $(HANDOFF_BAD)/$(FLOW_TOP).gds
	cp $(HANDOFF_WORK)/$(FLOW_TOP)_typ_1p20V_25C.raw.lib $(HANDOFF_BAD)/$(FLOW_TOP)_typ_1p20V_25C.lib
	head -c $$(( $$(stat -c %s $(HANDOFF)/$(FLOW_TOP)_slow_1p08V_125C.spef) / 2 )) $(HANDOFF)/$(FLOW_TOP)_slow_1p08V_125C.spef \
		> $(HANDOFF_BAD)/$(FLOW_TOP)_slow_1p08V_125C.spef
	sed '$$a # edited' flow/constraints/orizaba_scan.sdc > $(HANDOFF_BAD)/orizaba_scan.sdc
	echo '{"figures": {"setup_slack_func_typ_1p20V_25C_ns": 99.0}}' > $(HANDOFF_BAD)/signoff_report.json
	if $(call VIEWS_CHECK,$(HANDOFF_BAD),$(HANDOFF_BAD)/readback.rpt,$(HANDOFF_BAD)/signoff_report.json) > $(HANDOFF_BAD)/readback.log 2>&1; then \
		echo "FAIL views-check: passed on the bad views, see $(HANDOFF_BAD)/readback.rpt"; exit 1; \
	fi
	@status=0; \
	for expected in "lef:TopMetal2 obstruction covers pin" "gds:cannot read" \
		"liberty typ_1p20V_25C:timing group from output port" "timing slow_1p08V_125C:read_spef" \
		"sdc orizaba_scan.sdc:differs from" "timing typ_1p20V_25C:DIFFERS"; do \
		item=$${expected%%:*}; reason=$${expected#*:}; \
		if sed -n "/^FAIL $$item$$/,/^[A-Z]/p" $(HANDOFF_BAD)/readback.rpt | grep -q -- "$$reason"; then \
			echo "PASS views-check: $$item failed ($$reason)"; \
		else \
			echo "FAIL views-check: $$item did not fail with '$$reason', see $(HANDOFF_BAD)/readback.rpt"; status=1; \
		fi; \
	done; \
	exit $$status
