include = "signoff/lsc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/lsc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lsc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lsc/base/6_final.gds"

# One SDC, whose mode comes from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/lsc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lsc.sdc"]

# Scan flops, their enables and the chains are added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for sg13g2_sdfrbpq_1 and stitches the chains"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the chains are not stitched yet, so the scan inputs drive nothing"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[1*]", "apb_pwdata[2*]", "apb_pwdata[3*]"]
reason = "address bits 1:0 are ignored, and no writable register is wider than 8 bits"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the chains are not stitched yet, so the scan outputs stay tied low as in the RTL"

# Handshakes between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.read_req"]
reason = "configuration and read requests, each held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.cfg_ack", "u_apb.u_cdc.read_ack", "u_apb.u_cdc.core_running"]
reason = "acknowledges and the clk_core reset state, seen on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_hold", "u_apb.read_address"]
reason = "held on pclk while the request is high, and taken on clk_core once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.read_data"]
reason = "held on clk_core while the acknowledge is high, and taken on pclk once the synchronized acknowledge arrives"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb.u_cfg_reset_sync.meta"]
reason = "presetn reaches the clk_core configuration copy as data, through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through lsc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes both resets straight to the registers for scan shift"

# Ports that the locked budgets leave out: clocks, resets and test pins in
# both modes, and the functional ports during shift, at their func budgets
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "c0_ret_*"
modes = ["shift"]
input_ns = [0.0, 2.92]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "c1_ret_*"
modes = ["shift"]
input_ns = [0.0, 2.92]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ft_in*"
modes = ["shift"]
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ft_out*"
modes = ["shift"]
output_ns = [0.0, 3.29]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trc_*"
modes = ["shift"]
input_ns = [0.0, 2.92]
output_ns = [0.0, 2.92]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fault"
modes = ["shift"]
output_ns = [0.0, 2.92]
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
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10
