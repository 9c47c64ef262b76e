--- a/tb/lsc_tb.sv
+++ b/tb/lsc_tb.sv
@@ -678,7 +678,7 @@
     apb_write(CTRL, 32'hFFFF_FFFE);
     apb_write(SKEW_LIMIT, 32'hFFFF_FF5A);
     apb_write(FAULT_MASK, 32'hFFFF_FFFD);
-    read_expect(CTRL, 32'h2, "CTRL reserved bits");
+    read_expect(CTRL, 32'h6, "CTRL reserved bits and INJECT");
     read_expect(SKEW_LIMIT + 12'h2, 32'h5A, "SKEW_LIMIT through paddr bit 1");
     read_expect(FAULT_MASK + 12'h3, 32'h5, "FAULT_MASK through paddr bits 1:0");
     check_config();
@@ -916,6 +916,656 @@
     run_case("quick");
   endtask
 
+  // Fault injection
+  localparam logic [31:0] INJECT = 32'h4;
+
+  // 24 pclk cycles of transfer, in clk_core cycles and rounded up
+  localparam int TRANSFER_CYCLES = 67;
+
+  int pair_trail [MAX_RECORDS / 2];
+  int pair_compare [MAX_RECORDS / 2];
+  logic [1:0] pair_differs [MAX_RECORDS / 2];
+  int pairs_formed = 0;
+  int skew_end = 0;
+  int phase_count = 0;
+  int phase_pair [8];
+  logic [2:0] phase_control [8];
+  logic [2:0] phase_mask [8];
+
+  // Pair messages and CRCs
+  function automatic logic [31:0] crc_fold(input logic [31:0] state, input logic [151:0] message, input int bits);
+    for (int i = 0; i < bits; i++) state = (state >> 1) ^ ((state[0] ^ message[i]) ? 32'hEDB8_8320 : 32'd0);
+    return state;
+  endfunction
+
+  function automatic logic [75:0] reg_bits(input logic [111:0] record);
+    return {record[105] ? {record[63:32], record[100:96]} : 37'd0, record[111:105], record[31:0]};
+  endfunction
+
+  function automatic logic [67:0] store_bits(input logic [111:0] record);
+    return record[106] ? {record[104:101], record[63:32], record[95:64]} : 68'd0;
+  endfunction
+
+  // Workload records, no divergence
+  task automatic inject_load(input string name, input int cycles, input bit steady);
+    $display("case %s", name);
+    load_case("workload");
+    case_name = name;
+    for (int i = 0; i < MAX_RECORDS; i++) stream[1][i] = stream[0][i];
+    if (steady) begin
+      for (int m = 0; m < cycles; m++) valid_mem[m] = 4'hF;
+    end
+    n_cycles = cycles;
+    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = '0;
+    ready_mode = READY_RANDOM;
+    phase_count = 0;
+  endtask
+
+  task automatic pause_traffic(input int from, input int to);
+    for (int m = from; m < to; m++) valid_mem[m] = 4'h0;
+  endtask
+
+  // Core 1 differs in the second record of a pair: pc for a register-write
+  // mismatch, or the address of a store made on both cores
+  task automatic diverge(input int pair, input bit store);
+    int index;
+    index = 2 * pair + 1;
+    if (store) begin
+      stream[0][index][106:105] = 2'b10;
+      stream[1][index] = stream[0][index];
+      stream[1][index][64] = ~stream[1][index][64];
+    end else begin
+      stream[1][index][2] = ~stream[1][index][2];
+    end
+  endtask
+
+  // Trailing record and comparison cycles
+  task automatic plan_pairs();
+    int count [2];
+    int issue;
+    count[0] = 0;
+    count[1] = 0;
+    for (int n = 0; n < MAX_RECORDS / 2; n++) pair_trail[n] = -1;
+    for (int m = 0; m < n_cycles; m++) begin
+      for (int core = 0; core < 2; core++) begin
+        for (int s = 0; s < 2; s++) begin
+          if (valid_mem[m][2 * core + s]) begin
+            if (count[core] % 2 == 1 && pair_trail[count[core] / 2] < m) pair_trail[count[core] / 2] = m;
+            count[core]++;
+          end
+        end
+      end
+    end
+    pairs_formed = (count[0] < count[1] ? count[0] : count[1]) / 2;
+    skew_end = count[0] - count[1];
+    if (skew_end > 1023) skew_end = 1023;
+    if (skew_end < -1023) skew_end = -1023;
+    issue = -1;
+    for (int n = 0; n < pairs_formed; n++) begin
+      issue = pair_trail[n] + 4 > issue + 1 ? pair_trail[n] + 4 : issue + 1;
+      pair_compare[n] = issue + 3;
+    end
+  endtask
+
+  // Running signatures by pair count
+  task automatic build_table(input bit against_model);
+    logic [31:0] signature [2][2];
+    logic [31:0] crc [2][2];
+    logic [151:0] message [2];
+    logic [127:0] row;
+    int wrong;
+    wrong = 0;
+    for (int core = 0; core < 2; core++) begin
+      signature[core][0] = 32'hFFFF_FFFF;
+      signature[core][1] = 32'hFFFF_FFFF;
+    end
+    table_mem[0] = '0;
+    for (int n = 0; n < pairs_formed; n++) begin
+      for (int core = 0; core < 2; core++) begin
+        message[0] = {reg_bits(stream[core][2 * n + 1]), reg_bits(stream[core][2 * n])};
+        message[1] = {16'd0, store_bits(stream[core][2 * n + 1]), store_bits(stream[core][2 * n])};
+        for (int kind = 0; kind < 2; kind++) begin
+          crc[core][kind] = crc_fold(32'd0, message[kind], kind == 0 ? 152 : 136);
+          signature[core][kind] = crc_fold(signature[core][kind], message[kind], kind == 0 ? 152 : 136);
+        end
+      end
+      pair_differs[n] = {crc[0][1] != crc[1][1], crc[0][0] != crc[1][0]};
+      row = ~{signature[1][1], signature[1][0], signature[0][1], signature[0][0]};
+      if (against_model && row !== table_mem[n + 1]) begin
+        wrong++;
+        if (wrong <= 4) fail($sformatf("bench signatures at %0d pairs %h, model %h", n + 1, row, table_mem[n + 1]));
+      end
+      table_mem[n + 1] = row;
+    end
+  endtask
+
+  // CTRL[2:0] and FAULT_MASK from a pair on
+  task automatic phase(input int pair, input logic [2:0] control, input logic [2:0] mask);
+    phase_pair[phase_count] = pair;
+    phase_control[phase_count] = control;
+    phase_mask[phase_count] = mask;
+    phase_count++;
+  endtask
+
+  // Expected results
+  task automatic inject_expect(input logic [31:0] active);
+    int entries;
+    bit lost;
+    int fault_pair;
+    int fault_at;
+    int folded;
+    int first;
+    logic [1:0] cause;
+    logic [447:0] word;
+    entries = 0;
+    lost = 1'b0;
+    fault_pair = -1;
+    fault_at = -1;
+    folded = 0;
+    cause = 2'b00;
+    for (int i = 0; i < LOG_ENTRIES * 8; i++) log_mem[i] = '0;
+
+    for (int n = 0; n < pairs_formed; n++) begin
+      logic [2:0] control;
+      logic [2:0] mask;
+      logic [1:0] differs;
+      logic [1:0] raised;
+      logic [3:0] flags;
+      // Writes stop at the fault, so the trailing ring ends the drain
+      if (fault_at >= 0 && pair_trail[n] + 3 > fault_at) break;
+      control = 3'b011;
+      mask = 3'b000;
+      for (int i = 0; i < phase_count; i++) begin
+        if (phase_pair[i] <= n) begin
+          control = phase_control[i];
+          mask = phase_mask[i];
+        end
+      end
+      differs = pair_differs[n] | {1'b0, control[2]};
+      raised = control[0] ? differs & ~mask[1:0] : 2'b00;
+      folded = n + 1;
+      if (differs != 2'b00) begin
+        flags = {fault_at >= 0 && pair_compare[n] > fault_at, raised == 2'b00, differs};
+        if (control[1] && entries < LOG_ENTRIES) begin
+          log_mem[8 * entries + 0] = n;
+          log_mem[8 * entries + 1] = table_mem[n + 1][31:0];
+          log_mem[8 * entries + 2] = table_mem[n + 1][63:32];
+          log_mem[8 * entries + 3] = table_mem[n + 1][95:64];
+          log_mem[8 * entries + 4] = table_mem[n + 1][127:96];
+          log_mem[8 * entries + 5] = pair_compare[n] - 1;
+          log_mem[8 * entries + 6] = {28'd0, flags};
+          entries++;
+        end else if (control[1]) begin
+          lost = 1'b1;
+        end
+      end
+      if (raised != 2'b00 && fault_at < 0) begin
+        fault_pair = n;
+        fault_at = pair_compare[n] + 1;
+        cause = raised;
+      end
+    end
+
+    n_beats = 0;
+    if (fault_pair >= 0) begin
+      first = fault_pair >= 64 ? fault_pair - 64 : 0;
+      for (int n = first; n <= fault_pair; n++) begin
+        word = {stream[1][2 * n + 1], stream[1][2 * n], stream[0][2 * n + 1], stream[0][2 * n]};
+        for (int b = 0; b < 7; b++) beat_mem[n_beats + b] = word[64 * b +: 64];
+        n_beats += 7;
+      end
+    end
+
+    expect_mem[2] = fault_at >= 0 ? fault_at : NONE;
+    expect_mem[4] = fault_at < 0 ? 32'd0 : {22'd0, fault_pair < 64, 9'h0A1} | {29'd0, cause, 1'b0};
+    expect_mem[6] = fault_at >= 0 ? fault_pair : 0;
+    expect_mem[7] = skew_end;
+    expect_mem[8] = {23'd0, lost, 4'd0, 4'(entries)};
+    expect_mem[9] = folded;
+    expect_mem[10] = table_mem[folded][31:0];
+    expect_mem[11] = table_mem[folded][63:32];
+    expect_mem[12] = table_mem[folded][95:64];
+    expect_mem[13] = table_mem[folded][127:96];
+    expect_mem[14] = n_beats;
+    expect_mem[15] = fault_at >= 0 ? 32'd8 : NONE;
+    expect_mem[16] = fault_at >= 0 ? pair_trail[fault_pair] : 0;
+    expect_mem[18] = active;
+    expect_mem[19] = folded + 1;
+  endtask
+
+  task automatic inject_start(input logic [31:0] word);
+    configure(word);
+    check_config();
+    watch_fault = 1'b0;
+    watch_trace = 1'b0;
+    drive_mode = DRIVE_JUNK;
+    core_reset_pulse(12);
+    launch_case();
+  endtask
+
+  task automatic wait_cycle(input int cycle);
+    while (cycle_now() < cycle) @(negedge clk_core);
+  endtask
+
+  // The first pair judged with INJECT is compared after the write and
+  // within 24 pclk cycles of its end
+  task automatic check_onset(input int pair, input int start, input int finish, output bit valid);
+    int compared;
+    valid = 1'b0;
+    if (pair < 0 || pair >= pairs_formed) begin
+      fail($sformatf("%s: no injected pair (pair %0d)", case_name, pair));
+      return;
+    end
+    compared = pair_compare[pair] - 1;
+    $display("  %s INJECT written in cycles %0d to %0d, first injected pair %0d compared in cycle %0d",
+             case_name, start, finish, pair, compared);
+    if (compared < start || compared > finish + TRANSFER_CYCLES) begin
+      fail($sformatf("%s: first injected pair %0d compared in cycle %0d, outside cycles %0d to %0d", case_name, pair,
+                     compared, start, finish + TRANSFER_CYCLES));
+      return;
+    end
+    valid = 1'b1;
+  endtask
+
+  // First pair logged for INJECT
+  task automatic inject_logged(input logic [31:0] control, output int pair);
+    logic [31:0] data;
+    bit valid;
+    int start;
+    int finish;
+    pair = -1;
+    start = cycle_now();
+    apb_write(CTRL, control);
+    finish = cycle_now();
+    for (int i = 0; i < 40; i++) begin
+      apb_read(LOG_COUNT, data);
+      if (data === 32'h10A) break;
+    end
+    if (data !== 32'h10A) begin
+      fail($sformatf("%s: LOG_COUNT %08x with INJECT set, expected a full log and LOST", case_name, data));
+      return;
+    end
+    apb_read(LOG_BASE, data);
+    check_onset(int'(data), start, finish, valid);
+    if (valid) pair = int'(data);
+  endtask
+
+  // INJECT set with no traffic
+  task automatic inject_idle(input string name, input logic [31:0] word, input int store_pair);
+    inject_load(name, 700, 1'b1);
+    pause_traffic(200, 500);
+    if (store_pair >= 0) diverge(store_pair, 1'b1);
+    plan_pairs();
+    build_table(1'b0);
+    phase(0, word[2:0], word[18:16]);
+    phase(200, word[2:0] | 3'b100, word[18:16]);
+    inject_expect(word);
+    fault_cycle = int'(expect_mem[2]);
+    fault_slack = 0;
+    inject_start(word);
+    wait_cycle(260);
+    apb_write(CTRL, 32'(word[1:0]) | INJECT);
+    wait_config();
+    read_expect(STATUS, 32'h0, {name, " STATUS with INJECT set and no traffic"});
+    read_expect(LOG_COUNT, 32'h0, {name, " LOG_COUNT with INJECT set and no traffic"});
+    if (cycle_now() >= 500) fail({name, ": INJECT not in force before the traffic resumed"});
+  endtask
+
+  // Fault from INJECT
+  task automatic raise_injected(input logic [31:0] word);
+    fault_cycle = 20;
+    fault_slack = 20 + TRANSFER_CYCLES;
+    inject_start(word);
+    watch_trace = 1'b0;
+    wait_cycle(20);
+    apb_write(CTRL, 32'(word[1:0]) | INJECT);
+    while (!fault_seen && cycle_now() < fault_cycle + fault_slack) @(negedge clk_core);
+    if (!fault_seen) fail($sformatf("%s: no fault from INJECT before the reset", case_name));
+  endtask
+
+  // Length of one transfer
+  task automatic transfer_length(output int cycles);
+    logic [31:0] data;
+    int start;
+    apb_read(SKEW_LIMIT, data);
+    start = edges;
+    apb_write(SKEW_LIMIT, data);
+    for (int i = 0; i < 40; i++) begin
+      apb_read(CFG_STATUS, data);
+      if (data == 32'd0) break;
+    end
+    cycles = edges - start;
+  endtask
+
+  // DR-9: rst_core_n at its minimum length once INJECT has raised fault,
+  // started in each cycle of a transfer whose word carries INJECT = 1
+  task automatic reset_after_inject(input bit restart, input int delay);
+    logic [31:0] data;
+    logic [31:0] limit;
+    int release_cycle;
+    watch_fault = 1'b0;
+    watch_trace = 1'b0;
+    drive_mode = DRIVE_JUNK;
+    core_reset_pulse(10);
+    fault_cycle = 4;
+    fault_slack = 4 + TRANSFER_CYCLES + 20;
+    launch_case();
+    watch_trace = 1'b0;
+    wait_cycle(4);
+    apb_write(CTRL, 32'h7);
+    while (!fault_seen && cycle_now() < fault_cycle + fault_slack) @(negedge clk_core);
+    if (!fault_seen) begin
+      fail($sformatf("DR-9 delay %0d: no fault from INJECT", delay));
+      return;
+    end
+
+    apb_read(SKEW_LIMIT, limit);
+    if (delay % 2) limit = 32'h20 + delay;
+    @(negedge clk_core);
+    fork
+      if (delay % 2) apb_write(SKEW_LIMIT, limit);
+      else apb_write(CTRL, 32'h7);
+      begin
+        core_cycles(delay);
+        watch_fault = 1'b0;
+        rst_core_n = 1'b0;
+        if (restart) drive_mode = DRIVE_JUNK;
+        core_cycles(10);
+        fault_cycle = -1;
+        if (restart) begin
+          launch_case();
+          watch_trace = 1'b0;
+        end else begin
+          rst_core_n = 1'b1;
+          fault_seen = 1'b0;
+          watch_fault = 1'b1;
+        end
+        release_cycle = cycle_now();
+      end
+    join
+
+    // A thousand clean pairs
+    wait_cycle(release_cycle + 1020);
+    read_expect(STATUS, 32'h0, $sformatf("DR-9 delay %0d STATUS", delay));
+    read_expect(LOG_COUNT, 32'h0, $sformatf("DR-9 delay %0d LOG_COUNT", delay));
+    apb_read(SIG_C0_REG, data);
+    apb_read(SIG_PAIRS, data);
+    if (data < 1000) fail($sformatf("DR-9 delay %0d: %0d pairs compared after the reset", delay, data));
+    apb_read(CTRL, data);
+    if (data[2] !== 1'b0) fail($sformatf("DR-9 delay %0d: CTRL.INJECT reads 1 after rst_core_n", delay));
+    expect_word($sformatf("DR-9 delay %0d CTRL", delay), data, 32'h3);
+    read_expect(SKEW_LIMIT, limit, $sformatf("DR-9 delay %0d SKEW_LIMIT", delay));
+    check_config();
+    watch_fault = 1'b0;
+  endtask
+
+  // Injection cases
+  task automatic inject_case(input int index);
+    logic [31:0] data;
+    logic [31:0] held;
+    bit error;
+    bit aborted;
+    bit valid;
+    int pair;
+    int start;
+    int finish;
+    case (index)
+      // Set under traffic
+      0: begin
+        inject_load("inject_traffic", 1000, 1'b0);
+        plan_pairs();
+        build_table(1'b0);
+        phase(0, 3'b011, 3'b000);
+        ready_mode = READY_HOLD;
+        fault_cycle = 300;
+        fault_slack = 20 + TRANSFER_CYCLES;
+        inject_start(32'h0000_4003);
+        hold_until = 1 << 30;
+        wait_cycle(300);
+        start = cycle_now();
+        apb_write(CTRL, 32'h7);
+        finish = cycle_now();
+        while (!fault_seen && cycle_now() < fault_cycle + fault_slack) @(negedge clk_core);
+        apb_read(FAULT_PAIR, data);
+        pair = int'(data);
+        check_onset(pair, start, finish, valid);
+        if (valid) phase(pair, 3'b111, 3'b000);
+        inject_expect(32'h0000_4003);
+        if (fault_seen && valid && fault_seen_cycle != pair_trail[pair] + 8)
+          fail($sformatf("%s: fault rose in cycle %0d, expected %0d (edge 8 of pair %0d)", case_name, fault_seen_cycle,
+                         pair_trail[pair] + 8, pair));
+        // REPLAY_BUSY in place of REPLAY_DONE while trc_ready is held low
+        held = expect_mem[4] & ~32'h80 | 32'h40;
+        read_expect(STATUS, held, {case_name, " STATUS with the replay held"});
+
+        // Cleared, then set with fault up
+        apb_write(CTRL, 32'h3);
+        wait_config();
+        read_expect(STATUS, held, {case_name, " STATUS after INJECT cleared"});
+        read_expect(FAULT_PAIR, pair, {case_name, " FAULT_PAIR after INJECT cleared"});
+        apb_write(CTRL, 32'h7);
+        wait_config();
+        read_expect(CTRL, 32'h7, {case_name, " CTRL with INJECT set again"});
+        read_expect(STATUS, held, {case_name, " STATUS after INJECT set with fault up"});
+        read_expect(FAULT_PAIR, pair, {case_name, " FAULT_PAIR after INJECT set with fault up"});
+        if (cycle_now() >= n_cycles) fail({case_name, ": traffic ended before INJECT was set again"});
+        hold_until = cycle_now() + 200;
+      end
+
+      // Set with no traffic: alone, with a store mismatch at the same pair,
+      // and with REG masked and an unmasked store mismatch two pairs later
+      1, 2, 3: inject_idle(index == 1 ? "inject_idle" : index == 2 ? "inject_both" : "inject_store",
+                           index == 3 ? 32'h0001_4003 : 32'h0000_4003, index == 1 ? -1 : index == 2 ? 200 : 202);
+
+      // REG masked: masked entries until the log is full, then cleared and
+      // unmasked under traffic ahead of a real mismatch at pair 1000
+      4: begin
+        inject_load("inject_masked", 1400, 1'b1);
+        diverge(1000, 1'b0);
+        plan_pairs();
+        build_table(1'b0);
+        phase(0, 3'b011, 3'b001);
+        phase(800, 3'b011, 3'b000);
+        inject_expect(32'h0000_4003);
+        fault_cycle = int'(expect_mem[2]);
+        fault_slack = 0;
+        inject_start(32'h0001_4003);
+        wait_cycle(200);
+        inject_logged(32'h7, pair);
+        apb_write(CTRL, 32'h3);
+        wait_config();
+        apb_write(FAULT_MASK, 32'h0);
+        wait_config();
+        if (cycle_now() >= 790) fail({case_name, ": mask not cleared before pair 800"});
+        phase_count = 0;
+        phase(0, 3'b011, 3'b001);
+        if (pair >= 0) phase(pair, 3'b111, 3'b001);
+        phase(600, 3'b011, 3'b001);
+        phase(800, 3'b011, 3'b000);
+        inject_expect(32'h0000_4003);
+      end
+
+      // FAULT_EN off
+      5: begin
+        inject_load("inject_disabled", 600, 1'b1);
+        plan_pairs();
+        build_table(1'b0);
+        fault_cycle = -1;
+        inject_start(32'h0000_4002);
+        wait_cycle(200);
+        inject_logged(32'h6, pair);
+        phase(0, 3'b010, 3'b000);
+        if (pair >= 0) phase(pair, 3'b110, 3'b000);
+        inject_expect(32'h0000_4002);
+      end
+
+      // LOG_EN off: a log filled by ten real mismatches keeps LOST at 0, both
+      // with FAULT_EN off and when INJECT raises fault
+      6: begin
+        inject_load("inject_nolog", 800, 1'b1);
+        pause_traffic(300, 600);
+        for (int i = 0; i < 10; i++) diverge(20 + 5 * i, 1'b0);
+        plan_pairs();
+        build_table(1'b0);
+        phase(0, 3'b010, 3'b000);
+        phase(150, 3'b100, 3'b000);
+        phase(300, 3'b101, 3'b000);
+        inject_expect(32'h0000_4001);
+        fault_cycle = int'(expect_mem[2]);
+        fault_slack = 0;
+        inject_start(32'h0000_4002);
+        wait_cycle(150);
+        apb_write(CTRL, 32'h4);
+        wait_config();
+        wait_cycle(290);
+        read_expect(LOG_COUNT, 32'h00A, {case_name, " LOG_COUNT with INJECT set and LOG_EN off"});
+        read_expect(STATUS, 32'h0, {case_name, " STATUS with INJECT set and FAULT_EN off"});
+        apb_write(CTRL, 32'h5);
+        wait_config();
+        if (cycle_now() >= 600) fail({case_name, ": FAULT_EN not in force before the traffic resumed"});
+      end
+
+      // rst_core_n alone
+      7: begin
+        inject_load("inject_core_reset", 1500, 1'b1);
+        pause_traffic(1000, 1300);
+        plan_pairs();
+        build_table(1'b0);
+        phase(0, 3'b011, 3'b000);
+        phase(1000, 3'b111, 3'b000);
+        inject_expect(32'h0000_4003);
+        raise_injected(32'h0000_4003);
+        watch_fault = 1'b0;
+        watch_trace = 1'b0;
+        drive_mode = DRIVE_JUNK;
+        @(negedge clk_core);
+        rst_core_n = 1'b0;
+        for (int i = 0; i < 20; i++) begin
+          apb_read(CFG_STATUS, data);
+          if (data[1]) break;
+        end
+        if (data[1] !== 1'b1) fail("CFG_STATUS.CORE_RESET not set in rst_core_n");
+        read_expect(CTRL, 32'h3, {case_name, " CTRL in rst_core_n"});
+        apb_write(CTRL, 32'h7);
+        read_expect(CTRL, 32'h3, {case_name, " CTRL after INJECT written in rst_core_n"});
+        apb_write(CTRL, 32'h5);
+        read_expect(CTRL, 32'h1, {case_name, " CTRL after 5 written in rst_core_n"});
+        apb_write(CTRL, 32'h7);
+        core_cycles(10);
+        fault_cycle = int'(expect_mem[2]);
+        fault_slack = 0;
+        launch_case();
+        check_config();
+        read_expect(CTRL, 32'h3, {case_name, " CTRL after rst_core_n"});
+        wait_cycle(1100);
+        apb_write(CTRL, 32'h7);
+      end
+
+      // presetn alone
+      8: begin
+        inject_load("inject_apb_reset", 1100, 1'b1);
+        pause_traffic(600, 900);
+        plan_pairs();
+        build_table(1'b0);
+        // presetn falls in cycle 300, so pairs from 297 on meet the reset word
+        phase(0, 3'b100, 3'b000);
+        phase(297, 3'b011, 3'b000);
+        phase(600, 3'b111, 3'b000);
+        inject_expect(32'h0000_4003);
+        fault_cycle = int'(expect_mem[2]);
+        fault_slack = 0;
+        inject_start(32'h0000_4000);
+        wait_cycle(100);
+        apb_write(CTRL, 32'h4);
+        wait_config();
+        wait_cycle(300);
+        #0.9ns;
+        presetn = 1'b0;
+        #60ns;
+        presetn = 1'b1;
+        apb_access(1'b0, CTRL, 32'd0, data, error, aborted);
+        if (aborted || error !== 1'b0 || data !== 32'h3)
+          fail($sformatf("%s: CTRL after presetn %08x pslverr %b", case_name, data, error));
+        check_config();
+        read_expect(CFG_ACTIVE, 32'h0000_4003, {case_name, " CFG_ACTIVE after presetn"});
+        wait_cycle(650);
+        apb_write(CTRL, 32'h7);
+      end
+
+      // Both resets
+      default: begin
+        inject_load("inject_both_resets", 1500, 1'b1);
+        pause_traffic(1000, 1300);
+        plan_pairs();
+        build_table(1'b0);
+        phase(0, 3'b011, 3'b000);
+        phase(1000, 3'b111, 3'b000);
+        inject_expect(32'h0000_4003);
+        raise_injected(32'h0000_4003);
+        watch_fault = 1'b0;
+        watch_trace = 1'b0;
+        drive_mode = DRIVE_JUNK;
+        rst_core_n = 1'b0;
+        presetn = 1'b0;
+        apb_psel <= 1'b0;
+        apb_penable <= 1'b0;
+        #100ns;
+        @(negedge pclk);
+        presetn = 1'b1;
+        apb_write(CTRL, 32'h7);
+        read_expect(CTRL, 32'h3, {case_name, " CTRL after INJECT written between the releases"});
+        @(negedge clk_core);
+        fault_cycle = int'(expect_mem[2]);
+        fault_slack = 0;
+        launch_case();
+        read_expect(CTRL, 32'h3, {case_name, " CTRL after both resets"});
+        check_config();
+        read_expect(CFG_ACTIVE, 32'h0000_4003, {case_name, " CFG_ACTIVE after both resets"});
+        wait_cycle(1100);
+        apb_write(CTRL, 32'h7);
+      end
+    endcase
+  endtask
+
+  task automatic test_inject();
+    int sweep;
+    int cycles;
+
+    // Bench CRC against the model
+    load_case("workload");
+    plan_pairs();
+    build_table(1'b1);
+    $display("bench signatures checked against the model for %0d pairs", pairs_formed);
+
+    for (int index = 0; index < 10; index++) begin
+      inject_case(index);
+      complete_case(case_name);
+    end
+
+    // DR-9 sweeps
+    load_case("workload");
+    case_name = "dr9";
+    for (int i = 0; i < MAX_RECORDS; i++) stream[1][i] = stream[0][i];
+    for (int m = 0; m < 1400; m++) valid_mem[m] = 4'hF;
+    n_cycles = 1400;
+    ready_mode = READY_ALWAYS;
+    configure(32'h0000_4003);
+    check_config();
+    sweep = 0;
+    for (int i = 0; i < 3; i++) begin
+      transfer_length(cycles);
+      if (cycles > sweep) sweep = cycles;
+    end
+    sweep += 12;
+    for (int trial = 0; trial < 2 * sweep; trial++) begin
+      if (trial == 0) $display("DR-9: rst_core_n alone, started 0 to %0d cycles into a transfer", sweep - 1);
+      if (trial == sweep)
+        $display("DR-9: rst_core_n with both cores restarting, started 0 to %0d cycles into a transfer", sweep - 1);
+      reset_after_inject(trial >= sweep, trial % sweep);
+    end
+    drive_mode = DRIVE_IDLE;
+  endtask
+
   // Runs
   initial begin
     $display("test %s, clk_core %0.2f ns", test_name, core_period);
@@ -996,6 +1646,8 @@
       end
       // Each reset alone and together, at minimum length, across transfers
       "resets": test_resets();
+      // CTRL.INJECT under traffic, with the enables and the mask, across resets and transfers (DR-9)
+      "inject": test_inject();
       default: fail({"unknown test ", test_name});
     endcase
     if (max_latency >= 0) $display("FIGURE fault_latency_cycles %0d", max_latency);
