include = ["signoff/eliasite_srch.limits.toml"]
name = "eliasite_srch_eco"
design = "build/v1.1/tree/design.json"

# SRAMs, as in the 1.0 configuration
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on apb_psel and answers at the earliest in the fifth cycle, which always lies in the access phase, so apb_penable carries nothing that it needs"
