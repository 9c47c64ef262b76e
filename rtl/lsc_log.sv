// Mismatch log
module lsc_log
  import lsc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [31:0]                  pair_number,
  input  logic [127:0]                 signatures,
  input  logic [31:0]                  cycle,
  input  logic [3:0]                   flags,
  output logic [3:0]                   count,
  output logic                         lost,
  output logic [LOG_ENTRIES*224-1:0]   words
);

  logic [3:0] count_q;
  logic       lost_q;
  logic       full;

  // Fill entries in order
  assign full = count_q == 4'(LOG_ENTRIES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      lost_q <= 1'b0;
    end else if (write) begin
      if (full) begin
        lost_q <= 1'b1;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  // Keep each entry behind its own clock gate
  for (genvar entry = 0; entry < LOG_ENTRIES; entry++) begin : gen_entry
    logic        enable;
    logic        entry_clk;
    logic [31:0] pair_q;
    logic [127:0] signatures_q;
    logic [31:0] cycle_q;
    logic [3:0]  flags_q;

    assign enable = write && count_q == 4'(entry);

    lsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_q <= '0;
        signatures_q <= '0;
        cycle_q <= '0;
        flags_q <= '0;
      end else begin
        pair_q <= pair_number;
        signatures_q <= signatures;
        cycle_q <= cycle;
        flags_q <= flags;
      end
    end

    assign words[224*entry +: 224] = {28'b0, flags_q, cycle_q, signatures_q, pair_q};
  end

  assign count = count_q;
  assign lost = lost_q;

endmodule
