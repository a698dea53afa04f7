include = "signoff/pru.limits.toml"
design = "design.json"

[files]
synth = "build/syn/pru.v"
def = "build/pnr/final/pru.def"
gds = "build/pnr/final/pru.gds"

[[mode]]
name = "func"
sdc = ["constraints/pru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pru_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
