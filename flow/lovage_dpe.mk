# Top level: lovage_dpe around eight hardened dpe_part

TOP := build/lovage_dpe
TOP_ENV := env DESIGN=lovage_dpe BUILD_DIR=$(TOP) QT_QPA_PLATFORM=offscreen
TOP_SETUP := flow/lib/platform.tcl flow/lovage_dpe/setup.tcl
TOP_OPEN := flow/lovage_dpe/open.tcl flow/lib/open.tcl flow/lib/report.tcl flow/lib/checks.tcl $(TOP_SETUP)
TOP_TIMING := flow/lovage_dpe/timing.tcl flow/lovage_dpe/latency.tcl constraints/lovage_dpe.func.sdc $(SIGNOFF_SDC) \
    flow/lovage_dpe/budgets.tcl constraints/dpe_part.budgets.tcl tools/port_budgets.tcl $(PART)/6_final.stamp
TOP_VIEWS := $(addprefix $(TOP)/part/dpe_part,.lef _slow.lib _typical.lib _fast.lib)
PYTHON_EXE ?= python3

# Partition views for the top. PART_SOURCE=final takes the routed partition's
# own abstract, Liberty and GDS. Until those exist, PART_SOURCE=floorplan
# writes stand-ins from the partition's floorplan database, and
# PART_SOURCE=planned from the planned outline alone.
PART_SOURCE ?= final
PART_PLANNED_SIZE ?= 129.006 122.04
PART_FINAL_VIEWS := $(addprefix $(PART)/dpe_part,.lef _slow.lib _typical.lib _fast.lib)
ifeq ($(PART_SOURCE),final)
TOP_VIEWS_FROM := $(PART_FINAL_VIEWS)
TOP_VIEWS_IN := $(PART_FINAL_VIEWS)
TOP_VIEWS_ENV := PART_FINAL=$(PART)
TOP_PART_GDS := $(PART)/6_final.gds
else ifeq ($(PART_SOURCE),planned)
TOP_VIEWS_FROM := $(TOP)/part/dpe_part_ports.v
TOP_VIEWS_IN := $(TOP)/part/dpe_part_ports.v flow/dpe_part/setup.tcl flow/dpe_part/pdn.tcl flow/dpe_part/pins.tcl
TOP_VIEWS_ENV := PART_PORTS=$(TOP)/part/dpe_part_ports.v PART_SIZE="$(PART_PLANNED_SIZE)"
TOP_PART_GDS :=
else
TOP_VIEWS_FROM := $(PART)/2_floorplan.odb
TOP_VIEWS_IN := $(PART)/2_floorplan.stamp
TOP_VIEWS_ENV := PART_DB=$(PART)/2_floorplan.odb
TOP_PART_GDS :=
endif

.PHONY: lovage_dpe lovage_dpe-synth lovage_dpe-views lovage_dpe-floorplan lovage_dpe-place
.PHONY: lovage_dpe-cts lovage_dpe-route lovage_dpe-eco lovage_dpe-final lovage_dpe-gds lovage_dpe-report lovage_dpe-signoff
.PHONY: lovage_dpe-check lovage_dpe-early lovage_dpe-design lovage_dpe-clean
all: lovage_dpe
lovage_dpe: lovage_dpe-gds lovage_dpe-report lovage_dpe-check
lovage_dpe-synth: $(TOP)/1_synth.v
lovage_dpe-views: $(TOP)/part/dpe_part.lef
lovage_dpe-floorplan: $(TOP)/2_floorplan.odb
lovage_dpe-place: $(TOP)/3_place.odb
lovage_dpe-cts: $(TOP)/4_cts.odb
lovage_dpe-route: $(TOP)/5_route.odb
lovage_dpe-eco: $(TOP)/5_eco_wire.odb
lovage_dpe-final: $(TOP)/6_final.odb
lovage_dpe-gds: $(TOP)/6_final.gds
lovage_dpe-report: $(TOP)/reports/6_final_timing.rpt

