include = "signoff/bullace_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/bullace_acq.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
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
