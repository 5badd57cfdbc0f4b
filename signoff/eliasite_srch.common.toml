# Eliasite-SRCH sign-off settings of every release

# Modes
[[mode]]
name = "func"
sdc = ["constraints/eliasite_srch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eliasite_srch_shift.sdc"]

# Scan ports in func mode: scan_en holds them off the functional paths, and
# each keeps 40% of its own chain's clock so that no endpoint is left open
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

# SRAMs, with the flow's LEF copies that carry input gate areas for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM address and mask pins: their Liberty limit of 0.04 ns lies below any cell's slew
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, which no sky130hd cell can drive; they are held to the SDC's 1.0 ns"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fe_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins clear the registers directly while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray*", "u_sample_fifo.read_gray*"]
reason = "Gray-coded sample FIFO pointers, one bit changing per word"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.g_word*"]
reason = "a FIFO word is written on the fe_clk edge at which the write pointer moves, and the core reads it only once the pointer has crossed four core stages, the synchronizer's two and two more"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*"]
reason = "APB request and acknowledge toggles of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_notice_*", "u_sample_fifo.u_notice_*"]
reason = "reset notices and their echoes, levels held until the other domain has seen them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*", "u_apb_bridge.response_*"]
reason = "address, write data and read data are held stable until the other side's synchronized toggle qualifies them"


# Scan: chains are stitched after placement into ports that the RTL ties low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Inputs that the design reads on purpose not at all
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the interface page ignores address bits 1:0"