$(TOP)/1_synth.v: FORCE
	@mkdir -p $(TOP)/reports
	@$(STAGE) $(TOP)/1_synth.stamp -out $@ \
	    -in $(RTL) flow/lovage_dpe/synth.tcl flow/lib/synth.tcl $(TOP_SETUP) \
	    -- $(TOP_ENV) yosys -c flow/lovage_dpe/synth.tcl

$(TOP)/part/dpe_part_ports.v: rtl/dpe_part.v
	@mkdir -p $(TOP)/part
	yosys -q -p "read_verilog -lib rtl/dpe_part.v; write_verilog -noattr -blackboxes $@"

$(TOP)/part/dpe_part.lef: $(TOP_VIEWS_FROM) FORCE
	@mkdir -p $(TOP)/part
	@$(STAGE) $(TOP)/part_views.stamp -out $(TOP_VIEWS) \
	    -in $(TOP_VIEWS_IN) flow/lovage_dpe/part_views.tcl flow/lib/platform.tcl \
	    -- $(TOP_ENV) $(TOP_VIEWS_ENV) $(OPENROAD) flow/lovage_dpe/part_views.tcl

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/part/dpe_part.lef FORCE
	@$(STAGE) $(TOP)/2_floorplan.stamp -out $@ \
	    -in $(TOP)/1_synth.stamp $(TOP)/part_views.stamp flow/lovage_dpe/floorplan.tcl \
	        flow/lovage_dpe/pins.tcl flow/lovage_dpe/stations.tcl flow/lovage_dpe/pdn.tcl flow/lib/floorplan.tcl \
	        flow/lib/pdn.tcl flow/lib/scan_swap.tcl $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/floorplan.tcl

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb FORCE
	@$(STAGE) $(TOP)/3_place.stamp -out $@ \
	    -in $(TOP)/2_floorplan.stamp $(TOP)/part_views.stamp flow/lovage_dpe/place.tcl \
	        flow/lovage_dpe/stations.tcl flow/lovage_dpe/scan.tcl \
	        constraints/lovage_dpe.func.sdc $(SIGNOFF_SDC) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/place.tcl

$(TOP)/4_cts.odb: $(TOP)/3_place.odb FORCE
	@$(STAGE) $(TOP)/4_cts.stamp -out $@ \
	    -in $(TOP)/3_place.stamp flow/lovage_dpe/cts.tcl flow/lovage_dpe/stations.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/cts.tcl

$(TOP)/5_route.odb: $(TOP)/4_cts.odb FORCE
	@$(STAGE) $(TOP)/5_route.stamp -out $@ \
	    -in $(TOP)/4_cts.stamp flow/lovage_dpe/route.tcl flow/lovage_dpe/stations.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/route.tcl

# Parasitics of the routed database, and an ECO round on them that also
# clears the markers that detailed routing left
$(TOP)/5_route.spef: $(TOP)/5_route.odb FORCE
	@$(STAGE) $(TOP)/5_extract.stamp -out $@ \
	    -in $(TOP)/5_route.stamp flow/lovage_dpe/extract.tcl $(TOP_OPEN) \
	    -- $(TOP_ENV) STAGE=5_route $(OPENROAD) flow/lovage_dpe/extract.tcl

$(TOP)/5_eco.odb: $(TOP)/5_route.spef FORCE
	@$(STAGE) $(TOP)/5_eco.stamp -out $@ \
	    -in $(TOP)/5_extract.stamp flow/lovage_dpe/eco.tcl flow/lovage_dpe/stations.tcl \
	        flow/lovage_dpe/markers.tcl flow/lib/reroute.tcl flow/lovage_dpe/balance.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/eco.tcl

# Parasitics of the ECO's database, and a slew round on them
$(TOP)/5_eco.spef: $(TOP)/5_eco.odb FORCE
	@$(STAGE) $(TOP)/5_eco_extract.stamp -out $@ \
	    -in $(TOP)/5_eco.stamp flow/lovage_dpe/extract.tcl $(TOP_OPEN) \
	    -- $(TOP_ENV) STAGE=5_eco $(OPENROAD) flow/lovage_dpe/extract.tcl

