[[mode]]
name = "func"
sdc = ["constraints/xeng_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_top.sdc"]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dump_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.553]
output_ns = [0.0, 2.553]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties the top's own scan_out bits low; the chains are stitched after global placement"

# STRUCTURE
# The APB registers take bits 7 to 0 of a write and return their fields with zeros above, up to bit 15 (the
# interface, section APB registers), and bits 111 to 108 of the dump beat are zero.
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "APB read data above bit 15 is zero in every register, as the interface's APB register section specifies"

[[allow]]
what = "constant_output"
names = ["dump_data[108]", "dump_data[109]", "dump_data[110]", "dump_data[111]"]
reason = "bits 111 to 108 of the dump beat are zero, as the interface's dump beat table specifies"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB writes take bits 7 to 0 and ignore the rest, as the interface's APB register section specifies"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift mode, and the tester holds both resets high while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

# DECKS
# The kit's extra rules run as at a release, which leaves them out above 10,000 cells. Run over the whole
# partition they took more than an hour a tile.
[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.acknowledge", "u_config.loaded", "u_dump.integration_gray"]
reason = "the configuration handshake and the loaded flag pass through two-stage synchronizers each way. The integration number crosses in Gray code, one bit changing in at least 864 cycles. The core reset clears it on several bits at once; the same reset clears the loaded flag, and INTEGRATION takes a third pclk stage and reads 0 while the synchronized loaded flag is low, through the cycles in which the clear can be seen torn"
