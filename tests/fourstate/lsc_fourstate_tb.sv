// Four-state reset check of lsc

`timescale 1ns / 1ps

module lsc_fourstate_tb;

  localparam real CORE_HALF_NS = 3.65;
  localparam real APB_HALF_NS = 10.0;
  localparam real APB_PHASE_NS = 3.1;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int APB_RESET_CYCLES = 3;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // Ports
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;
  logic [1:0] c0_ret_valid = '0;
  logic [111:0] c0_ret_rec0 = '0;
  logic [111:0] c0_ret_rec1 = '0;
  logic [1:0] c1_ret_valid = '0;
  logic [111:0] c1_ret_rec0 = '0;
  logic [111:0] c1_ret_rec1 = '0;
  logic [143:0] ft_in = '0;
  logic [143:0] ft_out;
  logic [63:0] trc_data;
  logic trc_valid;
  logic trc_ready = 1'b1;
  logic fault;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Bench state
  bit netlist;
  bit checking;
  string phase = "power-up";
  int errors;
  int checks;
  int reads;
  int records;
  int data_unknown;
  realtime ft_known_at = -1.0;

  lsc dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .c0_ret_valid (c0_ret_valid),
    .c0_ret_rec0  (c0_ret_rec0),
    .c0_ret_rec1  (c0_ret_rec1),
    .c1_ret_valid (c1_ret_valid),
    .c1_ret_rec0  (c1_ret_rec0),
    .c1_ret_rec1  (c1_ret_rec1),
    .ft_in        (ft_in),
    .ft_out       (ft_out),
    .trc_data     (trc_data),
    .trc_valid    (trc_valid),
    .trc_ready    (trc_ready),
    .fault        (fault),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both clocks
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) pclk = ~pclk;
  end

  // Report one failed check
  task automatic complain(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%10.3f ns  %s: %s", $realtime, phase, what);
    end
  endtask

  // Check the control outputs
  // Sample half a nanosecond after each edge so that a zero-delay netlist has settled.
  task automatic check_outputs();
    #0.5;
    if (!checking) begin
      return;
    end
    checks++;
    if ($isunknown(fault)) begin
      complain($sformatf("fault is %b", fault));
    end
    if ($isunknown(trc_valid)) begin
      complain($sformatf("trc_valid is %b", trc_valid));
    end
    if ($isunknown(apb_pready)) begin
      complain($sformatf("apb_pready is %b", apb_pready));
    end
    if ($isunknown(apb_pslverr)) begin
      complain($sformatf("apb_pslverr is %b", apb_pslverr));
    end
    if (!netlist && scan_out !== 8'h00) begin
      complain($sformatf("scan_out is %b, not 0", scan_out));
    end

    // Traffic is equal on both cores, so nothing may fire
    if (fault === 1'b1) begin
      complain("fault is 1 with equal cores");
    end
    if (trc_valid === 1'b1) begin
      complain("trc_valid is 1 without a fault");
    end
  endtask

  always @(clk_core) begin
    check_outputs();
  end

  always @(pclk) begin
    check_outputs();
  end

  // Note when the feed-through turns known
  always @(posedge clk_core) begin
    #0.5;
    if (ft_known_at < 0.0 && !$isunknown(ft_out)) begin
      ft_known_at = $realtime;
      $display("%10.3f ns  %s: ft_out known from this clk_core edge", $realtime, phase);
    end
  end

  // Note unknown data outputs
  task automatic note_data();
    if ($isunknown(trc_data)) begin
      $display("%10.3f ns  %s: note trc_data is unknown", $realtime, phase);
    end
    if ($isunknown(ft_out)) begin
      $display("%10.3f ns  %s: note ft_out is unknown (no reset)", $realtime, phase);
    end
    if (netlist && $isunknown(scan_out)) begin
      $display("%10.3f ns  %s: note scan_out is %b", $realtime, phase, scan_out);
    end
  endtask

  // Read one register
  task automatic apb_read(input logic [11:0] address);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 40);
    if (apb_pready !== 1'b1) begin
      complain($sformatf("read of 0x%03h got no apb_pready in %0d cycles", address, waits));
    end else begin
      reads++;
      $display("%10.3f ns  %s: read 0x%03h = %h pslverr %b", $realtime, phase, address, apb_prdata, apb_pslverr);
      if ($isunknown(apb_prdata)) begin
        data_unknown++;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Read a few registers of both domains
  task automatic read_some();
    apb_read(12'h000);
    apb_read(12'h00C);
    apb_read(12'h010);
    apb_read(12'h020);
    apb_read(12'h034);
    apb_read(12'h100);
    apb_read(12'h3F0);
  endtask

  // Retire equal records on both cores
  task automatic retire(input int cycles);
    logic [1:0] valid;
    logic [111:0] record0;
    logic [111:0] record1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #1;
      valid = 2'($urandom_range(0, 3));
      record0 = {$urandom, $urandom, $urandom, $urandom};
      record1 = {$urandom, $urandom, $urandom, $urandom};
      c0_ret_valid = valid;
      c1_ret_valid = valid;
      c0_ret_rec0 = record0;
      c1_ret_rec0 = record0;
      c0_ret_rec1 = record1;
      c1_ret_rec1 = record1;
      ft_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
      records += valid[0] + valid[1];
    end
    @(posedge clk_core);
    #1;
    c0_ret_valid = '0;
    c1_ret_valid = '0;
  endtask

  // Hold rst_core_n low for its minimum length
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1.3;
    rst_core_n = 1'b1;
    $display("%10.3f ns  %s: rst_core_n released", $realtime, phase);
  endtask

  // Hold presetn low for its minimum length
  task automatic pulse_apb_reset();
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #2.7;
    presetn = 1'b1;
    $display("%10.3f ns  %s: presetn released", $realtime, phase);
  endtask

  // Check idle, traffic and reads after a reset
  task automatic exercise();
    int start_reads;

    start_reads = reads;
    repeat (60) @(posedge clk_core);
    note_data();
    fork
      retire(CHECK_CYCLES - 100);
      begin
        repeat (20) @(posedge clk_core);
        read_some();
      end
    join
    repeat (40) @(posedge clk_core);
    note_data();
    $display("%10.3f ns  %s: done, %0d reads, %0d records so far, %0d errors", $realtime, phase, reads - start_reads, records, errors);
  endtask

  // Run the reset sequences
  initial begin
    netlist = $test$plusargs("netlist");
    if (netlist) begin
      $display("%10.3f ns  fourstate check of the lsc netlist", $realtime);
    end else begin
      $display("%10.3f ns  fourstate check of the lsc RTL", $realtime);
    end
    note_data();

    // Assert both resets from power-up
    #1;
    phase = "both";
    checking = 1'b1;
    $display("%10.3f ns  %s: assert rst_core_n and presetn", $realtime, phase);
    fork
      pulse_core_reset();
      pulse_apb_reset();
    join
    exercise();

    // Reset the checker alone
    phase = "rst_core_n alone";
    $display("%10.3f ns  %s: assert rst_core_n with a read in flight", $realtime, phase);
    fork
      pulse_core_reset();
      apb_read(12'h010);
    join
    exercise();

    // Reset the APB side alone
    phase = "presetn alone";
    $display("%10.3f ns  %s: assert presetn", $realtime, phase);
    pulse_apb_reset();
    exercise();

    // Report
    $display("%10.3f ns  %0d checks, %0d reads, %0d records, %0d reads with unknown data", $realtime, checks, reads, records, data_unknown);
    if (errors == 0 && checks > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
