// ---------------------------------------------------------------------------
// sram_wrapper_tb.sv: SRAM wrapper latency, guard, BIST collar, test mode
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module sram_wrapper_tb;

  logic        clk = 1'b0;
  logic        macro_clk;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data_large;
  logic [63:0] read_data_small;

  logic        select_large = 1'b0;
  logic        select_small = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_address = '0;
  logic [1:0]  bist_pattern = '0;
  logic        bist_compare = 1'b0;
  logic        bist_clear = 1'b0;
  logic        fail_large;
  logic        fail_small;

  logic [63:0] model_large [256];
  logic [63:0] model_small [64];
  logic [1:0]  read_history = '0;
  logic        compare_off = 1'b0;
  int          errors = 0;

  always #3.65 clk = ~clk;

  // Macro clock built as in the test unit, stopped in scan_mode
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (!scan_mode),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  sram_256x64 u_large (
    .clk          (clk),
    .macro_clk    (macro_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .read         (read),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data_large),
    .bist_select  (select_large),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (fail_large)
  );

  sram_64x64 u_small (
    .clk          (clk),
    .macro_clk    (macro_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .read         (read),
    .write        (write),
    .address      (address[5:0]),
    .write_data   (write_data),
    .read_data    (read_data_small),
    .bist_select  (select_small),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address[5:0]),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (fail_small)
  );

  // ---------------------------------------------------------------------------
  // Read scoreboard
  // ---------------------------------------------------------------------------
  // A functional read in cycle n sets the expected data from cycle n+2 on, and
  // nothing else changes it. Checks pause while BIST or shift owns the capture
  // register.
  logic        read_pending = 1'b0;
  logic [63:0] pending_large;
  logic [63:0] pending_small;
  logic [63:0] expected_large = '0;
  logic [63:0] expected_small = '0;
  logic        checks_on = 1'b0;
  int          reads_checked = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      expected_large <= '0;
      expected_small <= '0;
    end else begin
      if (read_pending) begin
        expected_large <= pending_large;
        expected_small <= pending_small;
      end
      read_pending  <= read && !scan_mode;
      pending_large <= model_large[address];
      pending_small <= model_small[address[5:0]];
    end
  end

  always @(negedge clk) begin
    if (checks_on) begin
      if (read_data_large !== expected_large) begin
        $error("256x64 read data %h, expected %h", read_data_large, expected_large);
        errors++;
      end
      if (read_data_small !== expected_small) begin
        $error("64x64 read data %h, expected %h", read_data_small, expected_small);
        errors++;
      end
      if (read_pending) begin
        reads_checked++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Guard monitor
  // ---------------------------------------------------------------------------
  // Sampled at each clock edge: when A_BIST_EN differs from the previous
  // cycle, both memory enables must be low in both cycles.
  logic [2:0] previous_large = '0;
  logic [2:0] previous_small = '0;

  task automatic check_guard(input string name, input logic [2:0] previous, input logic [2:0] current);
    if (current[2] != previous[2] && (previous[1:0] != 2'b00 || current[1:0] != 2'b00)) begin
      $error("%s: memory enabled next to an A_BIST_EN change", name);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    logic [2:0] current_large;
    logic [2:0] current_small;
    current_large = {u_large.u_macro.A_BIST_EN, u_large.u_macro.A_MEN, u_large.u_macro.A_BIST_MEN};
    current_small = {u_small.u_macro.A_BIST_EN, u_small.u_macro.A_MEN, u_small.u_macro.A_BIST_MEN};
    check_guard("256x64", previous_large, current_large);
    check_guard("64x64", previous_small, current_small);
    previous_large = current_large;
    previous_small = current_small;
  end

  // ---------------------------------------------------------------------------
  // Test mode monitor
  // ---------------------------------------------------------------------------
  int macro_edges_in_test = 0;
  int captures_in_test = 0;
  int shift_pulses = 0;

  always @(posedge clk) begin
    if (scan_mode) begin
      if (u_large.u_macro.A_MEN !== 1'b0 || u_large.u_macro.A_BIST_MEN !== 1'b0
          || u_small.u_macro.A_MEN !== 1'b0 || u_small.u_macro.A_BIST_MEN !== 1'b0) begin
        $error("test mode: macro enabled");
        errors++;
      end
    end
  end

  always @(posedge macro_clk) begin
    if (scan_mode) begin
      macro_edges_in_test++;
    end
  end

  always @(posedge u_large.capture_clk) begin
    if (scan_mode && !scan_en) begin
      captures_in_test++;
    end
    if (scan_mode && scan_en) begin
      shift_pulses++;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture count
  // ---------------------------------------------------------------------------
  // The capture register of the large macro may be clocked only in the cycle
  // after a read, so its clock pulses outside shift must match the reads.
  int reads_issued = 0;
  int capture_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && !scan_mode && (read || (select_large && bist_enable && bist_read))) begin
      reads_issued++;
    end
  end

  always @(posedge u_large.capture_clk) begin
    if (!scan_en) begin
      capture_pulses++;
    end
  end

  // ---------------------------------------------------------------------------
  // Functional port
  // ---------------------------------------------------------------------------
  task automatic idle_cycle();
    @(negedge clk);
    read  = 1'b0;
    write = 1'b0;
  endtask

  task automatic write_word(input logic [7:0] word_address, input logic [63:0] data);
    @(negedge clk);
    read       = 1'b0;
    write      = 1'b1;
    address    = word_address;
    write_data = data;
    model_large[word_address]      = data;
    model_small[word_address[5:0]] = data;
  endtask

  task automatic read_word(input logic [7:0] word_address);
    @(negedge clk);
    read    = 1'b1;
    write   = 1'b0;
    address = word_address;
  endtask

  // Random reads, writes and idle cycles, never a read with a write
  task automatic random_traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      case ($urandom_range(2))
        0: read_word(8'($urandom()));
        1: write_word(8'($urandom()), {$urandom(), $urandom()});
        default: idle_cycle();
      endcase
    end
    idle_cycle();
  endtask

  // A read lands before the checks resume, so the expected data is known
  task automatic resume_checks();
    read_word(8'd0);
    idle_cycle();
    idle_cycle();
    checks_on = 1'b1;
  endtask

  task automatic reload_model();
    for (int a = 0; a < 256; a++) begin
      model_large[a] = u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    end
    for (int a = 0; a < 64; a++) begin
      model_small[a] = u_small.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    end
  endtask

  // ---------------------------------------------------------------------------
  // BIST port
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] background(input logic [1:0] pattern, input logic address_lsb);
    logic [63:0] word;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      word[bit_index] = pattern[0] ^ (pattern[1] & (bit_index[0] ^ address_lsb));
    end
    return word;
  endfunction

  task automatic bist_cycle(input logic op_write, input logic op_read, input int op_address, input logic [1:0] pattern);
    @(negedge clk);
    bist_enable  = op_write || op_read;
    bist_write   = op_write;
    bist_read    = op_read;
    bist_address = 8'(op_address);
    bist_pattern = pattern;
    bist_compare = read_history[1] && !compare_off;
    read_history = {read_history[0], op_read};
  endtask

  task automatic bist_flush();
    repeat (3) bist_cycle(1'b0, 1'b0, 0, 2'b00);
  endtask

  // March C-: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  task automatic march(input int words, input logic [1:0] background);
    logic [1:0] inverse;
    inverse = background ^ 2'b01;
    for (int a = 0; a < words; a++) bist_cycle(1'b1, 1'b0, a, background);
    for (int a = 0; a < words; a++) begin
      bist_cycle(1'b0, 1'b1, a, background);
      bist_cycle(1'b1, 1'b0, a, inverse);
    end
    for (int a = 0; a < words; a++) begin
      bist_cycle(1'b0, 1'b1, a, inverse);
      bist_cycle(1'b1, 1'b0, a, background);
    end
    for (int a = words - 1; a >= 0; a--) begin
      bist_cycle(1'b0, 1'b1, a, background);
      bist_cycle(1'b1, 1'b0, a, inverse);
    end
    for (int a = words - 1; a >= 0; a--) begin
      bist_cycle(1'b0, 1'b1, a, inverse);
      bist_cycle(1'b1, 1'b0, a, background);
    end
    for (int a = 0; a < words; a++) bist_cycle(1'b0, 1'b1, a, background);
    bist_flush();
  endtask

  task automatic read_element(input int words, input logic [1:0] pattern);
    for (int a = 0; a < words; a++) bist_cycle(1'b0, 1'b1, a, pattern);
    bist_flush();
  endtask

  task automatic clear_fail();
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
  endtask

  task automatic expect_fail(input string step, input logic expected_large, input logic expected_small);
    if (fail_large !== expected_large || fail_small !== expected_small) begin
      $error("%s: bist_fail 256x64 %b 64x64 %b, expected %b %b", step, fail_large, fail_small, expected_large, expected_small);
      errors++;
    end
  endtask

  // Every word holds the background of the final March C- write
  task automatic expect_background(input string name, input int words, input logic [1:0] pattern);
    logic [63:0] word;
    for (int a = 0; a < words; a++) begin
      word = (words == 256) ? u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]
                            : u_small.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      if (word !== background(pattern, a[0])) begin
        $error("%s address %0d after March C-: %h, expected %h", name, a, word, background(pattern, a[0]));
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [63:0] random_data;
    logic [63:0] held_large;
    logic [63:0] held_small;

    // Reset
    repeat (3) @(negedge clk);
    if (read_data_large !== '0 || read_data_small !== '0 || fail_large !== 1'b0 || fail_small !== 1'b0) begin
      $error("reset: capture registers or fail flags not cleared");
      errors++;
    end
    rst_n = 1'b1;
    clear_fail();
    checks_on = 1'b1;

    // Functional writes, then single reads held over idle cycles and writes
    for (int a = 0; a < 256; a++) begin
      random_data = {$urandom(), $urandom()};
      write_word(8'(a), random_data);
    end
    idle_cycle();
    for (int a = 0; a < 256; a += 37) begin
      read_word(8'(a));
      idle_cycle();
      idle_cycle();
      idle_cycle();
      write_word(8'(a), {$urandom(), $urandom()});
      idle_cycle();
    end

    // Back-to-back reads and random traffic
    for (int a = 250; a < 256; a++) read_word(8'(a));
    for (int a = 63; a >= 56; a--) read_word(8'(a));
    idle_cycle();
    random_traffic(2000);
    idle_cycle();
    idle_cycle();

    // Enables held next to a select change: the functional read and the BIST
    // write in these cycles must be blocked by the guard.
    checks_on = 1'b0;
    @(negedge clk);
    read         = 1'b1;
    address      = 8'd9;
    select_large = 1'b1;
    bist_enable  = 1'b1;
    bist_write   = 1'b1;
    bist_address = 8'd9;
    bist_pattern = 2'b01;
    @(negedge clk);
    read = 1'b0;
    @(negedge clk);
    bist_enable = 1'b0;
    bist_write  = 1'b0;
    if (u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9] !== model_large[9]) begin
      $error("BIST write during the guard reached the macro");
      errors++;
    end

    // BIST pass on the large macro, solid and checkerboard; the small collar
    // sees the compare pulses without its select and must not fail.
    march(256, 2'b00);
    expect_background("256x64", 256, 2'b00);
    march(256, 2'b10);
    expect_background("256x64", 256, 2'b10);
    expect_fail("256x64 March C- pass", 1'b0, 1'b0);

    // Wrong background on one read: no flag without the compare strobe
    compare_off = 1'b1;
    bist_cycle(1'b0, 1'b1, 5, 2'b11);
    bist_flush();
    compare_off = 1'b0;
    expect_fail("256x64 mismatch without compare", 1'b0, 1'b0);

    // Wrong background on one read with the compare strobe
    bist_cycle(1'b0, 1'b1, 5, 2'b11);
    bist_flush();
    expect_fail("256x64 corrupted compare", 1'b1, 1'b0);

    // Sticky over a passing element, cleared only by bist_clear
    read_element(256, 2'b10);
    expect_fail("256x64 sticky", 1'b1, 1'b0);
    clear_fail();
    expect_fail("256x64 clear", 1'b0, 1'b0);

    // Injected fault: one bit flipped before a read element
    u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][41] = ~u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][41];
    read_element(256, 2'b10);
    expect_fail("256x64 injected fault", 1'b1, 1'b0);
    clear_fail();
    expect_fail("256x64 clear", 1'b0, 1'b0);
    @(negedge clk);
    select_large = 1'b0;
    repeat (3) @(negedge clk);

    // BIST on the small macro
    select_small = 1'b1;
    repeat (2) @(negedge clk);
    march(64, 2'b01);
    expect_background("64x64", 64, 2'b01);
    march(64, 2'b11);
    expect_background("64x64", 64, 2'b11);
    expect_fail("64x64 March C- pass", 1'b0, 1'b0);
    bist_cycle(1'b0, 1'b1, 12, 2'b01);
    bist_flush();
    expect_fail("64x64 corrupted compare", 1'b0, 1'b1);
    clear_fail();
    u_small.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[12][0] = ~u_small.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[12][0];
    for (int a = 63; a >= 0; a--) bist_cycle(1'b0, 1'b1, a, 2'b11);
    bist_flush();
    expect_fail("64x64 injected fault", 1'b0, 1'b1);
    @(negedge clk);
    select_small = 1'b0;
    repeat (3) @(negedge clk);

    // Functional port again after BIST
    reload_model();
    resume_checks();
    write_word(8'd3, 64'h0123456789ABCDEF);
    read_word(8'd3);
    idle_cycle();
    random_traffic(500);
    repeat (3) idle_cycle();

    // Capture mode: requests reach no macro and no capture register
    held_large = read_data_large;
    held_small = read_data_small;
    @(negedge clk);
    scan_mode = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk);
      read       = cycle[0];
      write      = !cycle[0];
      address    = 8'd3;
      write_data = '1;
    end
    idle_cycle();
    if (read_data_large !== held_large || read_data_small !== held_small) begin
      $error("capture mode: capture register loaded");
      errors++;
    end
    if (u_large.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3] !== model_large[3]
        || u_small.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3] !== model_small[3]) begin
      $error("capture mode: write reached the macro");
      errors++;
    end

    // Shift: the capture gate passes every edge, the macro clock stays off
    checks_on = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (8) @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_mode = 1'b0;
    if (shift_pulses < 8) begin
      $error("shift: capture gate passed %0d of 8 edges", shift_pulses);
      errors++;
    end
    if (macro_edges_in_test != 0 || captures_in_test != 0) begin
      $error("test mode: %0d macro clock edges, %0d captures", macro_edges_in_test, captures_in_test);
      errors++;
    end
    if (fail_small !== 1'b1) begin
      $error("test mode: fail flag lost");
      errors++;
    end
    resume_checks();
    random_traffic(200);
    repeat (3) idle_cycle();
    if (capture_pulses != reads_issued) begin
      $error("capture register clocked %0d times for %0d reads", capture_pulses, reads_issued);
      errors++;
    end

    // Reset in mid-traffic clears the capture registers and the fail flag;
    // the macro keeps its contents
    fork
      random_traffic(20);
    join_none
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #0.1;
    if (read_data_large !== '0 || read_data_small !== '0 || fail_small !== 1'b0) begin
      $error("reset: capture registers or fail flag not cleared");
      errors++;
    end
    wait fork;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    random_traffic(200);
    repeat (3) idle_cycle();

    if (errors != 0) begin
      $fatal(1, "sram_wrapper_tb: FAIL, %0d errors", errors);
    end
    $display("sram_wrapper_tb: PASS, %0d reads checked, %0d reads of the 256x64 macro", reads_checked, reads_issued);
    $finish;
  end

endmodule
