# LOVAGE-DPE build
# Every stage is stamped with a hash of its inputs and runs again only when
# one of them changes (see flow/lib/stage.tcl), so the rules use FORCE.

SHELL := /bin/bash
STAGE := tclsh flow/lib/stage.tcl
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/*.v))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

.PHONY: all clean FORCE
all: dpe_part

# Partition
PART := build/dpe_part
PART_ENV := env DESIGN=dpe_part BUILD_DIR=$(PART)
PART_SETUP := flow/lib/platform.tcl flow/dpe_part/setup.tcl
PART_OPEN := flow/lib/open.tcl flow/lib/report.tcl $(PART_SETUP)

.PHONY: dpe_part dpe_part-synth dpe_part-floorplan dpe_part-place
.PHONY: dpe_part-check dpe_part-early dpe_part-design
dpe_part: dpe_part-place dpe_part-check
dpe_part-synth: $(PART)/1_synth.v
dpe_part-floorplan: $(PART)/2_floorplan.odb
dpe_part-place: $(PART)/3_place.odb

$(PART)/1_synth.v: FORCE
	@mkdir -p $(PART)/reports
	@$(STAGE) $(PART)/1_synth.stamp -out $@ \
	    -in $(RTL) flow/lib/synth.tcl $(PART_SETUP) \
	    -- $(PART_ENV) yosys -c flow/lib/synth.tcl

$(PART)/2_floorplan.odb: $(PART)/1_synth.v FORCE
	@$(STAGE) $(PART)/2_floorplan.stamp -out $@ \
	    -in $(PART)/1_synth.stamp flow/dpe_part/floorplan.tcl flow/dpe_part/pdn.tcl \
	        flow/dpe_part/pins.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl \
	        flow/lib/scan_swap.tcl $(PART_OPEN) \
	    -- $(PART_ENV) $(OPENROAD) flow/dpe_part/floorplan.tcl

$(PART)/3_place.odb: $(PART)/2_floorplan.odb FORCE
	@$(STAGE) $(PART)/3_place.stamp -out $@ \
	    -in $(PART)/2_floorplan.stamp flow/dpe_part/place.tcl \
	        constraints/dpe_part.func.sdc $(SIGNOFF_SDC) $(PART_OPEN) \
	    -- $(PART_ENV) $(OPENROAD) flow/dpe_part/place.tcl

# Floorplan and scan targets on the placed partition
dpe_part-check: $(PART)/3_place.odb
	$(PART_ENV) $(OPENROAD) flow/check_floorplan.tcl

# Constraints and taps before routing
dpe_part-early: $(PART)/3_place.odb
	signoff run signoff/dpe_part.toml --early $(PART)/3_place.odb

dpe_part-design:
	signoff run signoff/dpe_part.toml --only lock,design

clean:
	rm -rf $(PART)

FORCE:

-include flow/lovage_dpe.mk
