# Bullace-ACQ build

-include tools/tools.mk
-include tools/place_route.mk

# LAYOUT_NETLIST lets a stand-in or a kept copy be laid out without synthesis
SYNTH_NETLIST ?= build/synth/bullace_acq.v
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/flow.sdc
FLOW_WORK ?= build/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/bullace_acq/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(SDC)) \
  SRAM_VIEW_DIR=$(abspath $(FLOW_WORK))/sram

.PHONY: floorplan place cts grt route check check-cases

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

# Each stage runs again when its own settings or scripts change, and the
# stages after it follow
SRAM_VIEWS := $(FLOW_WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(SRAM_VIEWS): scripts/sram_views.py
	python3 scripts/sram_views.py $(FLOW_WORK)/sram

# The SDC sources its neighbours, so the flow gets a file that sources it
# where it lies
$(RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) flow/config.mk $(SRAM_VIEWS)
	mkdir -p $(RESULTS)
	cp $(LAYOUT_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/settings/floorplan.mk \
    $(wildcard flow/floorplan/*.tcl)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/settings/place.mk \
    $(wildcard flow/place/*.tcl)
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/settings/cts.mk $(wildcard flow/cts/*.tcl)
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/settings/route.mk \
    $(wildcard flow/route/*.tcl)
	$(ORFS) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Floorplan check on the floorplan and the placed design
$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(ORFS) $*.odb.def
	mv $(RESULTS)/$*.odb.def $@

check: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def \
	  --placed $(RESULTS)/3_place.def --settings flow

check-cases: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	tests/cases/check_floorplan/run.sh $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def

# Reference model cases, written by the model's generator
.PHONY: cases ci
cases:
	python3 model/make_cases.py --out tests/cases

# Continuous integration: every step runs, and the last line counts them
ci:
	bash scripts/ci.sh
