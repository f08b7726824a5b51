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
route: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds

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

# The final stage writes the database and the DEF that sign-off reads
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# The merged GDS has the block's pins on datatype 16 only, which the decks
# do not count as metal
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def scripts/gds_pins.py
	$(ORFS) do-gds
	python3 scripts/gds_pins.py $@

# Pictures of the placed and the routed layout
PICTURE = SRAM_LEF=$(abspath $(SRAM_VIEWS)) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit scripts/layout_picture.tcl

.PHONY: pictures
pictures: $(FLOW_WORK)/placed.png $(FLOW_WORK)/routed.png

$(FLOW_WORK)/placed.png: $(RESULTS)/3_place.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ $(PICTURE) > $(FLOW_WORK)/placed_picture.log 2>&1

$(FLOW_WORK)/routed.png: $(RESULTS)/6_final.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ $(PICTURE) > $(FLOW_WORK)/routed_picture.log 2>&1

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

# Checks outside sign-off, each with its spoiled cases. The inputs can be
# given by hand, for example a DEF of another run.
CHECK_DIR ?= build/checks
SCAN_DEF ?= $(RESULTS)/3_place.def
GATING_NETLIST ?= $(SYNTH_NETLIST)
STRAP_DEF ?= $(RESULTS)/2_floorplan.def
SKEW_DEF ?= $(RESULTS)/4_cts.def
EXPECT := tests/cases/expect.sh

.PHONY: scan-shift-cases sim-reset-cases gating gating-cases straps straps-cases skew skew-cases

scan-shift: $(SCAN_DEF)

scan-shift-cases: $(SCAN_DEF)
	$(EXPECT) swapped_scan_data 2 'scan_shift: FAIL, chains 3 ' \
	  $(MAKE) --no-print-directory scan-shift SCAN_BROKEN=swap CHECK_DIR=$(CHECK_DIR)/spoiled
	$(EXPECT) cut_scan_data 2 'scan_shift: FAIL, chains 3 ' \
	  $(MAKE) --no-print-directory scan-shift SCAN_BROKEN=cut CHECK_DIR=$(CHECK_DIR)/spoiled
	$(EXPECT) missing_def 2 'cannot read' \
	  python3 scripts/scan_shift.py prepare --def $(CHECK_DIR)/spoiled/missing.def --out $(CHECK_DIR)/spoiled/scan_shift

sim-reset-cases:
	rm -rf $(CHECK_DIR)/spoiled/rtl
	mkdir -p $(CHECK_DIR)/spoiled/rtl
	cp $(RTL_FILES) $(CHECK_DIR)/spoiled/rtl/
	sed -i -f tests/cases/sim_reset/acquired_reset.sed $(CHECK_DIR)/spoiled/rtl/acq_control.sv
	! cmp -s rtl/acq_control.sv $(CHECK_DIR)/spoiled/rtl/acq_control.sv
	$(EXPECT) acquired_reset 2 'fe_acquired x' \
	  $(MAKE) --no-print-directory sim-reset CHECK_DIR=$(CHECK_DIR)/spoiled RESET_RUNS=resets \
	  RESET_RTL="$(addprefix $(CHECK_DIR)/spoiled/,$(RTL_FILES))"

gating: $(GATING_NETLIST)
	python3 scripts/check_gating.py $(GATING_NETLIST)

gating-cases: $(GATING_NETLIST)
	$(EXPECT) lane_gate_bypassed 1 'MISS' \
	  python3 scripts/check_gating.py $(GATING_NETLIST) --bypass 'g_lane[1].u_lane.u_lane_gate.u_cell'
	$(EXPECT) sram_gate_bypassed 1 'misses (floor 75%): memories' \
	  python3 scripts/check_gating.py $(GATING_NETLIST) --bypass 'g_lane[1].u_lane.u_sram_gate.u_cell'
	$(EXPECT) missing_netlist 2 'cannot read' python3 scripts/check_gating.py $(CHECK_DIR)/missing.v

straps: $(STRAP_DEF)
	python3 scripts/check_straps.py $(STRAP_DEF)

straps-cases: $(STRAP_DEF)
	mkdir -p $(CHECK_DIR)/spoiled
	$(EXPECT) moved_strap 1 'MISS  VGND every' \
	  python3 scripts/check_straps.py $(STRAP_DEF) --move $(CHECK_DIR)/spoiled/moved_strap.def
	$(EXPECT) missing_def 2 'cannot read' python3 scripts/check_straps.py $(CHECK_DIR)/missing.def

# One corner a session, because with both loaded the fast arrivals take the
# slow corner's latency in places
SKEW = SKEW_DEF=$(SKEW_DEF) $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/check_skew.tcl

skew: $(SKEW_DEF)
	@mkdir -p $(CHECK_DIR)/skew
	@failed=; \
	for corner in slow fast; do \
	  SKEW_CORNER=$$corner $(SKEW) > $(CHECK_DIR)/skew/$$corner.log 2>&1; \
	  grep -E '^(ok|MISS|      |moved)' $(CHECK_DIR)/skew/$$corner.log; \
	  grep '^check_skew' $(CHECK_DIR)/skew/$$corner.log || echo "check_skew: no verdict at the $$corner corner"; \
	  grep -q '^check_skew: pass' $(CHECK_DIR)/skew/$$corner.log || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed"

