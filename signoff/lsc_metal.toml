include = "signoff/lsc.limits.toml"

# The patched copy of the design, which make revc-sources writes with paths
# from the project's root
design = "build/revc/design.json"

# Routing and the decks take about three times the default limits at this size
patience = 3

# Revision C on the closed base of a flow variant:
# signoff run signoff/lsc_metal.toml -D variant=NAME -D base=NAME_closed
[vars]
variant = "base"
base = "base_closed"

# The patched RTL, synthesized on its own, for the equivalence proof
[files]
synth = "build/flow/results/ihp-sg13g2/lsc/revc/1_2_yosys.v"
odb = "build/revc/work/results/ihp-sg13g2/lsc/$variant/6_final.odb"
gds = "build/revc/work/results/ihp-sg13g2/lsc/$variant/6_final.gds"

# The GDS carries the kit's fill (scripts/fill.py), so the kit's density
# rules run too
[decks]
density = true

# One SDC, whose mode comes from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/lsc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lsc.sdc"]

# A metal-only change: the base's cells, places and fill, its ports, pins and
# outline, and its clock tree stay. The three spare flops that revision C uses
# take the RTL's register names, which the clock-tree comparison reads as
# sinks removed and added.
[frozen]
start = "build/flow/results/ihp-sg13g2/lsc/$base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  # clock_tree: the spare flops taken, by their base names and their new ones
  "spare_21_pflop_0",
  "spare_21_pflop_1",
  "spare_21_flop_1",
  "u_apb.inject$_DFFE_PN0P_",
  "u_apb.inject_hold$_DFFE_PP_",
  "u_apb.u_cdc.cfg_inject$_DFFE_PN0P_",
]
reason = "revision C gives the three spare flops that it uses the names of the RTL's new registers (u_apb.inject, u_apb.inject_hold, u_apb.u_cdc.cfg_inject), so that the crossing entries and constraints match them; their cells, places, clocks, resets and scan stitches are the base's"

# Scan flops, their enables and the chains are added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for sg13g2_sdfrbpq_1 and stitches the chains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[1*]", "apb_pwdata[2*]", "apb_pwdata[3*]"]
reason = "address bits 1:0 are ignored, and no writable register is wider than 8 bits"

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
from = ["u_apb.cfg_hold", "u_apb.inject_hold", "u_apb.read_address"]
reason = "held on pclk while the request is high, and taken on clk_core once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.read_data", "u_apb.u_cdc.read_valid"]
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

