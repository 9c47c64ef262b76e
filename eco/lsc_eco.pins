# Chemainus-LSC pin order, revision B
#
# Each line spreads a group of pins evenly along one edge of the die, between
# two fractions of the edge, in the order written. Fractions count from the
# west end of the north and south edges and from the south end of the west
# and east edges, and a bus range runs in the order written. Revision B moves
# the trace port from the east end of the south edge to the southern third of
# the east edge, below the core 1 retirement port, and every other group stands
# as in the base.
#
# edge  from   to     pins
west    0.340  0.660  c0_ret_valid[0:1] c0_ret_rec0[0:111] c0_ret_rec1[0:111]
east    0.120  0.300  trc_ready trc_valid trc_data[0:63]
east    0.340  0.660  c1_ret_valid[0:1] c1_ret_rec0[0:111] c1_ret_rec1[0:111]
north   0.435  0.565  ft_in[0:143]
south   0.220  0.380  apb_psel apb_penable apb_pwrite apb_paddr[0:11] apb_pwdata[0:31] apb_prdata[0:31] apb_pready apb_pslverr
south   0.385  0.415  pclk presetn test_mode scan_en scan_in[0:7] scan_out[0:7]
south   0.418  0.430  rst_core_n clk_core fault
south   0.435  0.565  ft_out[0:143]
