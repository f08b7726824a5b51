# Bullace-ACQ build

-include tools/tools.mk
-include tools/place_route.mk

# LAYOUT_NETLIST lets a stand-in or a kept copy be laid out without synthesis
SYNTH_NETLIST ?= build/synth/bullace_acq.v
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/flow.sdc
FLOW_WORK ?= build/flow

# The derivative sets these (see the derivative's targets below): its design
# name, its own settings on top of the shared ones, and the updated kit
DESIGN ?= bullace_acq
FLOW_CONFIG ?= flow/config.mk
FLOW_OWN_SETTINGS ?=
FLOW_PLATFORM ?=
RESULTS := $(FLOW_WORK)/results/sky130hd/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(SDC)) \
  SRAM_VIEW_DIR=$(abspath $(FLOW_WORK))/sram \
  $(if $(FLOW_PLATFORM),PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)))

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
$(RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) flow/config.mk $(FLOW_CONFIG) \
    $(FLOW_OWN_SETTINGS) $(SRAM_VIEWS)
	mkdir -p $(RESULTS)
	cp $(LAYOUT_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/settings/floorplan.mk $(FLOW_OWN_SETTINGS) \
    $(wildcard flow/floorplan/*.tcl)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/settings/place.mk $(FLOW_OWN_SETTINGS) \
    $(wildcard flow/place/*.tcl)
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/settings/cts.mk $(FLOW_OWN_SETTINGS) \
    $(wildcard flow/cts/*.tcl)
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/settings/route.mk $(FLOW_OWN_SETTINGS) \
    $(wildcard flow/route/*.tcl)
	$(ORFS) do-grt

# Detailed route, then a repair of the routed block with extracted wires
# (flow/route/post_route_repair.tcl), then fill
REPAIR_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
REPAIR_SETUP_MARGIN ?= 0.05
REPAIR_HOLD_MARGIN ?= 0.05

# The derivative adds a routed ECO (flow/route/route_eco.tcl) after the
# repair, and a stage for its last misses (flow/route/route_last.tcl). The
# databases before them stay as 5_2_repaired.odb and 5_2_eco.odb, so that
# the last stage can run again alone.
ROUTE_ECO ?=
ROUTE_LAST ?=
REPAIR_ENV = REPAIR_WORK=$(abspath $(FLOW_WORK))/repair REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
  REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) \
  REPAIR_RULES_SLOW=$(REPAIR_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  REPAIR_RULES_FAST=$(REPAIR_RULES_DIR)/rules.openrcx.sky130A.min.calibre
FILL_AND_ROUTE = $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(if $(ROUTE_LAST),$(RESULTS)/5_2_eco.odb,$(RESULTS)/5_route.odb): $(RESULTS)/5_1_grt.odb \
    flow/route/post_route_repair.tcl flow/route/incremental.tcl flow/place/port_buffers.tcl \
    $(if $(ROUTE_ECO),$(ROUTE_ECO) flow/route/route_eco_procs.tcl $(ROUTE_ECO_ROUTED_REPAIR))
	$(ORFS) do-5_2_route
	mkdir -p $(FLOW_WORK)/repair
	$(REPAIR_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route/post_route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair
	$(if $(ROUTE_ECO),cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_repaired.odb)
	$(if $(ROUTE_ECO),$(REPAIR_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ROUTE_ECO) RUN_LOG_NAME_STEM=5_2_eco)
	$(if $(ROUTE_LAST),cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_eco.odb,$(FILL_AND_ROUTE))

ifneq ($(ROUTE_LAST),)
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_eco.odb $(ROUTE_LAST) flow/route/route_eco_procs.tcl \
    flow/route/incremental.tcl eco/size_in_place.tcl $(ROUTE_ECO_ROUTED_REPAIR) $(FLOW_OWN_SETTINGS)
	cp $(RESULTS)/5_2_eco.odb $(RESULTS)/5_2_route.odb
	$(REPAIR_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ROUTE_LAST) RUN_LOG_NAME_STEM=5_2_last
	$(FILL_AND_ROUTE)
endif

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

FLOOR_SETTINGS ?= flow

check: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def \
	  --placed $(RESULTS)/3_place.def $(addprefix --settings ,$(FLOOR_SETTINGS))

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

.PHONY: scan-shift-cases sim-reset-cases reset-split-cases gating gating-cases straps straps-cases skew skew-cases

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
	cp $(RTL_FILES) $(RTL_INCLUDES) $(CHECK_DIR)/spoiled/rtl/
	sed -i -f tests/cases/sim_reset/acquired_reset.sed $(CHECK_DIR)/spoiled/rtl/acq_control.sv
	! cmp -s rtl/acq_control.sv $(CHECK_DIR)/spoiled/rtl/acq_control.sv
	$(EXPECT) acquired_reset 2 'fe_acquired x' \
	  $(MAKE) --no-print-directory sim-reset CHECK_DIR=$(CHECK_DIR)/spoiled RESET_RUNS=resets \
	  RESET_RTL="$(addprefix $(CHECK_DIR)/spoiled/,$(RTL_FILES))"

# Each patch of tests/cases/reset_split brings back one earlier form of the
# crossings in a copy of the RTL, and the case that it must fail runs on that
# copy: the crossings of f3f1e76 cases a to c, the window handshake of
# 44c949c case d, the fabric view of the sample reset of e7b5772 case e, and
# the words cleared by the other domain's reset of a6805f8 cases f to h.
SPLIT_SPOILED = $(CHECK_DIR)/spoiled/$(1)
SPLIT_SPOILED_RUN = $(MAKE) --no-print-directory reset-split CHECK_DIR=$(call SPLIT_SPOILED,$(1)) \
  SPLIT_RTL="$(addprefix $(call SPLIT_SPOILED,$(1))/,$(RTL_FILES))" SPLIT_CASES=$(2) $(3)
# The forms of f3f1e76 and e7b5772 read rst_sample_n through one two-flop
# synchronizer, which the bench must not name
TWO_STAGE_VIEW := SPLIT_DEFINES=-DSPLIT_TWO_STAGE_VIEW

# patch, file that it changes
define SPLIT_PATCH
	rm -rf $(call SPLIT_SPOILED,$(1))
	mkdir -p $(call SPLIT_SPOILED,$(1))/rtl
	cp $(RTL_FILES) $(RTL_INCLUDES) $(call SPLIT_SPOILED,$(1))/rtl/
	patch -s -p1 -d $(call SPLIT_SPOILED,$(1)) < tests/cases/reset_split/$(1).patch
	! cmp -s rtl/$(2) $(call SPLIT_SPOILED,$(1))/rtl/$(2)
endef

reset-split-cases:
	$(call SPLIT_PATCH,old_crossings,acq_top_body.svh)
	$(call SPLIT_PATCH,old_handshake,acq_cdc.sv)
	$(call SPLIT_PATCH,short_pulse,acq_top_body.svh)
	$(call SPLIT_PATCH,old_busy_answer,acq_cdc.sv)
	$(call SPLIT_PATCH,old_lane_reset,acq_cdc.sv)
	$(call SPLIT_PATCH,old_config_copy,acq_regs.sv)
	$(EXPECT) old_crossings_fold 2 'reset_split a: FAIL, fe_agc_hold still 1' $(call SPLIT_SPOILED_RUN,old_crossings,a,$(TWO_STAGE_VIEW))
	$(EXPECT) old_crossings_ring 2 'reset_split b: FAIL, no result within' $(call SPLIT_SPOILED_RUN,old_crossings,b,$(TWO_STAGE_VIEW))
	$(EXPECT) old_crossings_window 2 'reset_split c: FAIL, hreadyout still 0' $(call SPLIT_SPOILED_RUN,old_crossings,c,$(TWO_STAGE_VIEW))
	$(EXPECT) old_handshake_stale 2 'reset_split d: FAIL, read of lag 45 after a fabric reset .* got OKAY with' \
	  $(call SPLIT_SPOILED_RUN,old_handshake,d)
	$(EXPECT) short_pulse 2 'reset_split e: FAIL, the fabric never saw a 3 ns sample reset' $(call SPLIT_SPOILED_RUN,short_pulse,e,$(TWO_STAGE_VIEW))
	$(EXPECT) old_busy_answer 2 "reset_split f: FAIL, busy window read across a sample reset ended OKAY with .*, the idle read's word" \
	  $(call SPLIT_SPOILED_RUN,old_busy_answer,f)
	$(EXPECT) old_config_copy 2 'reset_split g: FAIL, the configuration copy took the fabric reset at the edge: u_config.symbols' \
	  $(call SPLIT_SPOILED_RUN,old_config_copy,g)
	$(EXPECT) old_lane_reset 2 'reset_split h: FAIL, the window lane and lag took the fabric reset at the edge: u_cdc.rd_lane u_cdc.rd_lag' \
	  $(call SPLIT_SPOILED_RUN,old_lane_reset,h)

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

# Skew and lead of a routed layout with the parasitics of a sign-off run, one
# corner a session. As for sram-paths, the DEF is no prerequisite. The ECO's
# layout takes SKEW_ROUTED_PLATFORM=$(KIT_DIR)/platform.
SKEW_ROUTED_DEF ?= $(RESULTS)/6_final.def
SKEW_ROUTED_SPEF_DIR ?= build/signoff/bullace_acq/parasitics
SKEW_ROUTED_SDC ?= constraints/flow.sdc
SKEW_ROUTED_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
SKEW_ROUTED_DIR ?= $(CHECK_DIR)/skew_routed
SKEW_ROUTED = SKEW_SDC=$(SKEW_ROUTED_SDC) SKEW_PLATFORM=$(SKEW_ROUTED_PLATFORM) \
  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/check_skew.tcl
SKEW_ROUTED_SPOILED := $(SKEW_ROUTED_DIR)/spoiled

.PHONY: skew-routed skew-routed-cases

skew-routed:
	@mkdir -p $(SKEW_ROUTED_DIR)
	@failed=; \
	for view in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  corner=$${view%%:*}; log=$(SKEW_ROUTED_DIR)/$$corner.log; \
	  SKEW_CORNER=$$corner SKEW_DEF=$(SKEW_ROUTED_DEF) SKEW_SPEF=$(SKEW_ROUTED_SPEF_DIR)/$${view#*:}.spef \
	    $(SKEW_ROUTED) > $$log 2>&1; \
	  grep -E '^(Parasitics|ok|MISS|      )' $$log; \
	  grep '^check_skew' $$log || echo "check_skew: no verdict at the $$corner corner"; \
	  grep -q '^check_skew: pass' $$log || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed"

skew-routed-cases:
	mkdir -p $(SKEW_ROUTED_SPOILED)
	$(EXPECT) missing_spef 2 'cannot read .*missing.spef' env SKEW_CORNER=slow SKEW_DEF=$(SKEW_ROUTED_DEF) \
	  SKEW_SPEF=$(SKEW_ROUTED_SPOILED)/missing.spef $(SKEW_ROUTED)
	sed -f tests/cases/skew_routed/unparsed_line.sed $(SKEW_ROUTED_SPEF_DIR)/ss_100C_1v60.spef \
	  > $(SKEW_ROUTED_SPOILED)/unparsed_line.spef
	! cmp -s $(SKEW_ROUTED_SPEF_DIR)/ss_100C_1v60.spef $(SKEW_ROUTED_SPOILED)/unparsed_line.spef
	$(EXPECT) unparsed_line 2 'cannot read .*unparsed_line.spef' env SKEW_CORNER=slow SKEW_DEF=$(SKEW_ROUTED_DEF) \
	  SKEW_SPEF=$(SKEW_ROUTED_SPOILED)/unparsed_line.spef $(SKEW_ROUTED)
	sed -f tests/cases/skew_routed/dropped_net.sed $(SKEW_ROUTED_SPEF_DIR)/ss_100C_1v60.spef \
	  > $(SKEW_ROUTED_SPOILED)/dropped_net.spef
	! cmp -s $(SKEW_ROUTED_SPEF_DIR)/ss_100C_1v60.spef $(SKEW_ROUTED_SPOILED)/dropped_net.spef
	$(EXPECT) dropped_net 2 'loaded nets without wires in .*: 1 ' env SKEW_CORNER=slow SKEW_DEF=$(SKEW_ROUTED_DEF) \
	  SKEW_SPEF=$(SKEW_ROUTED_SPOILED)/dropped_net.spef $(SKEW_ROUTED)
	rm -f $(SKEW_ROUTED_SPOILED)/unparsed_line.spef $(SKEW_ROUTED_SPOILED)/dropped_net.spef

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
# the project's own checks and the hand-off views, then the same for the ECO
# on the updated kit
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
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) l12-signoff || status=1; \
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
	cp constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/block.sdc \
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

# Kit update and ECO
#
# The kit update bans cells and raises the wire capacitance of met1 to met3.
# The ECO takes the frozen routed block as it stands and writes the flow
# variant eco beside it. The frozen layout is made from here only where it is
# missing: as an order-only prerequisite it was brought up to date, and so
# rebuilt, whenever the flow's settings had changed.
KIT_DIR ?= build/kit
KIT_CAP_SCALE = 1.15
KIT_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_WORK ?= build/eco
ECO_RESULTS := $(ECO_WORK)/results/sky130hd/bullace_acq/eco
ECO_LOGS := $(ECO_WORK)/logs/sky130hd/bullace_acq/eco
ECO_THREADS ?= 4
ECO_TREE_CLOCK_DELAY = sky130_fd_sc_hd__clkbuf_2
ECO_SETUP_MARGIN = 0.08
ECO_LAST_SETUP_MARGIN = 0.02
ECO_HOLD_MARGIN = 0.1
ECO_RULES_slow := $(abspath $(KIT_DIR))/rcx/rules.openrcx.sky130A.max.calibre
ECO_RULES_fast := $(abspath $(KIT_DIR))/rcx/rules.openrcx.sky130A.min.calibre

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=eco \
  PLATFORM_DIR=$(abspath $(KIT_DIR))/platform \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(SDC)) \
  SRAM_VIEW_DIR=$(abspath $(FLOW_WORK))/sram \
  NUM_CORES=$(ECO_THREADS)

.PHONY: kit eco

kit: $(KIT_DIR)/dont_use.txt

$(KIT_DIR)/dont_use.txt: eco/kit_update.py
	python3 eco/kit_update.py --out $(KIT_DIR) --scale $(KIT_CAP_SCALE) \
	  --platform $(FLOW_HOME)/platforms/sky130hd --lib-dir $(KIT_LIB_DIR) --rules-dir $(KIT_RULES_DIR)

$(ECO_RESULTS)/5_route.odb: $(wildcard $(RESULTS)/6_final.odb) $(KIT_DIR)/dont_use.txt \
    eco/eco.tcl flow/route/incremental.tcl eco/replace_banned.tcl eco/size_in_place.tcl
	test -f $(RESULTS)/6_final.odb || $(MAKE) route
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/repair
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_START_DB=$(abspath $(RESULTS))/6_final.odb ECO_SDC=$(abspath $(SDC)) \
	  ECO_TREE_CLOCK_DELAY=$(ECO_TREE_CLOCK_DELAY) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_LAST_SETUP_MARGIN=$(ECO_LAST_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_BANNED=$(abspath $(KIT_DIR))/dont_use.txt ECO_WORK=$(abspath $(ECO_WORK))/repair \
	  ECO_RULES_SLOW=$(ECO_RULES_slow) ECO_RULES_FAST=$(ECO_RULES_fast) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def scripts/gds_pins.py
	$(ECO_ORFS) do-gds
	python3 scripts/gds_pins.py $@

eco: $(ECO_RESULTS)/6_final.gds

# Slack and limits at each corner on wires extracted with the updated rules,
# of the frozen layout and of the ECO's
ECO_REPORTS := $(foreach layout,frozen eco,$(foreach corner,slow fast,$(ECO_WORK)/report/$(layout)_$(corner).txt))
ECO_DB_frozen := $(abspath $(RESULTS))/6_final.odb
ECO_DB_eco := $(abspath $(ECO_RESULTS))/6_final.odb

.PHONY: eco-report
eco-report: $(ECO_REPORTS)
	@for report in $(ECO_REPORTS); do echo "== $$report"; cat $$report; done

$(ECO_WORK)/report/frozen_%.txt: $(wildcard $(RESULTS)/6_final.odb) $(KIT_DIR)/dont_use.txt eco/timing_report.tcl
	test -f $(RESULTS)/6_final.odb || $(MAKE) route
	REPORT_CORNER=$* REPORT_DB=$(ECO_DB_frozen) REPORT_RULES=$(ECO_RULES_$*) \
	  REPORT_SDC=$(abspath $(SDC)) REPORT_OUT=$(abspath $@) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_report.tcl RUN_LOG_NAME_STEM=report_frozen_$*

$(ECO_WORK)/report/eco_%.txt: $(ECO_RESULTS)/6_final.def eco/timing_report.tcl
	REPORT_CORNER=$* REPORT_DB=$(ECO_DB_eco) REPORT_RULES=$(ECO_RULES_$*) \
	  REPORT_SDC=$(abspath $(SDC)) REPORT_OUT=$(abspath $@) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_report.tcl RUN_LOG_NAME_STEM=report_eco_$*

# The ECO's own targets: no banned cell left, under 5% of the frozen
# instances touched besides the banned cells' replacements, and the routed
# netlist equal to the RTL
ECO_DEF ?= $(ECO_RESULTS)/6_final.def
ECO_GDS ?= $(ECO_RESULTS)/6_final.gds
ECO_FROZEN_DEF ?= $(RESULTS)/6_final.def
ECO_BANNED := $(KIT_DIR)/dont_use.txt
ECO_TOUCHED_LIMIT = 5
ECO_SPOILED := $(ECO_WORK)/spoiled
ECO_TOUCHED = python3 scripts/eco_touched.py --frozen $(ECO_FROZEN_DEF) --banned $(ECO_BANNED) \
  --limit $(ECO_TOUCHED_LIMIT) --eco

.PHONY: eco-checks eco-checks-cases

eco-checks: $(ECO_DEF) $(ECO_BANNED)
	status=0; \
	python3 scripts/eco_banned.py $(ECO_DEF) --banned $(ECO_BANNED) || status=1; \
	$(ECO_TOUCHED) $(ECO_DEF) || status=1; \
	$(MAKE) --no-print-directory equivalence-routed FINAL_DEF=$(ECO_DEF) EQ_DIR=$(ECO_WORK)/eq || status=1; \
	exit $$status

eco-checks-cases: $(ECO_DEF) $(ECO_BANNED)
	mkdir -p $(ECO_SPOILED)
	sed -f tests/cases/eco_banned/banned_cell.sed $(ECO_DEF) > $(ECO_SPOILED)/banned_cell.def
	! cmp -s $(ECO_DEF) $(ECO_SPOILED)/banned_cell.def
	$(EXPECT) banned_cell 1 'MISS       1 sky130_fd_sc_hd__clkbuf_1' \
	  python3 scripts/eco_banned.py $(ECO_SPOILED)/banned_cell.def --banned $(ECO_BANNED)
	$(EXPECT) missing_def 2 'cannot read' \
	  python3 scripts/eco_banned.py $(ECO_SPOILED)/missing.def --banned $(ECO_BANNED)
	sed -f tests/cases/eco_touched/moved_cells.sed $(ECO_DEF) > $(ECO_SPOILED)/moved_cells.def
	! cmp -s $(ECO_DEF) $(ECO_SPOILED)/moved_cells.def
	$(EXPECT) moved_cells 1 'eco_touched: FAIL' $(ECO_TOUCHED) $(ECO_SPOILED)/moved_cells.def
	head -n 2000 $(ECO_DEF) > $(ECO_SPOILED)/cut.def
	$(EXPECT) cut_def 2 'no COMPONENTS section' $(ECO_TOUCHED) $(ECO_SPOILED)/cut.def

# Hand-off views of the ECO's layout, on the updated kit: SPEF extracted with
# its rules, and each corner's timing view in a session of its own
ECO_HANDOFF_DIR ?= build/eco/handoff

.PHONY: handoff-eco signoff-eco

ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_TOP ?= bullace_acq
HANDOFF_SRAM_DIR ?= $(FLOW_WORK)/sram

handoff-eco: $(ECO_DEF) $(ECO_GDS) $(ECO_BANNED)
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_GDS) $(ECO_HANDOFF_DIR)/$(HANDOFF_TOP).gds
	cp constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/block.sdc \
	  constraints/ports_*.sdc constraints/derates.sdc constraints/macros.sdc \
	  constraints/crossings.sdc $(ECO_HANDOFF_DIR)/
	for view in slow:ss_100C_1v60:max typical:tt_025C_1v80:nom fast:ff_n40C_1v95:min; do \
	  corner=$${view%%:*}; rest=$${view#*:}; name=$${rest%%:*}; rules=$${rest#*:}; \
	  EXTRACT_DB=$(ECO_ODB) EXTRACT_SPEF=$(ECO_HANDOFF_DIR)/$$name.spef \
	  EXTRACT_RULES=$(KIT_DIR)/rcx/rules.openrcx.sky130A.$$rules.calibre \
	  $(OPENROAD_EXE) -no_init -threads $(ECO_THREADS) -exit eco/extract_spef.tcl || exit 1; \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_DEF=$(ECO_DEF) \
	  HANDOFF_CELL_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$name.lib \
	  HANDOFF_SPEF=$(ECO_HANDOFF_DIR)/$$name.spef HANDOFF_TOP=$(HANDOFF_TOP) \
	  SRAM_LEF=$(HANDOFF_SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  SRAM_LIB=$(HANDOFF_SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  PLATFORM_DIR=$(KIT_DIR)/platform \
	  $(OPENROAD_EXE) -no_init -exit scripts/handoff_views.tcl || exit 1; \
	done

# The ECO's whole sign-off, its own checks and its hand-off views
signoff-eco: $(ECO_DEF) $(ECO_GDS)
	status=0; \
	signoff run signoff/bullace_acq_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) handoff-eco || status=1; \
	exit $$status

# Twelve-lane derivative on the updated kit
#
# The block's own targets run with the derivative's design, settings,
# folders and kit: make l12-route, l12-check, l12-skew and so on. Synthesis,
# every stage and every repair read the updated kit's platform, and the
# repair after routing extracts with its rules.
L12_WORK ?= build/l12
L12_NETLIST ?= $(L12_SYNTH_NETLIST)
L12_VARS = DESIGN=bullace_acq_l12 FLOW_CONFIG=flow/l12/config.mk \
  FLOW_OWN_SETTINGS="flow/l12/config.mk flow/l12/settings.mk tools/place_route.mk" \
  FLOW_WORK=$(L12_WORK)/flow LAYOUT_NETLIST=$(L12_NETLIST) GATING_NETLIST=$(L12_NETLIST) \
  FLOW_PLATFORM=$(KIT_DIR)/platform REPAIR_RULES_DIR=$(abspath $(KIT_DIR))/rcx \
  CHECK_DIR=$(L12_WORK)/checks FLOOR_SETTINGS="flow flow/l12" ROUTE_ECO=flow/route/route_eco.tcl \
  ROUTE_LAST=flow/route/route_last.tcl

l12-%: $(KIT_DIR)/dont_use.txt
	$(MAKE) --no-print-directory $(L12_VARS) $*

L12_RESULTS = $(L12_WORK)/flow/results/sky130hd/bullace_acq_l12/base
L12_DEF = $(L12_RESULTS)/6_final.def
L12_SIGNOFF_OUT = build/signoff/bullace_acq_l12
L12_SPOILED = $(L12_WORK)/spoiled

# No banned cell in the synthesized netlist or in the final layout
.PHONY: l12-banned l12-banned-cases l12-signoff l12-own-checks l12-handoff l12-layout

l12-banned: $(L12_SYNTH_NETLIST) $(KIT_DIR)/dont_use.txt
	status=0; \
	python3 scripts/eco_banned.py --netlist $(L12_SYNTH_NETLIST) --banned $(KIT_DIR)/dont_use.txt || status=1; \
	if [ -n "$(L12_BANNED_DEF)" ]; then \
	  python3 scripts/eco_banned.py $(L12_BANNED_DEF) --banned $(KIT_DIR)/dont_use.txt || status=1; \
	fi; \
	exit $$status

l12-banned-cases: $(L12_SYNTH_NETLIST) $(KIT_DIR)/dont_use.txt
	mkdir -p $(L12_SPOILED)
	sed -E '0,/^( *)sky130_fd_sc_hd__[a-z0-9]+_[0-9]+ /s//\1sky130_fd_sc_hd__clkbuf_1 /' $(L12_SYNTH_NETLIST) > $(L12_SPOILED)/banned_cell.v
	! cmp -s $(L12_SYNTH_NETLIST) $(L12_SPOILED)/banned_cell.v
	$(EXPECT) banned_cell 1 'MISS       1 sky130_fd_sc_hd__clkbuf_1' \
	  python3 scripts/eco_banned.py --netlist $(L12_SPOILED)/banned_cell.v --banned $(KIT_DIR)/dont_use.txt
	$(EXPECT) missing_netlist 2 'cannot read' \
	  python3 scripts/eco_banned.py --netlist $(L12_SPOILED)/missing.v --banned $(KIT_DIR)/dont_use.txt

# The layout to GDS, the sign-off command, the own checks and the hand-off
# views of the derivative
l12-layout: $(KIT_DIR)/dont_use.txt
	$(MAKE) --no-print-directory $(L12_VARS) route

l12-signoff: l12-layout
	status=0; \
	signoff run signoff/bullace_acq_l12.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) l12-own-checks || status=1; \
	$(MAKE) l12-handoff || status=1; \
	exit $$status

L12_SIM = SIM_TOP=bullace_acq_l12_tb SIM_BENCH="tb/sram_model.sv tb/l12/bullace_acq_l12_tb.sv" \
  RESET_RTL="$(RTL_FILES) rtl/l12/bullace_acq_l12.sv"

l12-own-checks: $(KIT_DIR)/dont_use.txt
	status=0; \
	for target in check scan-shift sim-reset gating straps skew; do \
	  $(MAKE) --no-print-directory $(L12_VARS) $(L12_SIM) $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory l12-banned L12_BANNED_DEF=$(L12_DEF) || status=1; \
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_DEF=$(L12_DEF) SRAM_PATHS_DIR=$(L12_WORK)/sram_margin \
	  SRAM_PATHS_SPEF_DIR=$(L12_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory skew-routed SKEW_ROUTED_DEF=$(L12_DEF) SKEW_ROUTED_DIR=$(L12_WORK)/skew_routed \
	  SKEW_ROUTED_SPEF_DIR=$(L12_SIGNOFF_OUT)/parasitics SKEW_ROUTED_PLATFORM=$(KIT_DIR)/platform || status=1; \
	python3 scripts/check_slack.py $(L12_WORK)/flow/logs/sky130hd/bullace_acq_l12/base --prefix l12_ || status=1; \
	$(MAKE) --no-print-directory l12-bench-long || status=1; \
	exit $$status

l12-handoff: $(KIT_DIR)/dont_use.txt
	$(MAKE) --no-print-directory handoff-eco ECO_DEF=$(L12_DEF) ECO_GDS=$(L12_RESULTS)/6_final.gds \
	  ECO_ODB=$(L12_RESULTS)/6_final.odb ECO_HANDOFF_DIR=$(L12_WORK)/handoff HANDOFF_TOP=bullace_acq_l12 \
	  HANDOFF_SRAM_DIR=$(L12_WORK)/flow/sram
