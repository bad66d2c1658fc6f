include = "signoff/discovery_scl.limits.toml"
design = "design.json"

[files]
synth = "build/discovery_scl/synth.v"
odb = "build/discovery_scl/final.odb"
gds = "build/discovery_scl/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/discovery_scl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/discovery_scl_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces the flops by scan flops and stitches eight chains in layout (0 to 4 on clk_pix, 5 on the west bus column and 6 on the east one, both clk_mem, 7 on clk_ahb), so the RTL ties scan_out low and leaves scan_in unread. After the clock tree the chains are stitched again, leaf net by leaf net"

# Pixel reset
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
reason = "rst_pix_n is asynchronous to every clock and reaches only the first stage of the two-flop synchroniser in u_pix_reset, which drives the synchronous pixel reset. In shift, test_mode holds that reset inactive"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*cfg_req*", "*cfg_ack*", "*cfg_valid*", "*status_req*", "*status_ack*"]
reason = "Four-phase request and acknowledge levels of the configuration and status handshakes, and the pixel side's configured flag, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*cfg_word*", "*status_word*"]
reason = "The configuration and status words are loaded only while their handshake is idle and held until it returns to idle, and the receiving side captures them only on a rising synchronised request"

# Fixed AHB-Lite responses
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "The slave has no wait state and no error response, so HREADYOUT is always high after reset and HRESP is always OKAY"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]"]
reason = "No register of the map has a field in bits 15 to 12, and ID is 0 there"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "No register has a field above bit 11, and a sequential transfer is handled like a non-sequential one"