# Feed points where the top's TopMetal2 straps cross the TopMetal1 stripes,
# written by scripts/power_sources.tcl from the floorplan
[power]
sources.VDD = [
  ["TopMetal1", 2152.68, 75.00],
  ["TopMetal1", 2152.68, 225.00],
  ["TopMetal1", 2152.68, 375.00],
  ["TopMetal1", 2152.68, 525.00],
  ["TopMetal1", 2152.68, 675.00],
  ["TopMetal1", 2152.68, 825.00],
  ["TopMetal1", 2152.68, 975.00],
  ["TopMetal1", 2152.68, 1125.00],
  ["TopMetal1", 2152.68, 1275.00],
  ["TopMetal1", 2152.68, 1425.00],
  ["TopMetal1", 2152.68, 1575.00],
  ["TopMetal1", 2077.08, 75.00],
  ["TopMetal1", 2077.08, 225.00],
  ["TopMetal1", 2077.08, 375.00],
  ["TopMetal1", 2077.08, 525.00],
  ["TopMetal1", 2077.08, 675.00],
  ["TopMetal1", 2077.08, 825.00],
  ["TopMetal1", 2077.08, 975.00],
  ["TopMetal1", 2077.08, 1125.00],
  ["TopMetal1", 2077.08, 1275.00],
  ["TopMetal1", 2077.08, 1425.00],
  ["TopMetal1", 2077.08, 1575.00],
  ["TopMetal1", 2001.48, 75.00],
  ["TopMetal1", 2001.48, 225.00],
  ["TopMetal1", 2001.48, 375.00],
  ["TopMetal1", 2001.48, 525.00],
  ["TopMetal1", 2001.48, 675.00],
  ["TopMetal1", 2001.48, 825.00],
  ["TopMetal1", 2001.48, 975.00],
  ["TopMetal1", 2001.48, 1125.00],
  ["TopMetal1", 2001.48, 1275.00],
  ["TopMetal1", 2001.48, 1425.00],
  ["TopMetal1", 2001.48, 1575.00],
  ["TopMetal1", 1925.88, 75.00],
  ["TopMetal1", 1925.88, 225.00],
  ["TopMetal1", 1925.88, 375.00],
  ["TopMetal1", 1925.88, 525.00],
  ["TopMetal1", 1925.88, 675.00],
  ["TopMetal1", 1925.88, 825.00],
  ["TopMetal1", 1925.88, 975.00],
  ["TopMetal1", 1925.88, 1125.00],
  ["TopMetal1", 1925.88, 1275.00],
  ["TopMetal1", 1925.88, 1425.00],
  ["TopMetal1", 1925.88, 1575.00],
  ["TopMetal1", 1850.28, 75.00],
  ["TopMetal1", 1850.28, 225.00],
  ["TopMetal1", 1850.28, 375.00],
  ["TopMetal1", 1850.28, 525.00],
  ["TopMetal1", 1850.28, 675.00],
  ["TopMetal1", 1850.28, 825.00],
  ["TopMetal1", 1850.28, 975.00],
  ["TopMetal1", 1850.28, 1125.00],
  ["TopMetal1", 1850.28, 1275.00],
  ["TopMetal1", 1850.28, 1425.00],
  ["TopMetal1", 1850.28, 1575.00],
  ["TopMetal1", 1774.68, 75.00],
  ["TopMetal1", 1774.68, 225.00],
  ["TopMetal1", 1774.68, 375.00],
  ["TopMetal1", 1774.68, 525.00],
  ["TopMetal1", 1774.68, 675.00],
  ["TopMetal1", 1774.68, 825.00],
  ["TopMetal1", 1774.68, 975.00],
  ["TopMetal1", 1774.68, 1125.00],
  ["TopMetal1", 1774.68, 1275.00],
  ["TopMetal1", 1774.68, 1425.00],
  ["TopMetal1", 1774.68, 1575.00],
  ["TopMetal1", 1699.08, 75.00],
  ["TopMetal1", 1699.08, 225.00],
  ["TopMetal1", 1699.08, 375.00],
  ["TopMetal1", 1699.08, 525.00],
  ["TopMetal1", 1699.08, 675.00],
  ["TopMetal1", 1699.08, 825.00],
  ["TopMetal1", 1699.08, 975.00],
  ["TopMetal1", 1699.08, 1125.00],
  ["TopMetal1", 1699.08, 1275.00],
  ["TopMetal1", 1699.08, 1425.00],
  ["TopMetal1", 1699.08, 1575.00],
  ["TopMetal1", 1623.48, 75.00],
  ["TopMetal1", 1623.48, 225.00],
  ["TopMetal1", 1623.48, 375.00],
  ["TopMetal1", 1623.48, 525.00],
  ["TopMetal1", 1623.48, 675.00],
  ["TopMetal1", 1623.48, 825.00],
  ["TopMetal1", 1623.48, 975.00],
  ["TopMetal1", 1623.48, 1125.00],
  ["TopMetal1", 1623.48, 1275.00],
  ["TopMetal1", 1623.48, 1425.00],
  ["TopMetal1", 1623.48, 1575.00],
  ["TopMetal1", 1547.88, 75.00],
  ["TopMetal1", 1547.88, 225.00],
  ["TopMetal1", 1547.88, 375.00],
  ["TopMetal1", 1547.88, 525.00],
  ["TopMetal1", 1547.88, 675.00],
  ["TopMetal1", 1547.88, 825.00],
  ["TopMetal1", 1547.88, 975.00],
  ["TopMetal1", 1547.88, 1125.00],
  ["TopMetal1", 1547.88, 1275.00],
  ["TopMetal1", 1547.88, 1425.00],
  ["TopMetal1", 1547.88, 1575.00],
  ["TopMetal1", 1472.28, 75.00],
  ["TopMetal1", 1472.28, 225.00],
  ["TopMetal1", 1472.28, 375.00],
  ["TopMetal1", 1472.28, 525.00],
  ["TopMetal1", 1472.28, 675.00],
  ["TopMetal1", 1472.28, 825.00],
  ["TopMetal1", 1472.28, 975.00],
  ["TopMetal1", 1472.28, 1125.00],
  ["TopMetal1", 1472.28, 1275.00],
  ["TopMetal1", 1472.28, 1425.00],
  ["TopMetal1", 1472.28, 1575.00],
  ["TopMetal1", 1396.68, 75.00],
  ["TopMetal1", 1396.68, 225.00],
  ["TopMetal1", 1396.68, 375.00],
  ["TopMetal1", 1396.68, 525.00],
  ["TopMetal1", 1396.68, 675.00],
  ["TopMetal1", 1396.68, 825.00],
  ["TopMetal1", 1396.68, 975.00],
  ["TopMetal1", 1396.68, 1125.00],
  ["TopMetal1", 1396.68, 1275.00],
  ["TopMetal1", 1396.68, 1425.00],
  ["TopMetal1", 1396.68, 1575.00],
  ["TopMetal1", 1321.08, 75.00],
  ["TopMetal1", 1321.08, 225.00],
  ["TopMetal1", 1321.08, 375.00],
  ["TopMetal1", 1321.08, 525.00],
  ["TopMetal1", 1321.08, 675.00],
  ["TopMetal1", 1321.08, 825.00],
  ["TopMetal1", 1321.08, 975.00],
  ["TopMetal1", 1321.08, 1125.00],
  ["TopMetal1", 1321.08, 1275.00],
  ["TopMetal1", 1321.08, 1425.00],
  ["TopMetal1", 1321.08, 1575.00],
  ["TopMetal1", 1245.48, 75.00],
  ["TopMetal1", 1245.48, 225.00],
  ["TopMetal1", 1245.48, 375.00],
  ["TopMetal1", 1245.48, 525.00],
  ["TopMetal1", 1245.48, 675.00],
  ["TopMetal1", 1245.48, 825.00],
  ["TopMetal1", 1245.48, 975.00],
  ["TopMetal1", 1245.48, 1125.00],
  ["TopMetal1", 1245.48, 1275.00],
  ["TopMetal1", 1245.48, 1425.00],
  ["TopMetal1", 1245.48, 1575.00],
  ["TopMetal1", 1169.88, 75.00],
  ["TopMetal1", 1169.88, 225.00],
  ["TopMetal1", 1169.88, 375.00],
  ["TopMetal1", 1169.88, 525.00],
  ["TopMetal1", 1169.88, 675.00],
  ["TopMetal1", 1169.88, 825.00],
  ["TopMetal1", 1169.88, 975.00],
  ["TopMetal1", 1169.88, 1125.00],
  ["TopMetal1", 1169.88, 1275.00],
  ["TopMetal1", 1169.88, 1425.00],
  ["TopMetal1", 1169.88, 1575.00],
  ["TopMetal1", 1094.28, 75.00],
  ["TopMetal1", 1094.28, 225.00],
  ["TopMetal1", 1094.28, 375.00],
  ["TopMetal1", 1094.28, 525.00],
  ["TopMetal1", 1094.28, 675.00],
  ["TopMetal1", 1094.28, 825.00],
  ["TopMetal1", 1094.28, 975.00],
  ["TopMetal1", 1094.28, 1125.00],
  ["TopMetal1", 1094.28, 1275.00],
  ["TopMetal1", 1094.28, 1425.00],
  ["TopMetal1", 1094.28, 1575.00],
  ["TopMetal1", 1018.68, 75.00],
  ["TopMetal1", 1018.68, 225.00],
  ["TopMetal1", 1018.68, 375.00],
  ["TopMetal1", 1018.68, 525.00],
  ["TopMetal1", 1018.68, 675.00],
  ["TopMetal1", 1018.68, 825.00],
  ["TopMetal1", 1018.68, 975.00],
  ["TopMetal1", 1018.68, 1125.00],
  ["TopMetal1", 1018.68, 1275.00],
  ["TopMetal1", 1018.68, 1425.00],
  ["TopMetal1", 1018.68, 1575.00],
  ["TopMetal1", 943.08, 75.00],
  ["TopMetal1", 943.08, 225.00],
  ["TopMetal1", 943.08, 375.00],
  ["TopMetal1", 943.08, 525.00],
  ["TopMetal1", 943.08, 675.00],
  ["TopMetal1", 943.08, 825.00],
  ["TopMetal1", 943.08, 975.00],
  ["TopMetal1", 943.08, 1125.00],
  ["TopMetal1", 943.08, 1275.00],
  ["TopMetal1", 943.08, 1425.00],
  ["TopMetal1", 943.08, 1575.00],
  ["TopMetal1", 867.48, 75.00],
  ["TopMetal1", 867.48, 225.00],
  ["TopMetal1", 867.48, 375.00],
  ["TopMetal1", 867.48, 525.00],
  ["TopMetal1", 867.48, 675.00],
  ["TopMetal1", 867.48, 825.00],
  ["TopMetal1", 867.48, 975.00],
  ["TopMetal1", 867.48, 1125.00],
  ["TopMetal1", 867.48, 1275.00],
  ["TopMetal1", 867.48, 1425.00],
  ["TopMetal1", 867.48, 1575.00],
  ["TopMetal1", 791.88, 75.00],
  ["TopMetal1", 791.88, 225.00],
  ["TopMetal1", 791.88, 375.00],
  ["TopMetal1", 791.88, 525.00],
  ["TopMetal1", 791.88, 675.00],
  ["TopMetal1", 791.88, 825.00],
  ["TopMetal1", 791.88, 975.00],
  ["TopMetal1", 791.88, 1125.00],
  ["TopMetal1", 791.88, 1275.00],
  ["TopMetal1", 791.88, 1425.00],
  ["TopMetal1", 791.88, 1575.00],
  ["TopMetal1", 716.28, 75.00],
  ["TopMetal1", 716.28, 225.00],
  ["TopMetal1", 716.28, 375.00],
  ["TopMetal1", 716.28, 525.00],
  ["TopMetal1", 716.28, 675.00],
  ["TopMetal1", 716.28, 825.00],
  ["TopMetal1", 716.28, 975.00],
  ["TopMetal1", 716.28, 1125.00],
  ["TopMetal1", 716.28, 1275.00],
  ["TopMetal1", 716.28, 1425.00],
  ["TopMetal1", 716.28, 1575.00],
  ["TopMetal1", 640.68, 75.00],
  ["TopMetal1", 640.68, 225.00],
  ["TopMetal1", 640.68, 375.00],
  ["TopMetal1", 640.68, 525.00],
  ["TopMetal1", 640.68, 675.00],
  ["TopMetal1", 640.68, 825.00],
  ["TopMetal1", 640.68, 975.00],
  ["TopMetal1", 640.68, 1125.00],
  ["TopMetal1", 640.68, 1275.00],
  ["TopMetal1", 640.68, 1425.00],
  ["TopMetal1", 640.68, 1575.00],
  ["TopMetal1", 565.08, 75.00],
  ["TopMetal1", 565.08, 225.00],
  ["TopMetal1", 565.08, 375.00],
  ["TopMetal1", 565.08, 525.00],
  ["TopMetal1", 565.08, 675.00],
  ["TopMetal1", 565.08, 825.00],
  ["TopMetal1", 565.08, 975.00],
  ["TopMetal1", 565.08, 1125.00],
  ["TopMetal1", 565.08, 1275.00],
  ["TopMetal1", 565.08, 1425.00],
  ["TopMetal1", 565.08, 1575.00],
  ["TopMetal1", 489.48, 75.00],
  ["TopMetal1", 489.48, 225.00],
  ["TopMetal1", 489.48, 375.00],
  ["TopMetal1", 489.48, 525.00],
  ["TopMetal1", 489.48, 675.00],
  ["TopMetal1", 489.48, 825.00],
  ["TopMetal1", 489.48, 975.00],
  ["TopMetal1", 489.48, 1125.00],
  ["TopMetal1", 489.48, 1275.00],
  ["TopMetal1", 489.48, 1425.00],
  ["TopMetal1", 489.48, 1575.00],
  ["TopMetal1", 413.88, 75.00],
  ["TopMetal1", 413.88, 225.00],
  ["TopMetal1", 413.88, 375.00],
  ["TopMetal1", 413.88, 525.00],
  ["TopMetal1", 413.88, 675.00],
  ["TopMetal1", 413.88, 825.00],
  ["TopMetal1", 413.88, 975.00],
  ["TopMetal1", 413.88, 1125.00],
  ["TopMetal1", 413.88, 1275.00],
  ["TopMetal1", 413.88, 1425.00],
  ["TopMetal1", 413.88, 1575.00],
  ["TopMetal1", 338.28, 75.00],
  ["TopMetal1", 338.28, 225.00],
  ["TopMetal1", 338.28, 375.00],
  ["TopMetal1", 338.28, 525.00],
  ["TopMetal1", 338.28, 675.00],
  ["TopMetal1", 338.28, 825.00],
  ["TopMetal1", 338.28, 975.00],
  ["TopMetal1", 338.28, 1125.00],
  ["TopMetal1", 338.28, 1275.00],
  ["TopMetal1", 338.28, 1425.00],
  ["TopMetal1", 338.28, 1575.00],
  ["TopMetal1", 262.68, 75.00],
  ["TopMetal1", 262.68, 225.00],
  ["TopMetal1", 262.68, 375.00],
  ["TopMetal1", 262.68, 525.00],
  ["TopMetal1", 262.68, 675.00],
  ["TopMetal1", 262.68, 825.00],
  ["TopMetal1", 262.68, 975.00],
  ["TopMetal1", 262.68, 1125.00],
  ["TopMetal1", 262.68, 1275.00],
  ["TopMetal1", 262.68, 1425.00],
  ["TopMetal1", 262.68, 1575.00],
  ["TopMetal1", 187.08, 75.00],
  ["TopMetal1", 187.08, 225.00],
  ["TopMetal1", 187.08, 375.00],
  ["TopMetal1", 187.08, 525.00],
  ["TopMetal1", 187.08, 675.00],
  ["TopMetal1", 187.08, 825.00],
  ["TopMetal1", 187.08, 975.00],
  ["TopMetal1", 187.08, 1125.00],
  ["TopMetal1", 187.08, 1275.00],
  ["TopMetal1", 187.08, 1425.00],
  ["TopMetal1", 187.08, 1575.00],
  ["TopMetal1", 111.48, 75.00],
  ["TopMetal1", 111.48, 225.00],
  ["TopMetal1", 111.48, 375.00],
  ["TopMetal1", 111.48, 525.00],
  ["TopMetal1", 111.48, 675.00],
  ["TopMetal1", 111.48, 825.00],
  ["TopMetal1", 111.48, 975.00],
  ["TopMetal1", 111.48, 1125.00],
  ["TopMetal1", 111.48, 1275.00],
  ["TopMetal1", 111.48, 1425.00],
  ["TopMetal1", 111.48, 1575.00],
  ["TopMetal1", 35.88, 75.00],
  ["TopMetal1", 35.88, 225.00],
  ["TopMetal1", 35.88, 375.00],
  ["TopMetal1", 35.88, 525.00],
  ["TopMetal1", 35.88, 675.00],
  ["TopMetal1", 35.88, 825.00],
  ["TopMetal1", 35.88, 975.00],
  ["TopMetal1", 35.88, 1125.00],
  ["TopMetal1", 35.88, 1275.00],
  ["TopMetal1", 35.88, 1425.00],
  ["TopMetal1", 35.88, 1575.00],
]
sources.VSS = [
  ["TopMetal1", 2140.48, 150.00],
  ["TopMetal1", 2140.48, 300.00],
  ["TopMetal1", 2140.48, 450.00],
  ["TopMetal1", 2140.48, 600.00],
  ["TopMetal1", 2140.48, 750.00],
  ["TopMetal1", 2140.48, 900.00],
  ["TopMetal1", 2140.48, 1050.00],
  ["TopMetal1", 2140.48, 1200.00],
  ["TopMetal1", 2140.48, 1350.00],
  ["TopMetal1", 2140.48, 1500.00],
  ["TopMetal1", 2064.88, 150.00],
  ["TopMetal1", 2064.88, 300.00],
  ["TopMetal1", 2064.88, 450.00],
  ["TopMetal1", 2064.88, 600.00],
  ["TopMetal1", 2064.88, 750.00],
  ["TopMetal1", 2064.88, 900.00],
  ["TopMetal1", 2064.88, 1050.00],
  ["TopMetal1", 2064.88, 1200.00],
  ["TopMetal1", 2064.88, 1350.00],
  ["TopMetal1", 2064.88, 1500.00],
  ["TopMetal1", 1989.28, 150.00],
  ["TopMetal1", 1989.28, 300.00],
  ["TopMetal1", 1989.28, 450.00],
  ["TopMetal1", 1989.28, 600.00],
  ["TopMetal1", 1989.28, 750.00],
  ["TopMetal1", 1989.28, 900.00],
  ["TopMetal1", 1989.28, 1050.00],
  ["TopMetal1", 1989.28, 1200.00],
  ["TopMetal1", 1989.28, 1350.00],
  ["TopMetal1", 1989.28, 1500.00],
  ["TopMetal1", 1913.68, 150.00],
  ["TopMetal1", 1913.68, 300.00],
  ["TopMetal1", 1913.68, 450.00],
  ["TopMetal1", 1913.68, 600.00],
  ["TopMetal1", 1913.68, 750.00],
  ["TopMetal1", 1913.68, 900.00],
  ["TopMetal1", 1913.68, 1050.00],
  ["TopMetal1", 1913.68, 1200.00],
  ["TopMetal1", 1913.68, 1350.00],
  ["TopMetal1", 1913.68, 1500.00],
  ["TopMetal1", 1838.08, 150.00],
  ["TopMetal1", 1838.08, 300.00],
  ["TopMetal1", 1838.08, 450.00],
  ["TopMetal1", 1838.08, 600.00],
  ["TopMetal1", 1838.08, 750.00],
  ["TopMetal1", 1838.08, 900.00],
  ["TopMetal1", 1838.08, 1050.00],
  ["TopMetal1", 1838.08, 1200.00],
  ["TopMetal1", 1838.08, 1350.00],
  ["TopMetal1", 1838.08, 1500.00],
  ["TopMetal1", 1762.48, 150.00],
  ["TopMetal1", 1762.48, 300.00],
  ["TopMetal1", 1762.48, 450.00],
  ["TopMetal1", 1762.48, 600.00],
  ["TopMetal1", 1762.48, 750.00],
  ["TopMetal1", 1762.48, 900.00],
  ["TopMetal1", 1762.48, 1050.00],
  ["TopMetal1", 1762.48, 1200.00],
  ["TopMetal1", 1762.48, 1350.00],
  ["TopMetal1", 1762.48, 1500.00],
  ["TopMetal1", 1686.88, 150.00],
  ["TopMetal1", 1686.88, 300.00],
  ["TopMetal1", 1686.88, 450.00],
  ["TopMetal1", 1686.88, 600.00],
  ["TopMetal1", 1686.88, 750.00],
  ["TopMetal1", 1686.88, 900.00],
  ["TopMetal1", 1686.88, 1050.00],
  ["TopMetal1", 1686.88, 1200.00],
  ["TopMetal1", 1686.88, 1350.00],
  ["TopMetal1", 1686.88, 1500.00],
  ["TopMetal1", 1611.28, 150.00],
  ["TopMetal1", 1611.28, 300.00],
  ["TopMetal1", 1611.28, 450.00],
  ["TopMetal1", 1611.28, 600.00],
  ["TopMetal1", 1611.28, 750.00],
  ["TopMetal1", 1611.28, 900.00],
  ["TopMetal1", 1611.28, 1050.00],
  ["TopMetal1", 1611.28, 1200.00],
  ["TopMetal1", 1611.28, 1350.00],
  ["TopMetal1", 1611.28, 1500.00],
  ["TopMetal1", 1535.68, 150.00],
  ["TopMetal1", 1535.68, 300.00],
  ["TopMetal1", 1535.68, 450.00],
  ["TopMetal1", 1535.68, 600.00],
  ["TopMetal1", 1535.68, 750.00],
  ["TopMetal1", 1535.68, 900.00],
  ["TopMetal1", 1535.68, 1050.00],
  ["TopMetal1", 1535.68, 1200.00],
  ["TopMetal1", 1535.68, 1350.00],
  ["TopMetal1", 1535.68, 1500.00],
  ["TopMetal1", 1460.08, 150.00],
  ["TopMetal1", 1460.08, 300.00],
  ["TopMetal1", 1460.08, 450.00],
  ["TopMetal1", 1460.08, 600.00],
  ["TopMetal1", 1460.08, 750.00],
  ["TopMetal1", 1460.08, 900.00],
  ["TopMetal1", 1460.08, 1050.00],
  ["TopMetal1", 1460.08, 1200.00],
  ["TopMetal1", 1460.08, 1350.00],
  ["TopMetal1", 1460.08, 1500.00],
  ["TopMetal1", 1384.48, 150.00],
  ["TopMetal1", 1384.48, 300.00],
  ["TopMetal1", 1384.48, 450.00],
  ["TopMetal1", 1384.48, 600.00],
  ["TopMetal1", 1384.48, 750.00],
  ["TopMetal1", 1384.48, 900.00],
  ["TopMetal1", 1384.48, 1050.00],
  ["TopMetal1", 1384.48, 1200.00],
  ["TopMetal1", 1384.48, 1350.00],
  ["TopMetal1", 1384.48, 1500.00],
  ["TopMetal1", 1308.88, 150.00],
  ["TopMetal1", 1308.88, 300.00],
  ["TopMetal1", 1308.88, 450.00],
  ["TopMetal1", 1308.88, 600.00],
  ["TopMetal1", 1308.88, 750.00],
  ["TopMetal1", 1308.88, 900.00],
  ["TopMetal1", 1308.88, 1050.00],
  ["TopMetal1", 1308.88, 1200.00],
  ["TopMetal1", 1308.88, 1350.00],
  ["TopMetal1", 1308.88, 1500.00],
  ["TopMetal1", 1233.28, 150.00],
  ["TopMetal1", 1233.28, 300.00],
  ["TopMetal1", 1233.28, 450.00],
  ["TopMetal1", 1233.28, 600.00],
  ["TopMetal1", 1233.28, 750.00],
  ["TopMetal1", 1233.28, 900.00],
  ["TopMetal1", 1233.28, 1050.00],
  ["TopMetal1", 1233.28, 1200.00],
  ["TopMetal1", 1233.28, 1350.00],
  ["TopMetal1", 1233.28, 1500.00],
  ["TopMetal1", 1157.68, 150.00],
  ["TopMetal1", 1157.68, 300.00],
  ["TopMetal1", 1157.68, 450.00],
  ["TopMetal1", 1157.68, 600.00],
  ["TopMetal1", 1157.68, 750.00],
  ["TopMetal1", 1157.68, 900.00],
  ["TopMetal1", 1157.68, 1050.00],
  ["TopMetal1", 1157.68, 1200.00],
  ["TopMetal1", 1157.68, 1350.00],
  ["TopMetal1", 1157.68, 1500.00],
  ["TopMetal1", 1082.08, 150.00],
  ["TopMetal1", 1082.08, 300.00],
  ["TopMetal1", 1082.08, 450.00],
  ["TopMetal1", 1082.08, 600.00],
  ["TopMetal1", 1082.08, 750.00],
  ["TopMetal1", 1082.08, 900.00],
  ["TopMetal1", 1082.08, 1050.00],
  ["TopMetal1", 1082.08, 1200.00],
  ["TopMetal1", 1082.08, 1350.00],
  ["TopMetal1", 1082.08, 1500.00],
  ["TopMetal1", 1006.48, 150.00],
  ["TopMetal1", 1006.48, 300.00],
  ["TopMetal1", 1006.48, 450.00],
  ["TopMetal1", 1006.48, 600.00],
  ["TopMetal1", 1006.48, 750.00],
  ["TopMetal1", 1006.48, 900.00],
  ["TopMetal1", 1006.48, 1050.00],
  ["TopMetal1", 1006.48, 1200.00],
  ["TopMetal1", 1006.48, 1350.00],
  ["TopMetal1", 1006.48, 1500.00],
  ["TopMetal1", 930.88, 150.00],
  ["TopMetal1", 930.88, 300.00],
  ["TopMetal1", 930.88, 450.00],
  ["TopMetal1", 930.88, 600.00],
  ["TopMetal1", 930.88, 750.00],
  ["TopMetal1", 930.88, 900.00],
  ["TopMetal1", 930.88, 1050.00],
  ["TopMetal1", 930.88, 1200.00],
  ["TopMetal1", 930.88, 1350.00],
  ["TopMetal1", 930.88, 1500.00],
  ["TopMetal1", 855.28, 150.00],
  ["TopMetal1", 855.28, 300.00],
  ["TopMetal1", 855.28, 450.00],
  ["TopMetal1", 855.28, 600.00],
  ["TopMetal1", 855.28, 750.00],
  ["TopMetal1", 855.28, 900.00],
  ["TopMetal1", 855.28, 1050.00],
  ["TopMetal1", 855.28, 1200.00],
  ["TopMetal1", 855.28, 1350.00],
  ["TopMetal1", 855.28, 1500.00],
  ["TopMetal1", 779.68, 150.00],
  ["TopMetal1", 779.68, 300.00],
  ["TopMetal1", 779.68, 450.00],
  ["TopMetal1", 779.68, 600.00],
  ["TopMetal1", 779.68, 750.00],
  ["TopMetal1", 779.68, 900.00],
  ["TopMetal1", 779.68, 1050.00],
  ["TopMetal1", 779.68, 1200.00],
  ["TopMetal1", 779.68, 1350.00],
  ["TopMetal1", 779.68, 1500.00],
  ["TopMetal1", 704.08, 150.00],
  ["TopMetal1", 704.08, 300.00],
  ["TopMetal1", 704.08, 450.00],
  ["TopMetal1", 704.08, 600.00],
  ["TopMetal1", 704.08, 750.00],
  ["TopMetal1", 704.08, 900.00],
  ["TopMetal1", 704.08, 1050.00],
  ["TopMetal1", 704.08, 1200.00],
  ["TopMetal1", 704.08, 1350.00],
  ["TopMetal1", 704.08, 1500.00],
  ["TopMetal1", 628.48, 150.00],
  ["TopMetal1", 628.48, 300.00],
  ["TopMetal1", 628.48, 450.00],
  ["TopMetal1", 628.48, 600.00],
  ["TopMetal1", 628.48, 750.00],
  ["TopMetal1", 628.48, 900.00],
  ["TopMetal1", 628.48, 1050.00],
  ["TopMetal1", 628.48, 1200.00],
  ["TopMetal1", 628.48, 1350.00],
  ["TopMetal1", 628.48, 1500.00],
  ["TopMetal1", 552.88, 150.00],
  ["TopMetal1", 552.88, 300.00],
  ["TopMetal1", 552.88, 450.00],
  ["TopMetal1", 552.88, 600.00],
  ["TopMetal1", 552.88, 750.00],
  ["TopMetal1", 552.88, 900.00],
  ["TopMetal1", 552.88, 1050.00],
  ["TopMetal1", 552.88, 1200.00],
  ["TopMetal1", 552.88, 1350.00],
  ["TopMetal1", 552.88, 1500.00],
  ["TopMetal1", 477.28, 150.00],
  ["TopMetal1", 477.28, 300.00],
  ["TopMetal1", 477.28, 450.00],
  ["TopMetal1", 477.28, 600.00],
  ["TopMetal1", 477.28, 750.00],
  ["TopMetal1", 477.28, 900.00],
  ["TopMetal1", 477.28, 1050.00],
  ["TopMetal1", 477.28, 1200.00],
  ["TopMetal1", 477.28, 1350.00],
  ["TopMetal1", 477.28, 1500.00],
  ["TopMetal1", 401.68, 150.00],
  ["TopMetal1", 401.68, 300.00],
  ["TopMetal1", 401.68, 450.00],
  ["TopMetal1", 401.68, 600.00],
  ["TopMetal1", 401.68, 750.00],
  ["TopMetal1", 401.68, 900.00],
  ["TopMetal1", 401.68, 1050.00],
  ["TopMetal1", 401.68, 1200.00],
  ["TopMetal1", 401.68, 1350.00],
  ["TopMetal1", 401.68, 1500.00],
  ["TopMetal1", 326.08, 150.00],
  ["TopMetal1", 326.08, 300.00],
  ["TopMetal1", 326.08, 450.00],
  ["TopMetal1", 326.08, 600.00],
  ["TopMetal1", 326.08, 750.00],
  ["TopMetal1", 326.08, 900.00],
  ["TopMetal1", 326.08, 1050.00],
  ["TopMetal1", 326.08, 1200.00],
  ["TopMetal1", 326.08, 1350.00],
  ["TopMetal1", 326.08, 1500.00],
  ["TopMetal1", 250.48, 150.00],
  ["TopMetal1", 250.48, 300.00],
  ["TopMetal1", 250.48, 450.00],
  ["TopMetal1", 250.48, 600.00],
  ["TopMetal1", 250.48, 750.00],
  ["TopMetal1", 250.48, 900.00],
  ["TopMetal1", 250.48, 1050.00],
  ["TopMetal1", 250.48, 1200.00],
  ["TopMetal1", 250.48, 1350.00],
  ["TopMetal1", 250.48, 1500.00],
  ["TopMetal1", 174.88, 150.00],
  ["TopMetal1", 174.88, 300.00],
  ["TopMetal1", 174.88, 450.00],
  ["TopMetal1", 174.88, 600.00],
  ["TopMetal1", 174.88, 750.00],
  ["TopMetal1", 174.88, 900.00],
  ["TopMetal1", 174.88, 1050.00],
  ["TopMetal1", 174.88, 1200.00],
  ["TopMetal1", 174.88, 1350.00],
  ["TopMetal1", 174.88, 1500.00],
  ["TopMetal1", 99.28, 150.00],
  ["TopMetal1", 99.28, 300.00],
  ["TopMetal1", 99.28, 450.00],
  ["TopMetal1", 99.28, 600.00],
  ["TopMetal1", 99.28, 750.00],
  ["TopMetal1", 99.28, 900.00],
  ["TopMetal1", 99.28, 1050.00],
  ["TopMetal1", 99.28, 1200.00],
  ["TopMetal1", 99.28, 1350.00],
  ["TopMetal1", 99.28, 1500.00],
  ["TopMetal1", 23.68, 150.00],
  ["TopMetal1", 23.68, 300.00],
  ["TopMetal1", 23.68, 450.00],
  ["TopMetal1", 23.68, 600.00],
  ["TopMetal1", 23.68, 750.00],
  ["TopMetal1", 23.68, 900.00],
  ["TopMetal1", 23.68, 1050.00],
  ["TopMetal1", 23.68, 1200.00],
  ["TopMetal1", 23.68, 1350.00],
  ["TopMetal1", 23.68, 1500.00],
]