$(TOP)/5_eco_slew.odb: $(TOP)/5_eco.spef FORCE
	@$(STAGE) $(TOP)/5_eco_slew.stamp -out $@ \
	    -in $(TOP)/5_eco_extract.stamp flow/lovage_dpe/eco_slew.tcl flow/lovage_dpe/stations.tcl \
	        flow/lovage_dpe/markers.tcl flow/lib/reroute.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/eco_slew.tcl

# Parasitics of the slew round's database, and a last setup round on them
# by threshold voltage alone
$(TOP)/5_eco_slew.spef: $(TOP)/5_eco_slew.odb FORCE
	@$(STAGE) $(TOP)/5_eco_slew_extract.stamp -out $@ \
	    -in $(TOP)/5_eco_slew.stamp flow/lovage_dpe/extract.tcl $(TOP_OPEN) \
	    -- $(TOP_ENV) STAGE=5_eco_slew $(OPENROAD) flow/lovage_dpe/extract.tcl

$(TOP)/5_eco_vt.odb: $(TOP)/5_eco_slew.spef FORCE
	@$(STAGE) $(TOP)/5_eco_vt.stamp -out $@ \
	    -in $(TOP)/5_eco_slew_extract.stamp flow/lovage_dpe/eco_vt.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/eco_vt.tcl

# Last round by wiring alone: the long nets of the setup paths still under
# the margin, and bus nets off M4 and M6, take M6 and are routed again
$(TOP)/5_eco_wire.odb: $(TOP)/5_eco_vt.odb FORCE
	@$(STAGE) $(TOP)/5_eco_wire.stamp -out $@ \
	    -in $(TOP)/5_eco_vt.stamp $(TOP)/5_eco_slew_extract.stamp flow/lovage_dpe/eco_wire.tcl \
	        flow/lovage_dpe/stations.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/eco_wire.tcl

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/5_eco_wire.odb FORCE
	@$(STAGE) $(TOP)/6_final.stamp \
	    -out $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef \
	    -in $(TOP)/5_eco_wire.stamp flow/lovage_dpe/final.tcl flow/lovage_dpe/power_vias.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/final.tcl

# The partition's GDS goes in under each instance; stand-ins leave it empty.
# Reports on the extracted parasitics, in a session of their own
$(TOP)/reports/6_final_timing.rpt: $(TOP)/6_final.odb FORCE
	@$(STAGE) $(TOP)/6_report.stamp -out $@ \
	    -in $(TOP)/6_final.stamp flow/lovage_dpe/report.tcl $(TOP_TIMING) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/report.tcl

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP_PART_GDS) FORCE
	@$(STAGE) $(TOP)/6_gds.stamp -out $@ \
	    -in $(TOP)/6_final.stamp $(TOP)/part_views.stamp $(TOP_PART_GDS) flow/lovage_dpe/gds.py $(TOP_SETUP) \
	    -- $(TOP_ENV) PART_GDS=$(TOP_PART_GDS) $(PYTHON_EXE) flow/lovage_dpe/gds.py

# Whole sign-off run, once the partition's own whole run has passed
lovage_dpe-signoff: $(TOP)/6_final.gds
	signoff run signoff/lovage_dpe.toml --out build/signoff/lovage_dpe.full -j 4

# Bus plan held against the placed, the routed and the final top
lovage_dpe-check: $(TOP)/3_place.odb $(TOP)/5_route.odb $(TOP)/6_final.odb
	@status=0; \
	for stage in 3_place 5_route 6_final; do \
	    $(TOP_ENV) BUS_PLAN=doc/bus_plan.csv STAGE=$$stage $(OPENROAD) flow/check_bus_plan.tcl || status=1; \
	done; \
	exit $$status

lovage_dpe-early: $(TOP)/3_place.odb
	signoff run signoff/lovage_dpe.toml --early $(TOP)/3_place.odb -D part_views=$(TOP)/part

lovage_dpe-design:
	signoff run signoff/lovage_dpe.toml --only lock,design

clean: lovage_dpe-clean
lovage_dpe-clean:
	rm -rf $(TOP)
