// Scan shift testbench
`timescale 1ns / 1ps

module lsc_scan_tb;
  localparam int Chains = 8;
  localparam int MaxLength = 8192;
  localparam real HalfPeriod = 10.0;

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  lsc dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
    .pclk(clock),
    .presetn(1'b1),
    .c0_ret_valid('0),
    .c0_ret_rec0('0),
    .c0_ret_rec1('0),
    .c1_ret_valid('0),
    .c1_ret_rec0('0),
    .c1_ret_rec1('0),
    .ft_in('0),
    .ft_out(),
    .trc_data(),
    .trc_valid(),
    .trc_ready(1'b0),
    .fault(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HalfPeriod) clock = ~clock;

  int length [Chains];
  int flush;
  int seed;
  bit random_bits [Chains][MaxLength];
  int mismatches [Chains];
  int compared [Chains];
  int first_mismatch [Chains];
  int walking_out [Chains];

  // Bit that enters chain c before edge m: zeros to flush, a walking 1, a random word, zeros
  function automatic bit stream(int c, int m);
    int offset;
    offset = m - flush;
    if (offset == 0) begin
      return 1'b1;
    end
    if (offset >= length[c] && offset < 2 * length[c]) begin
      return random_bits[c][offset - length[c]];
    end
    return 1'b0;
  endfunction

  initial begin
    int cycles;
    int longest;
    bit failed;
    bit expected;
    string name;

    // Variables in a procedural block are static, so set them here rather than where they are declared
    longest = 0;
    failed = 0;

    // Read the chain lengths that the netlist trace found
    if (!$value$plusargs("flush=%d", flush)) begin
      $fatal(1, "SCAN FAIL: +flush missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < Chains; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] < 1 || length[c] > MaxLength) begin
        $fatal(1, "SCAN FAIL: +length%0d missing or out of range", c);
      end
      longest = length[c] > longest ? length[c] : longest;
      first_mismatch[c] = -1;
      walking_out[c] = -1;
    end

    // Draw the random words
    void'($urandom(seed));
    for (int c = 0; c < Chains; c++) begin
      for (int bit_index = 0; bit_index < length[c]; bit_index++) begin
        random_bits[c][bit_index] = 1'($urandom);
      end
    end
    cycles = flush + 3 * longest + 2;
    $display("scan: %0d cycles, flush %0d, seed %0d", cycles, flush, seed);

    // Shift: drive and sample on the falling edge, away from the capturing edge
    for (int c = 0; c < Chains; c++) begin
      scan_in[c] = stream(c, 0);
    end
    for (int m = 1; m <= cycles; m++) begin
      @(negedge clock);
      for (int c = 0; c < Chains; c++) begin
        if (m >= flush + length[c] && m < flush + 3 * length[c] + 1) begin
          expected = stream(c, m - length[c]);
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = m;
            end
          end
        end
        if (m > flush && walking_out[c] < 0 && scan_out[c] === 1'b1) begin
          walking_out[c] = m - flush;
        end
        scan_in[c] = stream(c, m);
      end
      if (m % 1000 == 0) begin
        $display("scan: cycle %0d", m);
      end
    end

    // Report each chain
    for (int c = 0; c < Chains; c++) begin
      $display("scan chain %0d: length %0d, walking 1 out after %0d cycles, %0d bits compared, %0d mismatches%s",
               c, length[c], walking_out[c], compared[c], mismatches[c],
               first_mismatch[c] < 0 ? "" : $sformatf(", first at cycle %0d", first_mismatch[c]));
      if (mismatches[c] != 0 || walking_out[c] != length[c]) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
