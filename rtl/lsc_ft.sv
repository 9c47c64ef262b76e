// Flash bus feed-through
module lsc_ft (
  input  logic         clk,
  input  logic [143:0] ft_in,
  output logic [143:0] ft_out
);

  // Delay the bus by one cycle, also during reset
  always_ff @(posedge clk) begin
    ft_out <= ft_in;
  end

endmodule
