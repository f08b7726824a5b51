include = "signoff/bullace_acq.limits.toml"
design = "design.json"
patience = 4

# The ECO's flow variant, judged against the frozen routed layout with the
# updated kit's wire capacitance
[vars]
layout = "build/eco/results/sky130hd/bullace_acq/eco"
frozen = "build/flow/results/sky130hd/bullace_acq/base"
kit = "build/kit"
views = "build/flow/sram"

[files]
synth = "build/synth/bullace_acq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Extraction rules with met1 to met3 capacitance raised by the kit update
[[corner]]
name = "ss_100C_1v60"
rcx = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

# The cells that the kit update bans and that the ECO replaced by networks of
# allowed cells are the only frozen cells that are gone
[frozen]
start = "$frozen/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_094808_",  # a2111oi_2, now nor3 and a21boi
  "_108786_",  # o2111ai_1, now nand3 and o21bai
  "_111586_",  # o2111ai_1, now nand3 and o21bai
]
reason = "the kit update bans a2111oi and o2111ai; each banned cell is replaced by two allowed cells of the same function, named after it with _eco0 and _eco1"

# The layout is made with a run-time copy of the macro's LEF that gives its
# input pins an antenna gate area, which the kit's LEF leaves out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

[[timing.macro_pin]]
name = ["g_lane*.u_bank.u_macro/addr0", "g_lane*.u_bank.u_macro/addr1", "g_lane*.u_bank.u_macro/wmask0"]
reason = "the macro's Liberty limits these pins to a 0.04 ns slew that no cell drives; the SDC holds them to its own limit, and the macro's setup and hold tables do not change with slew"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "u_cdc.request", "u_cdc.running_sample", "u_cdc.busy_sample", "u_cdc.result_toggle", "u_cdc.acknowledge"]
reason = "single-bit levels and toggles through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_*", "u_cdc.request_lane", "u_cdc.request_lag", "u_cdc.held_*", "u_cdc.answer_data", "u_cdc.answer_busy"]
reason = "held words taken on an enable that follows from the synchronized enable, request, result toggle or acknowledge of their own domain; none of them has a reset, and the held configuration follows the registers only after the enable sent to the sample domain has been low for four clk_fabric cycles clear of the fabric reset"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func"]
reason = "asserted asynchronously at a reset synchronizer in each domain and released through it; in the fabric domain two more flops pass that synchronizer's output on, so fabric logic sees assertion and release at clk_fabric edges; the sample words that the fabric takes as data have no reset"

# rst_fabric_n is released in step with clk_fabric and resets only fabric
# registers; the sample domain sees it as the enable and window request
# falling, through their synchronizers above, and the fabric words that it
# takes as data (the held configuration, the window lane and lag) have no
# reset.
[[crossing]]
scheme = "other"
from = ["rst_sample_n"]
modes = ["shift"]
reason = "scan_mode bypasses the sample domain's reset synchronizer in test"

[[allow]]
what = "latch"
names = ["g_lane*.u_lane.u_bank.g_hold*.u_latch"]
reason = "each SRAM read word is held in latches transparent while the macro's clock is low, because the macro drops its read data shortly after the next rising edge, which its clock lead puts before the lane's capturing edge"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] decides whether a transfer starts"
