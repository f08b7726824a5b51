# Make rules for synthesis, simulation and equivalence, included by the top Makefile

LANES ?= 5
THREADS ?= 4

KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES := $(wildcard rtl/*.svh)

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/bullace_acq.v
SYNTH_SDC := constraints/flow.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(RTL_INCLUDES) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) bullace_acq $(LANES) $(THREADS) $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_counts.txt

# The twelve-lane derivative, on the updated kit's platform: its whole
# dont-use list and its wire RC
KIT_DIR ?= build/kit
L12_SOURCES := $(RTL_FILES) rtl/l12/bullace_acq_l12.sv
L12_RTL := $(L12_SOURCES) $(RTL_INCLUDES)
# Parameters of the top for trials of other arrangements, e.g. GROUP_LANES=0
L12_PARAMETERS ?=
L12_SYNTH_DIR ?= build/l12/synth
L12_SYNTH_NETLIST = $(L12_SYNTH_DIR)/bullace_acq_l12.v

.PHONY: l12-synth
l12-synth: $(L12_SYNTH_NETLIST)

$(L12_SYNTH_NETLIST): tools/synth.tcl $(L12_RTL) $(wildcard constraints/*.sdc) $(KIT_DIR)/dont_use.txt
	mkdir -p $(L12_SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(L12_SYNTH_DIR) bullace_acq_l12 12 $(THREADS) $(SYNTH_SDC) \
	  $(abspath $(KIT_DIR))/platform $(L12_PARAMETERS) > $(L12_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(L12_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(L12_SYNTH_DIR)/synth.log
	cat $(L12_SYNTH_DIR)/cell_counts.txt

# Simulation, RTL and synthesized netlist, with the kit's cell models
SIM_TOP ?= bullace_acq_tb
SIM_SEED ?= 1
SIM_BENCH ?= tb/sram_model.sv tb/bullace_acq_tb.sv
KIT_MODELS := -DFUNCTIONAL -DUNIT_DELAY= \
  $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v \
  $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: sim sim-gate
sim:
	poppy sim $(KIT_MODELS) $(RTL_FILES) $(SIM_BENCH) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

sim-gate: $(SYNTH_NETLIST)
	poppy sim -nospecify $(KIT_MODELS) $(SYNTH_NETLIST) $(SIM_BENCH) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# Equivalence of a netlist and the RTL
# The checker refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real folder with copies of its inputs one level down.
EQ_DIR := build/eqcheck
EQ_CONSTANTS ?=
EQ_REMOVED_PORTS ?=
EQ_TOP ?= bullace_acq
EQ_LANES ?= $(LANES)
EQ_RTL ?= $(RTL_FILES)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_NETLIST ?= $(SYNTH_NETLIST)

define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(EQ_TOP).v', 'in/ref.v.boxes']
verilog_design1_top: '$(EQ_TOP)'
verilog_design2_top: '$(EQ_TOP)'
liberty_files: ['$(SLOW_LIB)', '$(SRAM_LIB)']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_sample', 'clk_fabric']
control_rule: off
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 3600
$(if $(EQ_CONSTANTS),constants: $(EQ_CONSTANTS))
endef
export EQ_JOB

# Reference, synthesis stages and job
define EQ_PREPARE
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/in
gatesyn ref --top $(EQ_TOP) -G LANES=$(EQ_LANES) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(EQ_RTL)
cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml
endef

.PHONY: equivalence equivalence-routed
equivalence: $(EQ_NETLIST)
	$(EQ_PREPARE)
	cp $(EQ_NETLIST) $(EQ_DIR)/in/$(EQ_TOP).v
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml

# The routed netlist is written from the DEF that sign-off reads, without tap
# and fill cells. The checker lets off the antenna diodes, which only load
# their nets. Scan is held off, and the scan outputs are taken off both sides
# because the chains drive them while the RTL ties them low.
ROUTED_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(KIT_LIBS)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

equivalence-routed: EQ_DIR := build/eqcheck_routed
equivalence-routed: EQ_CONSTANTS := {scan_en: 0, scan_mode: 0}
equivalence-routed: EQ_REMOVED_PORTS := scan_out
equivalence-routed:
	$(EQ_PREPARE)
	NETLIST_LEFS="$(ROUTED_LEFS)" NETLIST_DEF=$(FINAL_DEF) NETLIST_OUT=$(EQ_DIR)/routed.v \
	  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/netlist.log; exit 1; }
	python3 scripts/remove_ports.py $(EQ_DIR)/routed.v $(EQ_DIR)/in/$(EQ_TOP).v $(EQ_REMOVED_PORTS)
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml

# Four-state runs in which no control output may be unknown after reset
RESET_RUNS ?= resets workload
RESET_RTL ?= $(RTL_FILES)

.PHONY: sim-reset
sim-reset:
	@mkdir -p $(CHECK_DIR)/sim_reset
	@failed=; \
	for run in $(RESET_RUNS); do \
	  log=$(CHECK_DIR)/sim_reset/$$run.log; \
	  poppy sim $(KIT_MODELS) $(RESET_RTL) $(SIM_BENCH) --top $(SIM_TOP) --seed $(SIM_SEED) \
	    --threads $(THREADS) --build-threads $(THREADS) +test=$$run > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	    failed="$$failed $$run"; \
	    grep -m 3 'BENCH FAIL' $$log; \
	    echo "$$run: exit $$code, log $$log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-reset: FAIL in$$failed"; exit 1; fi; \
	echo "sim-reset: pass, $(RESET_RUNS) with no unknown control output after reset"

# A reset that reaches the other domain's registers on either side of one of
# its clock edges, emulated in two lockstep copies of the design. The time
# limit catches a simulator that hangs before the bench's own watchdog.
SPLIT_CASES ?= a b c d e f g h
SPLIT_RTL ?= $(RTL_FILES)
SPLIT_DEFINES ?=
SPLIT_BENCH := tb/sram_model.sv tb/reset_split/reset_split_tb.sv

.PHONY: reset-split
reset-split:
	@mkdir -p $(CHECK_DIR)/reset_split
	@failed=; \
	for case in $(SPLIT_CASES); do \
	  log=$(CHECK_DIR)/reset_split/$$case.log; \
	  timeout 900 poppy sim $(KIT_MODELS) $(SPLIT_RTL) $(SPLIT_BENCH) $(SPLIT_DEFINES) --top reset_split_tb --seed $(SIM_SEED) \
	    --threads $(THREADS) --build-threads $(THREADS) +case=$$case > $$log 2>&1; \
	  code=$$?; \
	  grep -E "^reset_split $$case: (PASS|FAIL)" $$log || echo "reset_split $$case: no verdict"; \
	  if [ $$code -ne 0 ] || ! grep -q "^reset_split $$case: PASS" $$log || grep -q "^reset_split $$case: FAIL" $$log; then \
	    failed="$$failed $$case"; \
	    echo "$$case: exit $$code, log $$log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-split: FAIL in$$failed"; exit 1; fi; \
	echo "reset-split: pass, cases $(SPLIT_CASES)"

# Scan shift through every chain of a placed DEF, from the netlist written out
# of it, in four states
.PHONY: scan-shift
scan-shift:
	python3 scripts/scan_shift.py prepare --def $(SCAN_DEF) --out $(CHECK_DIR)/scan_shift $(if $(SCAN_BROKEN),--broken $(SCAN_BROKEN))
	@poppy sim -nospecify $(KIT_MODELS) -f $(CHECK_DIR)/scan_shift/files.f --top scan_shift_tb --seed $(SIM_SEED) \
	  --threads $(THREADS) --build-threads $(THREADS) > $(CHECK_DIR)/scan_shift/sim.log 2>&1; \
	python3 scripts/scan_shift.py verdict $(CHECK_DIR)/scan_shift/sim.log --status $$?

# Equivalence of the derivative's netlists, synthesized and routed
L12_EQ = EQ_TOP=bullace_acq_l12 EQ_LANES=12 EQ_RTL="$(L12_SOURCES)" EQ_STAGES=$(L12_SYNTH_DIR)/stages

.PHONY: l12-equivalence l12-equivalence-routed
l12-equivalence: $(L12_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence $(L12_EQ) EQ_NETLIST=$(L12_SYNTH_NETLIST) EQ_DIR=build/l12/eqcheck

l12-equivalence-routed:
	$(MAKE) --no-print-directory equivalence-routed $(L12_EQ) EQ_DIR=build/l12/eqcheck_routed \
	  FINAL_DEF=$(L12_WORK)/flow/results/sky130hd/bullace_acq_l12/base/6_final.def

# The derivative's 4,096-symbol run, which is longer than the sign-off
# bench's time allows, in the four-state simulator
L12_LONG_LOG = build/l12/bench_long.log

.PHONY: l12-bench-long
l12-bench-long:
	@mkdir -p build/l12
	@poppy sim $(KIT_MODELS) $(L12_SOURCES) tb/sram_model.sv tb/l12/bullace_acq_l12_tb.sv \
	  --top bullace_acq_l12_tb --seed $(SIM_SEED) --threads $(THREADS) --build-threads $(THREADS) \
	  +test=long > $(L12_LONG_LOG) 2>&1; \
	code=$$?; \
	grep -E 'latency|BENCH' $(L12_LONG_LOG) | tail -n 5; \
	if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $(L12_LONG_LOG) || grep -q 'BENCH FAIL' $(L12_LONG_LOG); then \
	  echo "l12-bench-long: FAIL, exit $$code, log $(L12_LONG_LOG)"; exit 1; \
	fi; \
	echo "l12-bench-long: pass"
