# Own sign-off checks beside the signoff command (make check-own)

CHECKS := build/checks
CHECK_VIEWS := $(CHECKS)/layout
CHECK_PART := build/dpe_part
CHECK_TOP := build/lovage_dpe
CHECK_RTL := $(sort $(wildcard rtl/*.v))
CHECK_TOOLS := tools/checks
SIMULATE := bash $(CHECK_TOOLS)/simulate.sh
KIT_VERILOG := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODELS := models/fakeram_256x128.v models/fakeram7_128x64.v
CHECK_PART_RTL := $(filter-out rtl/lovage_dpe.v,$(CHECK_RTL))
SIGNOFF_PART_REPORT ?= build/signoff/dpe_part.full/report.json
SIGNOFF_TOP_REPORT ?= build/signoff/lovage_dpe.full/report.json
CHECK_TOP_DB = $(firstword $(wildcard $(CHECK_TOP)/6_final.odb $(CHECK_TOP)/3_place.odb) $(CHECK_TOP)/6_final.odb)

# Each recipe runs all of its steps and then fails if any of them failed.
verdict = if [ $$status -eq 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; fi; exit $$status

.PHONY: check-own check-views check-xprop check-scan check-flat-timing check-netlist-latency check-targets
.PHONY: check-equiv-cordic check-budgets

check-own:
	@status=0; \
	$(MAKE) --no-print-directory -k check-equiv-cordic check-xprop check-scan check-flat-timing check-netlist-latency check-targets check-budgets || status=1; \
	$(call verdict,check-own)

# The rotator's 01 quadrant test may read bit 14 as 1: an equivalence proof of
# the mutant that the sign-off draw leaves alive against the RTL (it fails on a
# changed test that is not equal, such as {1'b0, input_angle[14]})
check-equiv-cordic:
	@bash $(CHECK_TOOLS)/equiv_cordic_quadrant.sh $(CHECKS)/equiv_cordic_quadrant

# Netlist and parasitics of each level, routed or else placed
check-views:
	@bash $(CHECK_TOOLS)/layout_views.sh dpe_part $(CHECK_VIEWS)
	@bash $(CHECK_TOOLS)/layout_views.sh lovage_dpe $(CHECK_VIEWS)

# No control output unknown after both resets from an all-X start: RTL, the
# partition's netlist, and the top's netlist with the partition as RTL
check-xprop:
	@mkdir -p $(CHECKS)/xprop
	@status=0; \
	test -n "$(KIT_VERILOG)" || { echo "no cell models under $$FLOW_HOME"; status=1; }; \
	$(SIMULATE) $(CHECKS)/xprop/rtl_top XPROP xprop_top_tb $(CHECK_TOOLS)/xprop_top_tb.v \
	    $(CHECK_RTL) $(SRAM_MODELS) $(KIT_VERILOG) || status=1; \
	$(SIMULATE) $(CHECKS)/xprop/rtl_part XPROP xprop_part_tb $(CHECK_TOOLS)/xprop_part_tb.v \
	    $(CHECK_PART_RTL) $(SRAM_MODELS) $(KIT_VERILOG) || status=1; \
	python3 $(CHECK_TOOLS)/sim_netlist.py $(CHECK_PART)/1_synth.v $(CHECKS)/xprop/dpe_part.v \
	    && $(SIMULATE) $(CHECKS)/xprop/synth_part XPROP xprop_part_tb $(CHECK_TOOLS)/xprop_part_tb.v \
	        $(CHECKS)/xprop/dpe_part.v $(SRAM_MODELS) $(KIT_VERILOG) || status=1; \
	python3 $(CHECK_TOOLS)/sim_netlist.py $(CHECK_TOP)/1_synth.v $(CHECKS)/xprop/lovage_dpe.v \
	    && $(SIMULATE) $(CHECKS)/xprop/synth_top XPROP xprop_top_tb $(CHECK_TOOLS)/xprop_top_tb.v \
	        $(CHECKS)/xprop/lovage_dpe.v $(CHECK_PART_RTL) $(SRAM_MODELS) $(KIT_VERILOG) || status=1; \
	$(call verdict,check-xprop)

# Shift through every chain of the partition alone and of the whole block.
# The chains are traced in the netlist first, for their lengths and inversions.
check-scan: check-views
	@mkdir -p $(CHECKS)/scan
	@status=0; \
	python3 $(CHECK_TOOLS)/scan_chains.py trace --top dpe_part --out $(CHECKS)/scan/dpe_part.json \
	    $(CHECK_VIEWS)/dpe_part.v || status=1; \
	python3 $(CHECK_TOOLS)/sim_netlist.py $(CHECK_VIEWS)/dpe_part.v $(CHECKS)/scan/dpe_part.v || status=1; \
	python3 $(CHECK_TOOLS)/sim_netlist.py $(CHECK_VIEWS)/lovage_dpe.v $(CHECKS)/scan/lovage_dpe.v || status=1; \
	if [ -f $(CHECKS)/scan/dpe_part.json ]; then \
	    $(SIMULATE) $(CHECKS)/scan/shift_part - scan_part_tb $(CHECK_TOOLS)/scan_part_tb.v \
	        $(CHECKS)/scan/dpe_part.v $(SRAM_MODELS) $(KIT_VERILOG) -- \
	        +cycles=$$(python3 $(CHECK_TOOLS)/scan_chains.py cycles --chains $(CHECKS)/scan/dpe_part.json) \
	        +trace=$(CHECKS)/scan/shift_part.txt \
	    && python3 $(CHECK_TOOLS)/scan_chains.py compare --chains $(CHECKS)/scan/dpe_part.json \
	        --trace $(CHECKS)/scan/shift_part.txt || status=1; \
	fi; \
	python3 $(CHECK_TOOLS)/scan_chains.py trace --top lovage_dpe --out $(CHECKS)/scan/lovage_dpe.json \
	    $(CHECK_VIEWS)/dpe_part.v $(CHECK_VIEWS)/lovage_dpe.v || status=1; \
	if [ -f $(CHECKS)/scan/lovage_dpe.json ]; then \
	    $(SIMULATE) $(CHECKS)/scan/shift_top - scan_top_tb $(CHECK_TOOLS)/scan_top_tb.v \
	        $(CHECKS)/scan/lovage_dpe.v $(CHECKS)/scan/dpe_part.v $(SRAM_MODELS) $(KIT_VERILOG) -- \
	        +cycles=$$(python3 $(CHECK_TOOLS)/scan_chains.py cycles --chains $(CHECKS)/scan/lovage_dpe.json) \
	        +trace=$(CHECKS)/scan/shift_top.txt \
	    && python3 $(CHECK_TOOLS)/scan_chains.py compare --chains $(CHECKS)/scan/lovage_dpe.json \
	        --trace $(CHECKS)/scan/shift_top.txt || status=1; \
	fi; \
	$(call verdict,check-scan)

# Setup and hold at SS and FF in both modes, the two levels linked flat with
# each one's netlist and parasitics, routed once the flow has written them and
# else exported from the placed database. One corner a session.
FLAT_RUNS := func.ss func.ff shift.ss shift.ff
check-flat-timing: check-views
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; \
	rm -f $(CHECKS)/flat_timing/*.summary; \
	for run in $(FLAT_RUNS); do \
	    env CHECK_VIEWS=$(CHECK_VIEWS) CHECK_MODE=$${run%.*} CHECK_CORNER=$${run#*.} CHECK_OUT=$(CHECKS)/flat_timing \
	        sta -no_init -no_splash -threads 2 -exit $(CHECK_TOOLS)/flat_timing.tcl \
	        > $(CHECKS)/flat_timing/$$run.log 2>&1 || status=1; \
	    grep -h "^flat timing" $(CHECKS)/flat_timing/$$run.log || { echo "flat timing $$run: FAIL, see $(CHECKS)/flat_timing/$$run.log"; status=1; }; \
	done; \
	if grep -hE "^Warning.*(not found|no valid objects)" $(CHECKS)/flat_timing/*.log | grep -v "Creating black box"; then \
	    echo "flat timing: FAIL, the constraints name objects that the netlists lack"; status=1; \
	fi; \
	for run in $(FLAT_RUNS); do \
	    cat $(CHECKS)/flat_timing/$$run.summary 2>/dev/null || echo "flat timing $$run: no summary"; echo; \
	done > $(CHECKS)/flat_timing/report.txt; \
	sed -n 2,3p $(CHECKS)/flat_timing/func.ss.summary 2>/dev/null; \
	$(call verdict,check-flat-timing)

# pt_out three cycles behind pt_in, and every partition's bank read back in the
# engine eight cycles after its request, in the top's netlist with the
# partition's netlist in every copy
check-netlist-latency: check-views
	@mkdir -p $(CHECKS)/latency
	@status=0; \
	python3 $(CHECK_TOOLS)/sim_netlist.py $(CHECK_VIEWS)/dpe_part.v $(CHECKS)/latency/dpe_part.v \
	&& python3 $(CHECK_TOOLS)/sim_netlist.py $(CHECK_VIEWS)/lovage_dpe.v $(CHECKS)/latency/lovage_dpe.v \
	&& python3 $(CHECK_TOOLS)/latency_probes.py $(CHECKS)/latency/lovage_dpe.v $(CHECKS)/latency/latency_probes.v \
	&& $(SIMULATE) $(CHECKS)/latency/top LATENCY latency_top_tb,latency_probes $(CHECK_TOOLS)/latency_top_tb.v \
	    $(CHECKS)/latency/latency_probes.v $(CHECKS)/latency/lovage_dpe.v $(CHECKS)/latency/dpe_part.v \
	    $(SRAM_MODELS) $(KIT_VERILOG) || status=1; \
	head -qn1 $(CHECK_VIEWS)/dpe_part.source $(CHECK_VIEWS)/lovage_dpe.source; \
	$(call verdict,check-netlist-latency)

# Vt mix, outline, clocks across both levels and IR drop summed over them
check-targets: check-views
	@status=0; \
	python3 $(CHECK_TOOLS)/targets.py --views $(CHECK_VIEWS) --flat $(CHECKS)/flat_timing \
	    --part-db $(CHECK_PART)/2_floorplan.odb --top-db $(CHECK_TOP_DB) \
	    --part-report $(SIGNOFF_PART_REPORT) --top-report $(SIGNOFF_TOP_REPORT) || status=1; \
	$(call verdict,check-targets)

# The partition's committed port budgets against what the routed top leaves
# each port: the budgets derived again from the top's final database with
# both margins at 0, and every one within the committed figure
check-budgets:
	@mkdir -p $(CHECKS)/budgets
	@status=0; \
	env BUDGET_STAGE=6_final BUDGET_OUT=$(CHECKS)/budgets BUDGET_SETUP_MARGIN=0 BUDGET_HOLD_MARGIN=0 \
	    BUDGET_FILE=$(CHECKS)/budgets/context.tcl BUDGET_PORTS=$(CHECKS)/budgets/context.toml \
	    $(OPENROAD) tools/port_budgets.tcl > $(CHECKS)/budgets/context.log 2>&1 \
	&& python3 $(CHECK_TOOLS)/budget_context.py constraints/dpe_part.budgets.tcl $(CHECKS)/budgets/context.tcl \
	    > $(CHECKS)/budgets/report.txt || status=1; \
	grep FAIL $(CHECKS)/budgets/report.txt; tail -n1 $(CHECKS)/budgets/report.txt; \
	$(call verdict,check-budgets)
