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
lef = "build/pnr/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0*", "*.u_sram.u_macro/addr1*", "*.u_sram.u_macro/wmask0*"]
reason = "The SRAM view's 0.04 ns transition limit is measured from 10 to 90%, and the cells' from 20 to 80%, so the timer scales the driving cell's transition by 4/3 at these pins. A clkinv_16 beside each pin, itself driven by a buf_12, gives 0.044 to 0.052 ns at ss; no cell reaches 0.04 there. The pins keep the design's limit, and the flow reports their worst transition."

[[timing.port]]
name = ["rx_*", "mo_ready", "ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_haddr*", "ahb_htrans*", "ahb_hsize*", "ahb_hwdata*"]
modes = ["shift"]
input_ns = [20.0, 20.0]
