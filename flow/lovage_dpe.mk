# Top level: lovage_dpe around eight hardened dpe_part

TOP := build/lovage_dpe
TOP_ENV := env DESIGN=lovage_dpe BUILD_DIR=$(TOP) QT_QPA_PLATFORM=offscreen
TOP_SETUP := flow/lib/platform.tcl flow/lovage_dpe/setup.tcl
TOP_OPEN := flow/lovage_dpe/open.tcl flow/lib/open.tcl flow/lib/report.tcl flow/lib/checks.tcl $(TOP_SETUP)
TOP_VIEWS := $(addprefix $(TOP)/part/dpe_part,.lef _slow.lib _typical.lib _fast.lib)

# The partition's abstract comes from its floorplan database. PART_VIEWS=planned
# lays out the planned outline instead, for work on the top before the
# partition has a floorplan.
PART_VIEWS ?= floorplan
PART_PLANNED_SIZE ?= 129.006 122.04
ifeq ($(PART_VIEWS),planned)
TOP_VIEWS_IN := $(TOP)/part/dpe_part_ports.v flow/dpe_part/setup.tcl flow/dpe_part/pdn.tcl flow/dpe_part/pins.tcl
TOP_VIEWS_ENV := PART_PORTS=$(TOP)/part/dpe_part_ports.v PART_SIZE="$(PART_PLANNED_SIZE)"
else
TOP_VIEWS_IN := $(PART)/2_floorplan.stamp
TOP_VIEWS_ENV := PART_DB=$(PART)/2_floorplan.odb
endif

.PHONY: lovage_dpe lovage_dpe-synth lovage_dpe-views lovage_dpe-floorplan lovage_dpe-place
.PHONY: lovage_dpe-check lovage_dpe-early lovage_dpe-design lovage_dpe-clean
all: lovage_dpe
lovage_dpe: lovage_dpe-place lovage_dpe-check
lovage_dpe-synth: $(TOP)/1_synth.v
lovage_dpe-views: $(TOP)/part/dpe_part.lef
lovage_dpe-floorplan: $(TOP)/2_floorplan.odb
lovage_dpe-place: $(TOP)/3_place.odb

$(TOP)/1_synth.v: FORCE
	@mkdir -p $(TOP)/reports
	@$(STAGE) $(TOP)/1_synth.stamp -out $@ \
	    -in $(RTL) flow/lovage_dpe/synth.tcl flow/lib/synth.tcl $(TOP_SETUP) \
	    -- $(TOP_ENV) yosys -c flow/lovage_dpe/synth.tcl

$(TOP)/part/dpe_part_ports.v: rtl/dpe_part.v
	@mkdir -p $(TOP)/part
	yosys -q -p "read_verilog -lib rtl/dpe_part.v; write_verilog -noattr -blackboxes $@"

$(TOP)/part/dpe_part.lef: $(if $(filter planned,$(PART_VIEWS)),$(TOP)/part/dpe_part_ports.v,$(PART)/2_floorplan.odb) FORCE
	@mkdir -p $(TOP)/part
	@$(STAGE) $(TOP)/part_views.stamp -out $(TOP_VIEWS) \
	    -in $(TOP_VIEWS_IN) flow/lovage_dpe/part_views.tcl flow/lib/platform.tcl \
	    -- $(TOP_ENV) $(TOP_VIEWS_ENV) $(OPENROAD) flow/lovage_dpe/part_views.tcl

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/part/dpe_part.lef FORCE
	@$(STAGE) $(TOP)/2_floorplan.stamp -out $@ \
	    -in $(TOP)/1_synth.stamp $(TOP)/part_views.stamp flow/lovage_dpe/floorplan.tcl \
	        flow/lovage_dpe/pins.tcl flow/lovage_dpe/pdn.tcl flow/lib/floorplan.tcl \
	        flow/lib/pdn.tcl flow/lib/scan_swap.tcl $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/floorplan.tcl

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb FORCE
	@$(STAGE) $(TOP)/3_place.stamp -out $@ \
	    -in $(TOP)/2_floorplan.stamp $(TOP)/part_views.stamp flow/lovage_dpe/place.tcl \
	        flow/lovage_dpe/stations.tcl constraints/lovage_dpe.func.sdc $(SIGNOFF_SDC) $(TOP_OPEN) \
	    -- $(TOP_ENV) $(OPENROAD) flow/lovage_dpe/place.tcl

# Bus plan held against the placed top
lovage_dpe-check: $(TOP)/3_place.odb
	$(TOP_ENV) BUS_PLAN=doc/bus_plan.csv $(OPENROAD) flow/check_bus_plan.tcl

lovage_dpe-early: $(TOP)/3_place.odb
	signoff run signoff/lovage_dpe.toml --early $(TOP)/3_place.odb -D part_views=$(TOP)/part

lovage_dpe-design:
	signoff run signoff/lovage_dpe.toml --only lock,design

clean: lovage_dpe-clean
lovage_dpe-clean:
	rm -rf $(TOP)
