include = ["signoff/pru_90.limits.toml", "signoff/pru_90_faults.toml"]
design = "design_90.json"

[files]
synth = "build/pru_90/syn/pru.v"
def = "build/pru_90/pnr/final/pru.def"
gds = "build/pru_90/pnr/final/pru.gds"

[[mode]]
name = "func"
sdc = ["constraints/pru_func.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/pru_shift.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

# The SRAM's timing view is the kit's with one arc added (scripts/sram_view.py, built by make): dout1 holds the old
# word for the macro's output hold after the rising edge of clk1, an estimate at ff from the kit's transistor netlist.
# The kit's view gives dout1 falling-edge arcs alone, so without it no read capture's hold against the next selected
# read, at that same rising edge, would be timed.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pru_90/pnr/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/pru_90/pnr/lib/sky130_sram_2kbyte_1rw1r_32x512_8_read_hold.lib", typical = "build/pru_90/pnr/lib/sky130_sram_2kbyte_1rw1r_32x512_8_read_hold.lib", fast = "build/pru_90/pnr/lib/sky130_sram_2kbyte_1rw1r_32x512_8_read_hold.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.port]]
name = ["rx_*", "mo_ready", "ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_haddr*", "ahb_htrans*", "ahb_hsize*", "ahb_hwdata*"]
modes = ["shift"]
input_ns = [20.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops, their chains and the lockup latches are added in the layout; functional mode holds scan_en low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another; they pass data only in shift mode."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "No register field lies above bit 15, and an AHB-Lite slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "A scan chain's last flop drives its scan_out port, which the tester reads only in shift mode, on scan_clk."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_fab_n"]
modes = ["func"]
reason = "Each reset port enters its own domain through its reset synchronizer, asserting at once and releasing on the clock."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n", "rst_fab_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed, so that the tester, which holds each reset still while the chains shift, drives the domains directly."

[[crossing]]
scheme = "reset"
from = ["u_cfg_cdc.core_resetting_q", "u_rx_fifo.core_resetting_q", "u_rx_fifo.rx_resetting_q"]
reason = "A domain's reset state, taken into another domain through a synchronizer and used there as a synchronous clear of the FIFO side and of the configuration handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray_q", "u_rx_fifo.rd_gray_q", "u_rx_fifo.ovf_gray_q", "u_ahb_regs.cfg_req_q", "u_ahb_regs.status_ack_q", "u_cfg_cdc.cfg_ack_q", "u_cfg_cdc.status_req_q"]
reason = "Gray-coded FIFO pointers and overflow count, and the request and acknowledge flags of the four-phase configuration and status handshakes."

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage[*].word_q"]
reason = "FIFO words are written before the Gray write pointer moves past them and are read only below the synchronized write pointer."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_send_q"]
reason = "The configuration set stands still while the request is high; the core takes it when its synchronized request rises."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.corr_bypass_send_q"]
reason = "CTRL[1] CORR_BYPASS's copy in the send set, kept on the ungated clock with the send as its enable. It stands still while the request is high, and the core takes it into its pending set when its synchronized request rises, as the rest of the set."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_snapshot_q"]
reason = "The status set stands still while the request is high; the register slave takes it when its synchronized request rises."

# Revision B's power goal: at least 10% below release 1.3's ECO 1 layout on the same workload.
[[goal]]
figure = "power_mw"
max = 134.3