skew-cases: $(SKEW_DEF)
	$(EXPECT) tight_skew 1 'MISS  clk_sample' env SKEW_CORNER=fast SKEW_MAX=0.2 $(SKEW)
	$(EXPECT) late_sram_clock 1 'MISS  lane  2 ' env SKEW_CORNER=slow SKEW_LATE_LANE=2 $(SKEW)
	$(EXPECT) missing_def 2 'cannot read' env SKEW_CORNER=slow SKEW_DEF=$(CHECK_DIR)/missing.def \
	  $(OPENROAD_EXE) -no_init -exit scripts/check_skew.tcl

# SRAM read and write margins per lane, one corner a session. A sign-off run's
# SPEF is read when it is newer than the DEF, else the layout is extracted.
# The DEF is no prerequisite, so that a report never starts a layout run in
# a folder that another run may be writing; the script fails without it.
SRAM_PATHS_DEF ?= $(RESULTS)/6_final.def
SRAM_PATHS_DIR ?= build/sram_margin
SRAM_PATHS_SPEF_DIR ?= build/signoff/bullace_acq/parasitics
SRAM_PATHS = openroad -no_init -threads $(THREADS) -exit scripts/report_sram_paths.tcl

.PHONY: sram-paths sram-paths-cases

sram-paths:
	@mkdir -p $(SRAM_PATHS_DIR)
	@failed=; \
	for view in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  corner=$${view%%:*}; spef=$(SRAM_PATHS_SPEF_DIR)/$${view#*:}.spef; \
	  [ $$spef -nt $(SRAM_PATHS_DEF) ] || spef=; \
	  log=$(SRAM_PATHS_DIR)/$$corner.log; \
	  SRAM_PATHS_CORNER=$$corner SRAM_PATHS_SPEF=$$spef SRAM_PATHS_DEF=$(SRAM_PATHS_DEF) \
	    SRAM_PATHS_WORK=$(SRAM_PATHS_DIR) $(SRAM_PATHS) > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep -E '^(SRAM paths|lane|MISS|table)' $$log; \
	  grep '^report_sram_paths' $$log || { echo "report_sram_paths: no verdict at the $$corner corner"; failed="$$failed $$corner"; }; \
	done; \
	test -z "$$failed"

sram-paths-cases:
	$(EXPECT) missing_def 2 'cannot read .*missing.def' env SRAM_PATHS_CORNER=slow \
	  SRAM_PATHS_DEF=$(SRAM_PATHS_DIR)/missing.def SRAM_PATHS_WORK=$(SRAM_PATHS_DIR)/spoiled $(SRAM_PATHS)
	$(EXPECT) missing_spef 2 'cannot read .*missing.spef' env SRAM_PATHS_CORNER=fast \
	  SRAM_PATHS_DEF=$(SRAM_PATHS_DEF) SRAM_PATHS_SPEF=$(SRAM_PATHS_DIR)/missing.spef \
	  SRAM_PATHS_WORK=$(SRAM_PATHS_DIR)/spoiled $(SRAM_PATHS)
	$(EXPECT) no_clocks 2 'no read path' env SRAM_PATHS_CORNER=slow \
	  SRAM_PATHS_DEF=$(SRAM_PATHS_DEF) SRAM_PATHS_SPEF=$(RESULTS)/6_final.spef \
	  SRAM_PATHS_SDC=constraints/ports_drive.sdc SRAM_PATHS_WORK=$(SRAM_PATHS_DIR)/spoiled $(SRAM_PATHS)

# Sign-off from a clean checkout: the layout to GDS, the sign-off command,
# the project's own checks, and the hand-off views
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_GDS ?= $(RESULTS)/6_final.gds
SIGNOFF_OUT ?= build/signoff/bullace_acq
HANDOFF_DIR ?= build/handoff
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: signoff own-checks handoff

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

signoff: $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	signoff run signoff/bullace_acq.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

own-checks: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(RESULTS)/4_cts.def
	status=0; \
	for target in check scan-shift sim-reset gating straps skew; do \
	  $(MAKE) $$target || status=1; \
	done; \
	python3 scripts/check_slack.py $(FLOW_WORK)/logs/sky130hd/bullace_acq/base || status=1; \
	exit $$status

# One corner a session, with the parasitics that sign-off extracted
handoff: $(FINAL_DEF) $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/bullace_acq.gds
	cp $(SIGNOFF_OUT)/parasitics/*.spef $(HANDOFF_DIR)/
	cp constraints/func.sdc constraints/clocks.sdc constraints/block.sdc \
	  constraints/ports_*.sdc constraints/derates.sdc constraints/macros.sdc \
	  constraints/crossings.sdc $(HANDOFF_DIR)/
	for view in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do \
	  corner=$${view%%:*}; name=$${view#*:}; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_DEF=$(FINAL_DEF) \
	  HANDOFF_CELL_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$name.lib \
	  HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$$name.spef \
	  SRAM_LEF=$(SRAM_VIEWS) SRAM_LIB=$(FLOW_WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(OPENROAD_EXE) -no_init -exit scripts/handoff_views.tcl || exit 1; \
	done
