// APB wait-state check of lsc

`timescale 1ns / 1ps

module lsc_waits_tb;

  localparam real CORE_PERIOD_NS = 7.3;
  localparam real CORE_HALF_NS = 3.65;
  localparam real APB_HALF_NS = 10.0;
  localparam real PRESET_RISE_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int APB_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 100;
  localparam int IDLE_CYCLES = 8;
  localparam int ALIGN_CYCLES = 2;
  localparam int TIMEOUT_CYCLES = 40;

  // Wait states that the interface document gives
  localparam int IDLE_WAITS = 5;
  localparam int BEHIND_WAITS = 6;
  localparam int CONFIG_WAITS = 1;
  localparam int PRESET_WAITS = 8;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SKEW_LIMIT = 12'h004;
  localparam logic [11:0] FAULT_MASK = 12'h008;
  localparam logic [11:0] CFG_STATUS = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] FAULT_PAIR = 12'h014;
  localparam logic [11:0] SKEW = 12'h018;
  localparam logic [11:0] LOG_COUNT = 12'h01C;
  localparam logic [11:0] SIG_C0_REG = 12'h020;
  localparam logic [11:0] SIG_PAIRS = 12'h030;
  localparam logic [11:0] CFG_ACTIVE = 12'h034;
  localparam logic [11:0] LOG_FIRST = 12'h100;
  localparam logic [11:0] LOG_LAST = 12'h13C;

  localparam int CORE_ADDRESSES = 9;

  // Sweeps, each with its own statistics
  localparam int GAPS = 4;
  localparam int PRESET_DELAYS = 8;
  localparam int SWEEP_IDLE = 0;
  localparam int SWEEP_BEHIND = 1;
  localparam int SWEEP_CONFIG = SWEEP_BEHIND + GAPS;
  localparam int SWEEP_PRESET = SWEEP_CONFIG + 1;
  localparam int SWEEP_PRESET_BUSY = SWEEP_PRESET + 1;
  localparam int SWEEPS = SWEEP_PRESET_BUSY + 1;

  // Ports
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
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
  real phase_step_ns = 0.025;
  int phases;
  int errors;
  int checks;
  string sweep_name [SWEEPS];
  int sweep_count [SWEEPS];
  int sweep_min [SWEEPS];
  int sweep_max [SWEEPS];
  int sweep_errors [SWEEPS];
  int sweep_slverr [SWEEPS];
  realtime align_at = -1.0;
  realtime placed_at = -1.0;
  realtime last_rise = -1.0;
  logic [11:0] core_address [CORE_ADDRESSES];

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

  // Run pclk
  always #(APB_HALF_NS) pclk = ~pclk;

  // Run clk_core
  // A requested rising edge is met by stretching one low phase by less than a
  // period, so the clock never runs faster than 137 MHz while it shifts phase.
  initial begin
    realtime next_rise;

    next_rise = CORE_HALF_NS;
    forever begin
      #(next_rise - $realtime);
      clk_core = 1'b1;
      last_rise = $realtime;
      #(CORE_HALF_NS);
      clk_core = 1'b0;
      next_rise = $realtime + CORE_HALF_NS;
      if (align_at >= next_rise && align_at < next_rise + CORE_PERIOD_NS) begin
        next_rise = align_at;
        placed_at = align_at;
        align_at = -1.0;
      end
    end
  end

  // List the clk_core registers and name the sweeps
  initial begin
    core_address = '{STATUS, FAULT_PAIR, SKEW, LOG_COUNT, SIG_C0_REG, SIG_PAIRS, CFG_ACTIVE, LOG_FIRST, LOG_LAST};
    sweep_name[SWEEP_IDLE] = "idle read";
    for (int gap = 0; gap < GAPS; gap++) begin
      sweep_name[SWEEP_BEHIND + gap] = $sformatf("read %0d cycles behind a read", gap);
    end
    sweep_name[SWEEP_CONFIG] = "configuration access";
    sweep_name[SWEEP_PRESET] = "read after presetn";
    sweep_name[SWEEP_PRESET_BUSY] = "read after presetn during a read";
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      sweep_min[sweep] = TIMEOUT_CYCLES;
    end
  end

  // Wait for a number of pclk edges, then 1 ns more
  // Every bench change of an APB input or a reset happens 1 ns after a pclk edge.
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // Place a clk_core rising edge at a phase after a coming pclk edge
  // Call 1 ns after a pclk edge; the target is the pclk edge after the given number of cycles.
  // The phase of an access is the delay from the pclk edge that starts its setup
  // phase (or the cycle of the presetn rise) to the next clk_core rising edge.
  task automatic align(input real phase, input int cycles, output realtime target);
    target = $realtime - 1.0 + 2.0 * APB_HALF_NS * cycles + phase;
    align_at = target;
  endtask

  // Check that the requested clk_core edge was placed
  task automatic check_aligned(input realtime target, input real phase);
    if (align_at >= 0.0 || placed_at != target || last_rise < target - 0.0005) begin
      errors++;
      $display("%12.3f ns  bench error: clk_core edge at phase %.3f ns not placed", $realtime, phase);
      align_at = -1.0;
    end
  endtask

  // Run one access and count its wait states
  // Call 1 ns after the pclk edge that starts the setup phase, which may be the
  // edge that completed the access before. Returns 1 ns after the completing edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output int waits, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    // Count access-phase edges with apb_pready low
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < TIMEOUT_CYCLES) begin
      waits++;
      @(posedge pclk);
    end
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Record one access against its bounds
  task automatic judge(input int sweep, input real phase, input logic [11:0] address, input bit write,
                       input int waits, input logic error, input int least, input int most,
                       input bit normal, input string detail);
    string problem;
    string kind;

    checks++;
    sweep_count[sweep]++;
    if (waits < sweep_min[sweep]) begin
      sweep_min[sweep] = waits;
    end
    if (waits > sweep_max[sweep]) begin
      sweep_max[sweep] = waits;
    end
    if (error === 1'b1) begin
      sweep_slverr[sweep]++;
    end

    problem = "";
    if (waits >= TIMEOUT_CYCLES) begin
      problem = $sformatf("no apb_pready in %0d cycles", TIMEOUT_CYCLES);
    end else if (waits < least || waits > most) begin
      if (least == most) begin
        problem = $sformatf("%0d wait states, expected %0d", waits, least);
      end else begin
        problem = $sformatf("%0d wait states, expected %0d to %0d", waits, least, most);
      end
    end else if (normal && error !== 1'b0) begin
      problem = $sformatf("%0d wait states with apb_pslverr %b, expected a normal completion", waits, error);
    end
    if (problem == "") begin
      return;
    end

    errors++;
    sweep_errors[sweep]++;
    kind = write ? "write" : "read";
    $display("%12.3f ns  VIOLATION %s: phase %.3f ns, %s 0x%03h%s, %s", $realtime, sweep_name[sweep], phase, kind,
             address, detail, problem);
  endtask

  // Report one sweep
  task automatic report(input int sweep);
    if (sweep_count[sweep] == 0) begin
      $display("%12.3f ns  %-34s no accesses checked", $realtime, sweep_name[sweep]);
      return;
    end
    $display("%12.3f ns  %-34s %5d accesses, wait states min %0d max %0d, %0d with apb_pslverr, %0d violations",
             $realtime, sweep_name[sweep], sweep_count[sweep], sweep_min[sweep], sweep_max[sweep],
             sweep_slverr[sweep], sweep_errors[sweep]);
  endtask

  // Read a clk_core register with the handshake idle, at a phase
  task automatic idle_read(input real phase, input logic [11:0] address);
    int waits;
    logic error;
    realtime target;

    idle(IDLE_CYCLES);
    align(phase, ALIGN_CYCLES, target);
    idle(ALIGN_CYCLES);
    access(1'b0, address, '0, waits, error);
    check_aligned(target, phase);
    judge(SWEEP_IDLE, phase, address, 1'b0, waits, error, IDLE_WAITS, IDLE_WAITS, 1'b1, "");
  endtask

  // Sweep idle reads
  task automatic sweep_idle();
    $display("%12.3f ns  sweep %s: %0d phases, %0d addresses", $realtime, sweep_name[SWEEP_IDLE], phases,
             CORE_ADDRESSES);
    for (int step = 0; step < phases; step++) begin
      for (int index = 0; index < CORE_ADDRESSES; index++) begin
        idle_read(step * phase_step_ns, core_address[index]);
      end
    end
    report(SWEEP_IDLE);
  endtask

  // Sweep reads behind reads
  task automatic sweep_behind();
    int waits;
    logic error;
    logic [11:0] address;
    real phase;

    $display("%12.3f ns  sweep reads behind reads: %0d phases, gaps 0 to %0d cycles", $realtime, phases, GAPS - 1);
    for (int step = 0; step < phases; step++) begin
      phase = step * phase_step_ns;
      for (int gap = 0; gap < GAPS; gap++) begin
        idle_read(phase, STATUS);
        if (gap > 0) begin
          idle(gap);
        end
        address = core_address[(step + gap) % CORE_ADDRESSES];
        access(1'b0, address, '0, waits, error);
        judge(SWEEP_BEHIND + gap, phase, address, 1'b0, waits, error, 1, BEHIND_WAITS, 1'b1,
              $sformatf(" %0d cycles behind a read of 0x%03h", gap, STATUS));
      end
    end
    for (int gap = 0; gap < GAPS; gap++) begin
      report(SWEEP_BEHIND + gap);
    end
  endtask

  // Access one configuration register
  task automatic config_access(input real phase, input bit write, input logic [11:0] address,
                               input logic [31:0] data, input string detail);
    int waits;
    logic error;

    access(write, address, data, waits, error);
    judge(SWEEP_CONFIG, phase, address, write, waits, error, CONFIG_WAITS, CONFIG_WAITS, 1'b1, detail);
  endtask

  // Sweep configuration accesses
  // The writes store the reset values, so the configuration stays as after reset.
  task automatic sweep_config();
    real phase;
    realtime target;

    $display("%12.3f ns  sweep %s: %0d phases", $realtime, sweep_name[SWEEP_CONFIG], phases);
    for (int step = 0; step < phases; step++) begin
      phase = step * phase_step_ns;

      // Access the registers back to back
      idle(IDLE_CYCLES);
      align(phase, ALIGN_CYCLES, target);
      idle(ALIGN_CYCLES);
      config_access(phase, 1'b1, CTRL, 32'h0000_0003, "");
      check_aligned(target, phase);
      config_access(phase, 1'b0, CTRL, '0, " behind a write");
      config_access(phase, 1'b1, SKEW_LIMIT, 32'd64, " behind a read");
      config_access(phase, 1'b1, FAULT_MASK, 32'd0, " behind a write");
      idle(1);
      config_access(phase, 1'b0, SKEW_LIMIT, '0, "");
      config_access(phase, 1'b0, FAULT_MASK, '0, " behind a read");
      config_access(phase, 1'b0, CFG_STATUS, '0, " behind a read");

      // Access them right behind a clk_core read
      idle_read(phase, STATUS);
      config_access(phase, 1'b0, CTRL, '0, $sformatf(" behind a read of 0x%03h", STATUS));
      idle_read(phase, SKEW);
      config_access(phase, 1'b1, SKEW_LIMIT, 32'd64, $sformatf(" behind a read of 0x%03h", SKEW));
      idle_read(phase, CFG_ACTIVE);
      config_access(phase, 1'b0, CFG_STATUS, '0, $sformatf(" behind a read of 0x%03h", CFG_ACTIVE));
    end
    report(SWEEP_CONFIG);
  endtask

  // Pulse presetn alone and read a clk_core register after the rise
  // presetn rises PRESET_RISE_NS into a pclk cycle, and the setup phase of the
  // read starts in that cycle or the given number of cycles later. With busy
  // set, presetn falls while a read waits for its value, which the master drops.
  task automatic preset_read(input int sweep, input real phase, input int delay, input bit busy,
                             input logic [11:0] address);
    int waits;
    logic error;
    realtime target;

    idle(IDLE_CYCLES);

    // Start a read and cut it with presetn
    if (busy) begin
      apb_psel = 1'b1;
      apb_paddr = STATUS;
      idle(1);
      apb_penable = 1'b1;
      idle(1 + delay % 3);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

    // Hold presetn low from the cycle before the aligned edge
    presetn = 1'b0;
    align(phase, APB_RESET_CYCLES + 1, target);
    idle(APB_RESET_CYCLES + 1);
    fork
      begin
        #(PRESET_RISE_NS - 1.0);
        presetn = 1'b1;
      end
      begin
        if (delay > 0) begin
          idle(delay);
        end
        access(1'b0, address, '0, waits, error);
      end
    join
    check_aligned(target, phase);
    judge(sweep, phase, address, 1'b0, waits, error, 1, PRESET_WAITS, 1'b0,
          $sformatf(", setup phase %0d cycles after the cycle of the presetn rise", delay));
  endtask

  // Sweep reads after presetn
  task automatic sweep_preset(input int sweep, input bit busy);
    $display("%12.3f ns  sweep %s: %0d phases, setup phase 0 to %0d cycles after the rise", $realtime,
             sweep_name[sweep], phases, PRESET_DELAYS - 1);
    for (int step = 0; step < phases; step++) begin
      for (int delay = 0; delay < PRESET_DELAYS; delay++) begin
        preset_read(sweep, step * phase_step_ns, delay, busy, core_address[(step + delay) % CORE_ADDRESSES]);
      end
    end
    report(sweep);
  endtask

  // Run the sweeps
  initial begin
    void'($value$plusargs("step=%f", phase_step_ns));
    phases = $rtoi(CORE_PERIOD_NS / phase_step_ns + 0.5);
    $display("%12.3f ns  wait-state check of lsc, phase step %.3f ns over %.2f ns", $realtime, phase_step_ns,
             CORE_PERIOD_NS);

    // Release both resets and let the configuration transfer finish
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    idle(APB_RESET_CYCLES);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    $display("%12.3f ns  resets released, waiting %0d pclk cycles", $realtime, SETTLE_CYCLES);
    idle(SETTLE_CYCLES);

    sweep_idle();
    sweep_behind();
    sweep_config();
    sweep_preset(SWEEP_PRESET, 1'b0);
    sweep_preset(SWEEP_PRESET_BUSY, 1'b1);

    // Report
    $display("%12.3f ns  summary", $realtime);
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      report(sweep);
    end
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      if (sweep_count[sweep] == 0) begin
        errors++;
      end
    end
    if (errors == 0 && checks > 0) begin
      $display("WAITS PASS (%0d accesses)", checks);
    end else begin
      $display("WAITS FAIL (%0d errors in %0d accesses)", errors, checks);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("WAITS FAIL (watchdog)");
    $finish;
  end

endmodule
