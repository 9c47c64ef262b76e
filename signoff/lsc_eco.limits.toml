# Chemainus-LSC sign-off limits, revision B
#
# Revision B is judged against the locked limits of the base, which its
# configuration includes after this file, with these budgets first. Each
# entry here is tighter than the base's entry of the same name, so it binds.

# Retirement ports, 50% of the core clock for the core team's next stepping
[[timing.port]]
name = "c0_ret_*"
modes = ["func"]
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "c1_ret_*"
modes = ["func"]
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

# Trace port and fault output, 45% of the core clock for the revised top floorplan
[[timing.port]]
name = "trc_*"
modes = ["func"]
input_ns = [0.0, 3.29]
output_ns = [0.0, 3.29]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fault"
modes = ["func"]
output_ns = [0.0, 3.29]
driver = "sg13g2_buf_4"
load_ff = 10

# The ECO adds or moves at most 3% of the base's cells, counted against the
# base as placed (the cells placed now, less those added, plus those removed)
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3
