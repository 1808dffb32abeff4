// ---------------------------------------------------------------------------
// coorg_aead_tb.sv: self-checking top-level testbench
// ---------------------------------------------------------------------------
module coorg_aead_tb;
  import coorg_aead_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Clocks, resets and test pins
  // ---------------------------------------------------------------------------
  real         period_ns = 7.3;
  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic        clocks_running = 1'b1;
  logic        scan_clock_free = 1'b0;
  logic [63:0] cycle = '0;

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // lite_clk toggles on every rising clk edge, so its rising edges fall on every other one
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clocks_running) begin
        clk = 1'b1;
        lite_clk = !lite_clk;
      end
      #(period_ns / 2.0);
      if (clocks_running) begin
        clk = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      #(10.0);
      if (scan_clock_free) begin
        scan_clk = !scan_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 64'd1;
  end

  // ---------------------------------------------------------------------------
  // Design and drivers
  // ---------------------------------------------------------------------------
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        key_valid;
  logic        key_ready;
  logic [3:0]  key_slot;
  logic [5:0]  key_index;
  logic [31:0] key_data_a;
  logic [31:0] key_data_b;
  logic        trng_valid;
  logic        trng_ready;
  logic [31:0] trng_data;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

  coorg_aead dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_slot       (key_slot),
    .key_index      (key_index),
    .key_data_a     (key_data_a),
    .key_data_b     (key_data_b),
    .trng_valid     (trng_valid),
    .trng_ready     (trng_ready),
    .trng_data      (trng_data),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  stream_source u_stream (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  stream_sink u_sink (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  key_source u_keys (
    .clk        (clk),
    .key_valid  (key_valid),
    .key_slot   (key_slot),
    .key_index  (key_index),
    .key_data_a (key_data_a),
    .key_data_b (key_data_b),
    .key_ready  (key_ready)
  );

  trng_source u_trng (
    .clk        (clk),
    .trng_valid (trng_valid),
    .trng_data  (trng_data),
    .trng_ready (trng_ready)
  );

  lite_master u_lite (
    .clk      (clk),
    .lite_clk (lite_clk),
    .cycle    (cycle),
    .awaddr   (s_axil_awaddr),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .bresp    (s_axil_bresp),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .araddr   (s_axil_araddr),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready)
  );

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  string       test_name = "";
  string       step = "start";
  int          errors = 0;
  int unsigned seed = 1;
  real         watchdog_ns = 1.0e6;
  logic        monitors_on = 1'b0;
  logic        stop_early = 1'b1;

  function automatic int total_errors();
    return errors + u_sink.errors + u_keys.errors + u_lite.errors;
  endfunction

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t %s: %s", $time, step, text);
  endtask

  task automatic finish_run();
    $display("%0d m_axis beats checked, %0d of them status beats, %0d key words, %0d TRNG words",
             u_sink.received_beats, u_sink.received_status, u_keys.accepted_words, u_trng.accepted_words);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors, the first one printed above", test_name, total_errors());
    end
    $finish;
  endtask

  task automatic fail_now(input string text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endtask

  // Stop soon after the first error, so that a broken design fails fast
  initial begin
    forever begin
      #(500.0);
      if (stop_early && total_errors() > 0) begin
        #(2000.0);
        finish_run();
      end
    end
  end

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail_now($sformatf("watchdog at %0.0f ns in step '%s'", $realtime, step));
      end
    end
  end

  // scan_out is forced low outside test mode
  int scan_out_faults = 0;

  always @(negedge clk) begin
    if (monitors_on && !scan_mode && scan_out !== 16'h0000) begin
      scan_out_faults++;
      if (scan_out_faults <= 3) begin
        error($sformatf("scan_out %04h outside test mode", scan_out));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------
  logic        stream_busy = 1'b0;
  logic        keys_busy = 1'b0;
  logic [63:0] core_release_cycle = '0;
  logic        polling = 1'b0;
  logic        poller_busy = 1'b0;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_core_ports_idle();
    if (s_axis_tready || key_ready || trng_ready || m_axis_tvalid) begin
      error($sformatf("core in reset but s_axis_tready %0d key_ready %0d trng_ready %0d m_axis_tvalid %0d",
                      s_axis_tready, key_ready, trng_ready, m_axis_tvalid));
    end
  endtask

  task automatic check_lite_ports_idle();
    if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid || irq) begin
      error($sformatf("register file in reset but awready %0d wready %0d bvalid %0d arready %0d rvalid %0d irq %0d",
                      s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq));
    end
  endtask

  // The entropy source restarts while the core is in reset, so that a repeated scan pass offers the same
  // words. Words taken before the reset takes hold depend on the state before the pass.
  logic        entropy_restart = 1'b0;
  int unsigned entropy_seed = 0;

  // Each reset is held for its length in cycles of its own clock. The core reset starts core_start clk
  // cycles from now, the lite reset at the first lite_clk cycle at or after lite_start. Ports are checked
  // once the synchronizer has passed the reset, and the drivers abandon their transfers.
  task automatic apply_resets(input int core_start, input int core_cycles, input int lite_start,
                              input int lite_cycles);
    int   t;
    int   core_age;
    int   lite_age;
    logic core_done;
    logic lite_done;
    core_done = (core_cycles == 0);
    lite_done = (lite_cycles == 0);
    core_age = -1;
    lite_age = -1;
    t = 0;
    forever begin
      if (!core_done) begin
        if (core_age < 0 && t >= core_start) begin
          rst_n = 1'b0;
          u_stream.abort = 1'b1;
          u_keys.abort = 1'b1;
          core_age = 0;
        end
        else if (core_age >= 0) begin
          core_age++;
          if (core_age == 5) begin
            u_sink.flush();
            u_keys.forget();
            if (entropy_restart) begin
              u_trng.trng_valid = 1'b0;
              u_trng.fire = 1'b0;
              u_trng.random_state = random_seed(entropy_seed, 5);
              u_trng.data_state = random_seed(entropy_seed, 6);
              entropy_restart = 1'b0;
            end
          end
          if (core_age >= 5) begin
            check_core_ports_idle();
          end
          if (core_age >= core_cycles) begin
            rst_n = 1'b1;
            core_release_cycle = cycle;
            u_stream.abort = 1'b0;
            u_keys.abort = 1'b0;
            core_done = 1'b1;
          end
        end
      end
      if (!lite_done && lite_clk) begin
        if (lite_age < 0 && t >= lite_start) begin
          lite_rst_n = 1'b0;
          u_lite.abort = 1'b1;
          lite_age = 0;
        end
        else if (lite_age >= 0) begin
          lite_age++;
          if (lite_age >= 4) begin
            check_lite_ports_idle();
          end
          if (lite_age >= lite_cycles) begin
            lite_rst_n = 1'b1;
            u_lite.abort = 1'b0;
            lite_done = 1'b1;
          end
        end
      end
      if (core_done && lite_done) begin
        break;
      end
      @(negedge clk);
      t++;
    end
  endtask

  // Both resets, each longer than its minimum, released together at a lite_clk cycle
  task automatic reset_both();
    u_lite.tick();
    apply_resets(0, 2 * (LITE_RESET_CYCLES + 2), 0, LITE_RESET_CYCLES + 2);
  endtask

  // Called between clock edges at a fixed lite_clk phase, so that a repeated pass repeats every choice
  task automatic seed_drivers(input int unsigned value);
    u_stream.random_state = random_seed(value, 1);
    u_sink.random_state = random_seed(value, 2);
    u_keys.random_state = random_seed(value, 3);
    u_keys.mask_state = random_seed(value, 4);
    u_trng.random_state = random_seed(value, 5);
    u_trng.data_state = random_seed(value, 6);
  endtask

  task automatic bring_up(input logic entropy);
    step = "reset";
    u_trng.stalled = !entropy;
    u_trng.gap_percent = 30;
    wait_cycles(2);
    reset_both();
    monitors_on = 1'b1;
    u_sink.hold = 1'b0;
  endtask

  // Key, input and expected files that share one path prefix
  task automatic load_files(input string prefix);
    logic found;
    u_keys.load({prefix, ".key.hex"}, found);
    if (!found) begin
      fail_now({prefix, ".key.hex missing"});
    end
    u_stream.load({prefix, ".in.hex"}, found);
    if (!found) begin
      fail_now({prefix, ".in.hex missing"});
    end
    u_sink.load({prefix, ".out.hex"}, found);
    if (!found) begin
      fail_now({prefix, ".out.hex missing"});
    end
    if (u_stream.frame_count != u_sink.message_count || u_stream.frame_count == 0) begin
      fail_now($sformatf("%s has %0d frames and %0d expected messages", prefix, u_stream.frame_count,
                         u_sink.message_count));
    end
  endtask

  task automatic load_case(input string name);
    step = {"load ", name};
    load_files({"tests/cases/", name});
  endtask

  // Slots that the loaded case names in a header or a key word
  function automatic logic [15:0] case_slots();
    logic [15:0] slots;
    slots = '0;
    for (int f = 0; f < u_stream.frame_count; f++) begin
      slots[header_slot(u_stream.header(f))] = 1'b1;
    end
    for (int i = 1; i <= u_keys.word_count; i++) begin
      slots[u_keys.word_slot(i)] = 1'b1;
    end
    return slots;
  endfunction

  function automatic logic [3:0] free_slot(input logic [15:0] used);
    for (int s = 0; s < 16; s++) begin
      if (!used[s]) begin
        return 4'(s);
      end
    end
    return 4'hF;
  endfunction

  task automatic start_stream_frames(input int first, input int count);
    stream_busy = 1'b1;
    fork
      begin
        u_stream.send_frames(first, count);
        stream_busy = 1'b0;
      end
    join_none
  endtask

  task automatic start_stream_all();
    start_stream_frames(0, u_stream.frame_count);
  endtask

  task automatic start_stream_frame_as(input int frame, input logic [3:0] slot);
    stream_busy = 1'b1;
    fork
      begin
        u_stream.send_frame_as(frame, slot);
        stream_busy = 1'b0;
      end
    join_none
  endtask

  task automatic start_keys_all();
    keys_busy = 1'b1;
    fork
      begin
        u_keys.send_all();
        keys_busy = 1'b0;
      end
    join_none
  endtask

  task automatic start_key_slot(input logic [3:0] slot, input logic retarget, input logic [3:0] new_slot,
                                input logic remask);
    keys_busy = 1'b1;
    fork
      begin
        u_keys.send_slot(slot, retarget, new_slot, remask);
        keys_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_stream(input int timeout);
    int waited;
    waited = 0;
    while (stream_busy && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (stream_busy) begin
      error("s_axis stalled: the frames were not taken");
    end
  endtask

  task automatic wait_keys(input int timeout);
    int waited;
    waited = 0;
    while (keys_busy && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (keys_busy) begin
      error($sformatf("key port stalled: %0d words taken", u_keys.accepted_words));
    end
  endtask

  task automatic wait_output(input int timeout);
    int waited;
    waited = 0;
    while (u_sink.pending() > 0 && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (u_sink.pending() > 0) begin
      error($sformatf("%0d expected m_axis beats did not come", u_sink.pending()));
    end
    wait_cycles(32);
  endtask

  task automatic load_keys();
    start_keys_all();
    wait_keys(20000);
  endtask

  task automatic play_all(input int timeout);
    u_sink.expect_all();
    start_stream_all();
    wait_stream(timeout);
    wait_output(timeout);
  endtask

  task automatic play_frames(input int first, input int count, input int timeout);
    u_sink.expect_messages(first, count);
    start_stream_frames(first, count);
    wait_stream(timeout);
    wait_output(timeout);
  endtask

  // Register accesses
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic done;
    u_lite.read(address, data, response, done);
    if (!done || response != RESPONSE_OKAY) begin
      error($sformatf("read of register %02h answered %0d", address, response));
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want,
                                input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (want & mask)) begin
      error($sformatf("%s: register %02h reads %08h, want %08h under %08h", what, address, data, want, mask));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] response;
    logic done;
    u_lite.write(address, data, 4'hF, response, done);
    if (!done || response != want) begin
      error($sformatf("write of %08h to register %02h answered %0d, want %0d", data, address, response, want));
    end
  endtask

  task automatic check_key_valid(input string what);
    check_register(REG_KEY_VALID, 32'h0000_FFFF, {16'h0, u_keys.model_valid}, what);
  endtask

  task automatic check_id();
    logic [31:0] data;
    read_register(REG_ID, data);
    if (data[7:0] != 8'd1 || data[31:24] != 8'd16 || !(data[15:8] inside {8'd4, 8'd8, 8'd16})) begin
      error($sformatf("ID reads %08h", data));
    end
  endtask

  task automatic wait_status(input int bit_number, input logic value, input int timeout, input string what);
    logic [31:0] data;
    logic [63:0] start;
    start = cycle;
    forever begin
      read_register(REG_STATUS, data);
      if (data[bit_number] == value) begin
        break;
      end
      if (cycle - start > 64'(timeout)) begin
        error($sformatf("%s: STATUS %08h, bit %0d never became %0d", what, data, bit_number, value));
        break;
      end
      wait_cycles(16);
    end
  endtask

  task automatic check_irq(input logic want, input string what);
    u_lite.tick();
    u_lite.tick();
    if (irq !== want) begin
      error($sformatf("%s: irq %0d, want %0d", what, irq, want));
    end
  endtask

  task automatic start_poller();
    polling = 1'b1;
    poller_busy = 1'b1;
    fork
      begin
        logic [31:0] data;
        logic [1:0]  response;
        logic        done;
        while (polling && !u_lite.abort) begin
          u_lite.read(REG_STATUS, data, response, done);
          u_lite.read(REG_MESSAGES, data, response, done);
        end
        poller_busy = 1'b0;
      end
    join_none
  endtask

  task automatic stop_poller();
    polling = 1'b0;
    while (poller_busy) begin
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs on vector cases
  // ---------------------------------------------------------------------------
  task automatic check_access_rules();
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    step = "access rules";
    check_id();
    u_lite.read(8'h28, data, response, done);
    if (response != RESPONSE_SLVERR) begin
      error("read of unknown address 28 not answered SLVERR");
    end
    u_lite.read(8'hFC, data, response, done);
    if (response != RESPONSE_SLVERR) begin
      error("read of unknown address FC not answered SLVERR");
    end
    write_register(8'h2C, 32'h1, RESPONSE_SLVERR);
    u_lite.write(REG_CONTROL, 32'h7, 4'h1, response, done);
    if (response != RESPONSE_SLVERR) begin
      error("write with wstrb 1 not answered SLVERR");
    end
    check_register(REG_CONTROL, 32'hF, 32'h0, "partial write must not change CONTROL");
    u_lite.write(REG_ID, 32'h0, 4'hF, response, done);
    check_id();
    wait_status(STATUS_KEYSTREAM, 1'b1, 4000, "seeded after reset");
    check_register(REG_STATUS, 32'h3F, 32'h02, "STATUS when idle and seeded");
  endtask

  task automatic check_counters_and_irq();
    logic [31:0] want;
    step = "counters and interrupt";
    check_register(REG_MESSAGES, 32'hFFFF_FFFF, u_sink.message_count, "MESSAGES");
    check_register(REG_TAG_FAILURES, 32'hFFFF_FFFF, u_sink.count_code(CODE_TAG_MISMATCH), "TAG_FAILURES");
    want = '0;
    want[IRQ_MESSAGE_DONE] = 1'b1;
    want[IRQ_TAG_MISMATCH] = (u_sink.count_code(CODE_TAG_MISMATCH) > 0);
    want[IRQ_ERROR] = (u_sink.count_code(CODE_KEY_INVALID) + u_sink.count_code(CODE_TOO_LONG)
                       + u_sink.count_code(CODE_FRAMING)) > 0;
    check_register(REG_IRQ_STATUS, 32'hF, want, "IRQ_STATUS after the messages");
    check_irq(1'b1, "enabled events");
    write_register(REG_CONTROL, 32'h0, RESPONSE_OKAY);
    check_irq(1'b0, "events disabled");
    write_register(REG_CONTROL, 32'hF, RESPONSE_OKAY);
    check_irq(1'b1, "events enabled again");
    write_register(REG_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    check_register(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after clearing");
    check_irq(1'b0, "events cleared");
  endtask

  task automatic test_vectors();
    bring_up(1'b1);
    load_case("vectors");
    check_access_rules();
    write_register(REG_CONTROL, 32'hF, RESPONSE_OKAY);
    u_stream.gap_percent = 15;
    u_sink.stall_percent = 15;
    u_keys.gap_percent = 20;
    step = "keys";
    load_keys();
    check_key_valid("after the key file");
    step = "messages";
    play_all(200000);
    check_counters_and_irq();
  endtask

  // Gaps and back-pressure change every few dozen cycles
  logic shaking = 1'b0;

  task automatic start_shaker();
    shaking = 1'b1;
    fork
      begin
        logic [63:0] state;
        state = random_seed(seed, 9);
        while (shaking) begin
          u_stream.gap_percent = random_range(state, 0, 90);
          u_sink.stall_percent = random_range(state, 0, 90);
          u_keys.gap_percent = random_range(state, 0, 90);
          u_trng.gap_percent = random_range(state, 0, 95);
          wait_cycles(random_range(state, 8, 80));
        end
      end
    join_none
  endtask

  task automatic test_mixed();
    bring_up(1'b1);
    load_case("mixed");
    start_shaker();
    step = "keys";
    load_keys();
    check_key_valid("after the key file");
    step = "messages";
    play_all(400000);
    shaking = 1'b0;
    check_register(REG_MESSAGES, 32'hFFFF_FFFF, u_sink.message_count, "MESSAGES");
    check_register(REG_TAG_FAILURES, 32'hFFFF_FFFF, u_sink.count_code(CODE_TAG_MISMATCH), "TAG_FAILURES");
  endtask

  task automatic test_plain(input string name);
    logic [31:0] want;
    bring_up(1'b1);
    load_case(name);
    u_stream.gap_percent = 20;
    u_sink.stall_percent = 25;
    u_keys.gap_percent = 20;
    step = "keys";
    load_keys();
    step = "messages";
    play_all(400000);
    want = '0;
    want[IRQ_MESSAGE_DONE] = 1'b1;
    want[IRQ_TAG_MISMATCH] = (u_sink.count_code(CODE_TAG_MISMATCH) > 0);
    want[IRQ_ERROR] = (u_sink.count_code(CODE_KEY_INVALID) + u_sink.count_code(CODE_TOO_LONG)
                       + u_sink.count_code(CODE_FRAMING)) > 0;
    step = "events";
    check_register(REG_IRQ_STATUS, 32'hF, want, "IRQ_STATUS after the messages");
  endtask

  // ---------------------------------------------------------------------------
  // Key slots
  // ---------------------------------------------------------------------------
  // The held frame is the longest whose slot no later frame names, so its slot stays in use while the stream
  // waits before the frame's final beat
  function automatic int held_frame();
    int          chosen;
    logic        later;
    int unsigned longest;
    chosen = 0;
    longest = 0;
    for (int f = 0; f < u_stream.frame_count; f++) begin
      later = 1'b0;
      for (int g = f + 1; g < u_stream.frame_count; g++) begin
        if (header_slot(u_stream.header(g)) == header_slot(u_stream.header(f))) begin
          later = 1'b1;
        end
      end
      if (!later && header_message_length(u_stream.header(f)) >= longest) begin
        longest = header_message_length(u_stream.header(f));
        chosen = f;
      end
    end
    return chosen;
  endfunction

  task automatic test_keys();
    logic [15:0] used;
    logic [3:0]  busy_slot;
    logic [3:0]  spare_slot;
    logic [3:0]  source_slot;
    logic [63:0] header;
    logic        found;
    logic        reload_from_second;
    logic        taken;
    int          busy_frame;
    int          last_beat;
    int          accepted;
    int          first;

    bring_up(1'b1);
    u_stream.gap_percent = 10;
    u_sink.stall_percent = 10;
    u_keys.gap_percent = 10;
    used = '0;
    load_case("half");
    used = used | case_slots();
    load_case("keys_second");
    used = used | case_slots();
    load_case("keys_first");
    used = used | case_slots();
    if (used == 16'hFFFF) begin
      fail_now("the key cases leave no slot free");
    end
    spare_slot = free_slot(used);
    source_slot = u_keys.word_slot(1);
    busy_frame = held_frame();
    busy_slot = header_slot(u_stream.header(busy_frame));
    last_beat = u_stream.frame_last[u_stream.frame_count - 1];

    step = "first keys";
    load_keys();
    check_key_valid("after the first keys");

    step = "slot in use";
    u_sink.expect_all();
    stream_busy = 1'b1;
    u_stream.send_beats(1, u_stream.frame_last[busy_frame] - 1);
    u_keys.forbidden_slots[busy_slot] = 1'b1;

    step = "load to another slot";
    start_key_slot(source_slot, 1'b1, spare_slot, 1'b1);
    wait_keys(4000);
    check_key_valid("load to a free slot while a message runs");

    // The reload comes from the second case when it has one for this slot
    step = "load to the slot in use";
    u_keys.load("tests/cases/keys_second.key.hex", found);
    reload_from_second = (u_keys.slot_first_word(busy_slot) != 0);
    if (!reload_from_second) begin
      u_keys.load("tests/cases/keys_first.key.hex", found);
    end
    accepted = u_keys.accepted_words;
    start_key_slot(busy_slot, 1'b0, 4'h0, !reload_from_second);
    wait_cycles(300);
    if (u_keys.accepted_words != accepted) begin
      error("key words for the slot in use were taken");
    end
    u_stream.send_beats(u_stream.frame_last[busy_frame], u_stream.frame_last[busy_frame]);
    u_keys.forbidden_slots = '0;
    u_stream.send_beats(u_stream.frame_last[busy_frame] + 1, last_beat);
    stream_busy = 1'b0;
    wait_keys(40000);
    wait_output(100000);
    check_key_valid("slot in use reloaded after its message");

    step = "second keys";
    load_case("keys_second");
    for (int i = 1; i <= u_keys.word_count; i++) begin
      if (!reload_from_second || u_keys.word_slot(i) != busy_slot) begin
        u_keys.send_file_word(i, 1'b0, 4'h0, 1'b0, taken);
      end
    end
    check_key_valid("after the second keys");
    play_all(200000);

    step = "half-written slot";
    load_case("half");
    load_keys();
    check_key_valid("after the partial load");
    play_all(200000);

    // A word out of order ends a load
    step = "out-of-order load";
    load_case("keys_first");
    first = u_keys.slot_first_word(source_slot);
    for (int i = first; i < first + 44; i++) begin
      if (i != first + 11) begin
        u_keys.send_file_word(i, 1'b1, spare_slot, 1'b0, taken);
      end
    end
    check_key_valid("after an out-of-order load");
    header = u_stream.header(0);
    header[3:0] = spare_slot;
    u_sink.expect_beat(status_beat(header, CODE_KEY_INVALID));
    start_stream_frame_as(0, spare_slot);
    wait_stream(20000);
    wait_output(20000);

    // Every slot loaded again once its message has ended
    load_case("reload_first");
    step = "every slot used";
    load_keys();
    check_key_valid("first keys in every slot");
    play_all(200000);
    load_case("reload_second");
    step = "every slot reloaded";
    load_keys();
    check_key_valid("new keys in every slot");
    play_all(200000);
  endtask

  // ---------------------------------------------------------------------------
  // Entropy
  // ---------------------------------------------------------------------------
  task automatic test_reseed();
    logic [31:0] data;
    int          words;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic        write_done;
    logic        read_done;

    bring_up(1'b0);
    load_case("vectors");
    u_stream.gap_percent = 10;
    u_sink.stall_percent = 10;

    step = "stalled entropy";
    load_keys();
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 400, "core leaves reset");
    check_register(REG_STATUS, 32'h02, 32'h00, "STATUS before any entropy");
    u_sink.expect_all();
    start_stream_all();
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      if (s_axis_tready) begin
        error("s_axis_tready high before the keystream was seeded");
        break;
      end
    end
    if (u_stream.accepted_beats != 0) begin
      error("s_axis took a beat before the keystream was seeded");
    end
    if (u_trng.accepted_words != 0) begin
      error("TRNG words counted while the port was stalled");
    end

    step = "seeding";
    u_trng.stalled = 1'b0;
    u_trng.gap_percent = 40;
    while (u_stream.accepted_beats == 0 && u_trng.accepted_words < 10000) begin
      @(negedge clk);
    end
    if (u_trng.accepted_words < 15) begin
      error($sformatf("s_axis opened after %0d TRNG words, three generators need 15", u_trng.accepted_words));
    end
    check_register(REG_STATUS, 32'h02, 32'h02, "keystream ready once seeded");

    // Words are offered in every cycle from here on
    step = "entropy port idle";
    check_register(REG_RESEED, 32'hFFFF_0000, 32'h0, "interval off after reset");
    u_trng.gap_percent = 0;
    wait_cycles(1000);
    $display("initial seeding took %0d TRNG words", u_trng.accepted_words);
    words = u_trng.accepted_words;
    wait_cycles(6000);
    if (u_trng.accepted_words != words) begin
      error($sformatf("%0d TRNG words taken in 6000 idle cycles", u_trng.accepted_words - words));
    end

    step = "reseed request";
    words = u_trng.accepted_words;
    write_register(REG_RESEED, 32'h1, RESPONSE_OKAY);
    wait_cycles(1000);
    if (u_trng.accepted_words != words + RESEED_WORDS) begin
      error($sformatf("a reseed request took %0d TRNG words", u_trng.accepted_words - words));
    end

    // The port gives the reseed one word and then stalls, so the second request meets a reseed in progress
    step = "request during a reseed";
    words = u_trng.accepted_words;
    u_trng.stalled = 1'b1;
    write_register(REG_RESEED, 32'h1, RESPONSE_OKAY);
    wait_cycles(200);
    if (u_trng.accepted_words != words + 1) begin
      error($sformatf("the reseed took %0d words from a port with one word offered",
                      u_trng.accepted_words - words));
    end
    write_register(REG_RESEED, 32'h1, RESPONSE_OKAY);
    wait_cycles(200);
    u_trng.stalled = 1'b0;
    wait_cycles(1000);
    if (u_trng.accepted_words != words + 2 * RESEED_WORDS) begin
      error($sformatf("a request during a reseed: %0d TRNG words in all, want %0d", u_trng.accepted_words - words,
                      2 * RESEED_WORDS));
    end
    words = u_trng.accepted_words;
    wait_cycles(6000);
    if (u_trng.accepted_words != words) begin
      error($sformatf("%0d TRNG words taken after the two reseeds", u_trng.accepted_words - words));
    end

    step = "automatic reseed";
    write_register(REG_RESEED, 32'h0001_0000, RESPONSE_OKAY);
    check_register(REG_RESEED, 32'hFFFF_0000, 32'h0001_0000, "reseed interval");
    words = u_trng.accepted_words;
    wait_cycles(256 * 5);
    if (u_trng.accepted_words < words + 10) begin
      error($sformatf("interval of 256 cycles took %0d TRNG words in 1280 cycles", u_trng.accepted_words - words));
    end
    write_register(REG_RESEED, 32'h0, RESPONSE_OKAY);
    wait_cycles(400);
    words = u_trng.accepted_words;
    wait_cycles(1500);
    if (u_trng.accepted_words != words) begin
      error("TRNG words taken with the interval off and no request");
    end
    wait_stream(200000);
    wait_output(200000);

    // Three generators carry the traffic while the fourth waits for entropy
    step = "stalled reseed";
    u_trng.stalled = 1'b1;
    words = u_trng.accepted_words;
    write_register(REG_RESEED, 32'h1, RESPONSE_OKAY);
    write_register(REG_RESEED, 32'h1, RESPONSE_OKAY);
    play_all(200000);
    if (u_trng.accepted_words > words + 1) begin
      error("TRNG words taken while the port was stalled");
    end
    u_trng.stalled = 1'b0;
    wait_cycles(1000);
    words = u_trng.accepted_words - words;
    if (words < 5 || words > 10) begin
      error($sformatf("two merged requests took %0d TRNG words", words));
    end

    // A read and a write of one register in one cycle: the read returns the old value. The two address channels
    // need not be ready in the same lite_clk cycle, so both are offered in one that has them ready, with a read
    // of ID between tries.
    step = "read beside write";
    write_register(REG_CONTROL, 32'h5, RESPONSE_OKAY);
    for (int attempt = 0; attempt < 4; attempt++) begin
      for (int t = 0; t < 4 && !(s_axil_awready && s_axil_arready); t++) begin
        u_lite.tick();
      end
      if (s_axil_awready && s_axil_arready) begin
        break;
      end
      read_register(REG_ID, data);
    end
    fork
      u_lite.write(REG_CONTROL, 32'hA, 4'hF, write_response, write_done);
      u_lite.read(REG_CONTROL, data, read_response, read_done);
    join
    if (u_lite.last_write_address_cycle != u_lite.last_read_address_cycle) begin
      error("read and write addresses offered together were taken in different cycles");
    end
    else if (data[3:0] != 4'h5) begin
      error($sformatf("read beside a write of CONTROL returned %08h, not the old value", data));
    end
    check_register(REG_CONTROL, 32'hF, 32'hA, "CONTROL after the write");
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  // Polls STATUS until BIST done, then checks the pass bit and the failing macros
  task automatic wait_bist(input string what, input logic [11:0] want_failing);
    logic [31:0] data;
    logic [31:0] result;
    logic [63:0] start;
    start = cycle;
    forever begin
      read_register(REG_STATUS, data);
      if (!data[STATUS_BIST_RUNNING] && data[STATUS_BIST_DONE]) begin
        break;
      end
      if (cycle - start > 64'd400000) begin
        error($sformatf("%s: BIST did not end, STATUS %08h", what, data));
        break;
      end
      wait_cycles(64);
    end
    if (data[STATUS_BIST_PASSED] != (want_failing == '0)) begin
      error($sformatf("%s: STATUS %08h, BIST passed bit %0d with failing macros %03h expected", what, data,
                      data[STATUS_BIST_PASSED], want_failing));
    end

    read_register(REG_BIST_RESULT, result);
    $display("%s: BIST_RESULT %03h, want %03h", what, result[11:0], want_failing);
    for (int macro = 0; macro < sram_fault_pkg::MACROS; macro++) begin
      if (want_failing[macro] && !result[macro]) begin
        error($sformatf("%s: BIST_RESULT %03h, want %03h: bit %0d (%s) missing", what, result[11:0], want_failing,
                        macro, sram_fault_pkg::macro_name(macro)));
      end
      if (!want_failing[macro] && result[macro]) begin
        error($sformatf("%s: BIST_RESULT %03h, want %03h: bit %0d (%s) set without a fault there", what,
                        result[11:0], want_failing, macro, sram_fault_pkg::macro_name(macro)));
      end
    end
  endtask

  // Macros with a stuck cell in each faulty pass. Every macro is faulty in three of the six passes, and no
  // macro's three passes are all among another's, so a failure that sets a wrong bit shows as an unexpected one.
  localparam int FAULT_PASSES = 6;
  localparam logic [11:0] FAULT_PASS_MACROS [FAULT_PASSES] = '{12'h595, 12'h965, 12'h659, 12'hA56, 12'h5AA, 12'hAAA};

  // One stuck cell at a random address and bit of each listed macro, stuck at 0 or 1 by turns
  task automatic place_stuck_cells(input logic [11:0] macros, input int pass, inout logic [63:0] state);
    for (int macro = 0; macro < sram_fault_pkg::MACROS; macro++) begin
      sram_fault_pkg::stuck_address[macro] = random_range(state, 0, sram_fault_pkg::macro_words(macro) - 1);
      sram_fault_pkg::stuck_bit[macro] = random_range(state, 0, 63);
      sram_fault_pkg::stuck_value[macro] = 1'((macro + pass) % 2);
    end
    sram_fault_pkg::stuck_macros = macros;
  endtask

  // Each macro model must stand once under its wrapper, or a faulty pass would miss that macro
  task automatic check_fault_models();
    for (int macro = 0; macro < sram_fault_pkg::MACROS; macro++) begin
      if (sram_fault_pkg::models_found[macro] != 1) begin
        error($sformatf("%0d SRAM models found under wrapper %s, want 1: no stuck cell can be placed there",
                        sram_fault_pkg::models_found[macro], sram_fault_pkg::macro_name(macro)));
      end
    end
  endtask

  // A BIST start on an engine whose input is idle. s_axis_tready falls in the first cycle of the hold, and from
  // that cycle a frame and key words are offered, so the first ready cycle of each port ends its hold.
  task automatic bist_start_hold(input logic [1:0] want_response, input int want_cycles, input int frame,
                                 input int first_word, input int last_word, input logic [3:0] word_slot);
    logic written;
    logic stream_open;
    logic key_open;
    int   stream_hold;
    int   key_hold;
    int   output_cycles;
    int   beats_before;
    int   words_before;
    int   stream_gap;
    int   key_gap;
    int   waited;

    stream_gap = u_stream.gap_percent;
    key_gap = u_keys.gap_percent;
    u_stream.gap_percent = 0;
    u_keys.gap_percent = 0;
    // Slot shown early, so the first word needs no lead
    u_keys.key_slot = word_slot;
    wait_cycles(4);
    if (!s_axis_tready) begin
      error("s_axis_tready low on an idle input before the BIST start");
    end

    // Write in the background, hold start on the port
    written = 1'b0;
    fork
      begin
        write_register(REG_BIST_CONTROL, 32'h1, want_response);
        written = 1'b1;
      end
    join_none
    waited = 0;
    while (s_axis_tready && waited < 400) begin
      @(negedge clk);
      waited++;
    end

    // Offers from the first cycle of the hold
    if (want_response == RESPONSE_OKAY) begin
      u_keys.forget();
    end
    beats_before = u_stream.accepted_beats;
    words_before = u_keys.accepted_words;
    start_stream_frames(frame, 1);
    keys_busy = 1'b1;
    fork
      begin
        logic taken;
        for (int i = first_word; i <= last_word; i++) begin
          u_keys.send_file_word(i, 1'b1, word_slot, 1'b0, taken);
        end
        keys_busy = 1'b0;
      end
    join_none

    // One sample per cycle, taken before its closing edge
    stream_hold = 0;
    key_hold = 0;
    output_cycles = 0;
    stream_open = 1'b0;
    key_open = 1'b0;
    waited = 0;
    while (!(stream_open && key_open) && waited < want_cycles + 4000) begin
      if (!stream_open && s_axis_tready) begin
        stream_open = 1'b1;
        if (u_stream.accepted_beats != beats_before) begin
          error("s_axis beat taken inside the BIST start hold");
        end
      end
      else if (!stream_open) begin
        stream_hold++;
      end
      if (!key_open && key_ready) begin
        key_open = 1'b1;
        if (u_keys.accepted_words != words_before) begin
          error("key word taken inside the BIST start hold");
        end
      end
      else if (!key_open) begin
        key_hold++;
      end
      if (!stream_open && m_axis_tvalid) begin
        output_cycles++;
      end
      @(negedge clk);
      waited++;
    end
    while (!written) begin
      @(negedge clk);
    end
    u_stream.gap_percent = stream_gap;
    u_keys.gap_percent = key_gap;

    $display("BIST start answered %0d: s_axis_tready low %0d cycles, key_ready low %0d cycles", want_response,
             stream_hold, key_hold);
    if (stream_hold != want_cycles) begin
      error($sformatf("s_axis_tready held low %0d cycles with a frame offered, want %0d", stream_hold,
                      want_cycles));
    end
    if (key_hold != want_cycles) begin
      error($sformatf("key_ready held low %0d cycles with a key word offered, want %0d", key_hold, want_cycles));
    end
    if (want_response == RESPONSE_OKAY && output_cycles > 0) begin
      error($sformatf("m_axis_tvalid high in %0d cycles of the BIST", output_cycles));
    end
  endtask

  task automatic test_bist();
    logic [3:0]  spare_slot;
    logic [3:0]  old_slot;
    int          first;
    logic        taken;
    logic [63:0] state;

    bring_up(1'b1);
    load_case("vectors");
    spare_slot = free_slot(case_slots());
    old_slot = header_slot(u_stream.header(0));
    u_stream.gap_percent = 10;
    u_sink.stall_percent = 10;
    load_keys();
    write_register(REG_CONTROL, 32'hF, RESPONSE_OKAY);

    // Refused while a processed message still waits on m_axis
    step = "BIST with output pending";
    first = u_keys.slot_first_word(old_slot);
    u_sink.hold = 1'b1;
    u_sink.expect_messages(0, 1);
    start_stream_frames(0, 1);
    while (!m_axis_tvalid && cycle < 64'd200000) begin
      @(negedge clk);
    end
    wait_stream(20000);
    wait_cycles(100);
    u_sink.expect_messages(1, 1);
    bist_start_hold(RESPONSE_SLVERR, REFUSED_HOLD_CYCLES, 1, first, first, spare_slot);
    check_register(REG_STATUS, 32'h0C, 32'h00, "refused BIST must not run");
    u_sink.hold = 1'b0;
    wait_stream(20000);
    wait_keys(20000);
    wait_output(20000);

    // Refused while messages are in flight
    step = "BIST during traffic";
    u_sink.hold = 1'b1;
    u_sink.expect_all();
    start_stream_all();
    while (!m_axis_tvalid && cycle < 64'd200000) begin
      @(negedge clk);
    end
    write_register(REG_BIST_CONTROL, 32'h1, RESPONSE_SLVERR);
    check_register(REG_STATUS, 32'h0C, 32'h00, "refused BIST must not run");
    u_sink.hold = 1'b0;
    wait_stream(200000);
    wait_output(200000);
    check_key_valid("a refused BIST keeps the keys");

    // A key load cut by the BIST, and offers on every port while it runs
    step = "BIST";
    first = u_keys.slot_first_word(old_slot);
    for (int i = first; i < first + 21; i++) begin
      u_keys.send_file_word(i, 1'b1, spare_slot, 1'b0, taken);
    end
    u_sink.expect_beat(status_beat(u_stream.header(0), CODE_KEY_INVALID));
    bist_start_hold(RESPONSE_OKAY, BIST_HOLD_CYCLES, 0, first + 21, first + 43, spare_slot);
    wait_bist("BIST", 12'h000);
    wait_keys(20000);
    wait_stream(20000);
    wait_output(20000);
    check_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, 32'h1 << IRQ_BIST_DONE, "BIST done event");
    check_irq(1'b1, "BIST done enabled");
    write_register(REG_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    check_irq(1'b0, "BIST done cleared");
    check_key_valid("after BIST every slot is invalid, and a cut load stays so");

    step = "after BIST";
    load_keys();
    check_key_valid("keys loaded after BIST");
    u_sink.expect_messages(0, 2);
    start_stream_frames(0, 2);
    wait_stream(100000);
    wait_output(100000);

    // A register-file reset does not stop the BIST
    step = "lite reset during BIST";
    write_register(REG_BIST_CONTROL, 32'h1, RESPONSE_OKAY);
    u_keys.forget();
    wait_cycles(200);
    u_lite.tick();
    apply_resets(0, 0, 0, LITE_RESET_CYCLES);
    check_id();
    check_register(REG_CONTROL, 32'hF, 32'h0, "CONTROL after its reset");
    check_register(REG_STATUS, 32'h04, 32'h04, "BIST runs on after a lite reset");
    wait_bist("BIST after a lite reset", 12'h000);
    check_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, 32'h1 << IRQ_BIST_DONE,
                   "BIST done after the lite reset is recorded");
    check_key_valid("after the interrupted BIST every slot is invalid");
    u_sink.expect_beat(status_beat(u_stream.header(0), CODE_KEY_INVALID));
    start_stream_frames(0, 1);
    wait_stream(20000);
    wait_output(20000);

    // Stuck cells in the macro models, which every faulty pass must report at exactly their macros' bits
    step = "BIST with stuck cells";
    check_fault_models();
    state = random_seed(seed, 15);
    for (int pass = 0; pass < FAULT_PASSES; pass++) begin
      place_stuck_cells(FAULT_PASS_MACROS[pass], pass, state);
      write_register(REG_BIST_CONTROL, 32'h1, RESPONSE_OKAY);
      wait_bist($sformatf("stuck-cell pass %0d", pass), FAULT_PASS_MACROS[pass]);
      sram_fault_pkg::stuck_macros = '0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic [3:0] reset_spare_slot = '0;
  int         reset_frames = 0;

  task automatic lite_first_cycle();
    check_id();
    check_register(REG_CONTROL, 32'hF, 32'h0, "CONTROL after a lite reset");
    write_register(REG_CONTROL, 32'hF, RESPONSE_OKAY);
  endtask

  // Transfers are offered on every port whose reset has just ended, in its first cycle
  task automatic reset_in_traffic(input logic core, input logic lite, inout logic [63:0] state);
    logic [63:0] header;
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    int          core_cycles;
    int          lite_cycles;
    int          core_start;
    int          lite_start;

    step = $sformatf("reset in traffic, core %0d lite %0d", core, lite);
    write_register(REG_CONTROL, 32'hF, RESPONSE_OKAY);
    u_sink.expect_messages(0, reset_frames);
    start_stream_frames(0, reset_frames);
    start_poller();
    wait_cycles(random_range(state, 150, 700));

    // Together, the resets start in a random order and end in the same cycle
    core_cycles = core ? CORE_RESET_CYCLES : 0;
    lite_cycles = lite ? LITE_RESET_CYCLES : 0;
    core_start = 0;
    lite_start = 0;
    if (core && lite) begin
      core_cycles = 2 * random_range(state, CORE_RESET_CYCLES / 2, CORE_RESET_CYCLES / 2 + 2);
      lite_cycles = random_range(state, LITE_RESET_CYCLES, LITE_RESET_CYCLES + 2);
      if (2 * lite_cycles > core_cycles) begin
        core_start = 2 * lite_cycles - core_cycles;
      end
      else begin
        lite_start = core_cycles - 2 * lite_cycles;
      end
    end
    polling = 1'b0;
    u_lite.tick();
    apply_resets(core_start, core_cycles, lite_start, lite_cycles);

    if (core) begin
      start_keys_all();
      header = u_stream.header(0);
      header[3:0] = reset_spare_slot;
      u_sink.expect_beat(status_beat(header, CODE_KEY_INVALID));
      start_stream_frame_as(0, reset_spare_slot);
    end
    if (lite) begin
      lite_first_cycle();
    end
    stop_poller();
    if (core && !lite) begin
      u_lite.read(REG_KEY_VALID, data, response, done);
      if (!done) begin
        error("KEY_VALID read hung after a core reset");
      end
    end
    if (core) begin
      wait_keys(20000);
      check_key_valid("keys loaded after a core reset");
    end
    wait_stream(200000);
    wait_output(200000);

    step = $sformatf("traffic after reset, core %0d lite %0d", core, lite);
    play_frames(0, reset_frames, 200000);
  endtask

  task automatic expect_response(input logic [7:0] address, input logic write, input logic [1:0] want,
                                 input string what);
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    if (write) begin
      u_lite.write(address, 32'h1, 4'hF, response, done);
    end
    else begin
      u_lite.read(address, data, response, done);
    end
    if (!done || response != want) begin
      error($sformatf("%s answered %0d, want %0d", what, response, want));
    end
  endtask

  task automatic core_reset_access();
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    logic [63:0] accesses_done;

    step = "registers while the core is in reset";
    accesses_done = '0;
    u_lite.tick();
    fork
      apply_resets(0, 200, 0, 0);
      begin
        wait_cycles(20);
        expect_response(REG_KEY_VALID, 1'b0, RESPONSE_SLVERR, "KEY_VALID read in core reset");
        expect_response(REG_BIST_RESULT, 1'b0, RESPONSE_SLVERR, "BIST_RESULT read in core reset");
        expect_response(REG_MESSAGES, 1'b0, RESPONSE_SLVERR, "MESSAGES read in core reset");
        expect_response(REG_TAG_FAILURES, 1'b0, RESPONSE_SLVERR, "TAG_FAILURES read in core reset");
        expect_response(REG_BIST_CONTROL, 1'b1, RESPONSE_SLVERR, "BIST_CONTROL write in core reset");
        u_lite.read(REG_STATUS, data, response, done);
        if (response != RESPONSE_OKAY || !data[STATUS_CORE_IN_RESET]) begin
          error($sformatf("STATUS answered %0d with %08h while the core is in reset", response, data));
        end
        check_id();
        write_register(REG_CONTROL, 32'h3, RESPONSE_OKAY);
        check_register(REG_CONTROL, 32'hF, 32'h3, "CONTROL while the core is in reset");
        accesses_done = cycle;
      end
    join
    if (accesses_done == 0 || accesses_done >= core_release_cycle) begin
      error("register accesses did not end inside the core reset");
    end
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 200, "core leaves reset");
    check_register(REG_STATUS, 32'h0C, 32'h00, "a BIST start written in reset has no effect");
    wait_status(STATUS_KEYSTREAM, 1'b1, 4000, "seeded after the core reset");
  endtask

  // Cycles from the start of a register write to its response
  task automatic time_write(input logic [7:0] address, input logic [31:0] data, output int span,
                            output logic [1:0] response);
    logic        done;
    logic [63:0] start;
    u_lite.tick();
    start = cycle;
    u_lite.write(address, data, 4'hF, response, done);
    span = int'(cycle - start);
  endtask

  // Starts the write and applies the resets k clk cycles later
  task automatic write_with_reset(input logic [7:0] address, input int k, input logic core, input logic lite,
                                  output logic [1:0] response, output logic done);
    u_lite.tick();
    fork
      u_lite.write(address, 32'h1, 4'hF, response, done);
      apply_resets(core ? k : 0, core ? CORE_RESET_CYCLES : 0, lite ? k : 0, lite ? LITE_RESET_CYCLES : 0);
    join
  endtask

  task automatic settle_after_core_reset();
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 400, "core leaves reset");
    wait_status(STATUS_KEYSTREAM, 1'b1, 4000, "seeded after a core reset");
  endtask

  task automatic command_sweeps();
    int          span;
    logic [1:0]  response;
    logic        done;
    logic [31:0] data;

    // Reseed request, core reset in each cycle
    step = "core reset during a reseed command";
    time_write(REG_RESEED, 32'h1, span, response);
    for (int k = 0; k <= span + 2; k++) begin
      write_with_reset(REG_RESEED, k, 1'b1, 1'b0, response, done);
      if (!done) begin
        error($sformatf("reseed write lost its response with a core reset at cycle %0d", k));
      end
      settle_after_core_reset();
    end

    // Reseed request, lite reset in each cycle, traffic running
    step = "lite reset during a reseed command";
    load_keys();
    u_sink.expect_messages(0, reset_frames);
    start_stream_frames(0, reset_frames);
    for (int k = 0; k <= span + 2; k += 2) begin
      write_with_reset(REG_RESEED, k, 1'b0, 1'b1, response, done);
      check_id();
    end
    wait_stream(200000);
    wait_output(200000);

    // Refused BIST start, lite reset in each cycle: the core must release its ports
    step = "lite reset during a refused BIST command";
    u_sink.hold = 1'b1;
    u_sink.expect_messages(0, 1);
    start_stream_frames(0, 1);
    while (!m_axis_tvalid && cycle < 64'd2000000) begin
      @(negedge clk);
    end
    time_write(REG_BIST_CONTROL, 32'h1, span, response);
    if (response != RESPONSE_SLVERR) begin
      error("BIST start with output pending not refused");
    end
    u_sink.hold = 1'b0;
    wait_stream(20000);
    wait_output(20000);
    for (int k = 0; k <= span + 2; k += 2) begin
      u_sink.hold = 1'b1;
      u_sink.expect_messages(0, 1);
      start_stream_frames(0, 1);
      while (!m_axis_tvalid && cycle < 64'd2000000) begin
        @(negedge clk);
      end
      write_with_reset(REG_BIST_CONTROL, k, 1'b0, 1'b1, response, done);
      check_register(REG_STATUS, 32'h04, 32'h00, "refused BIST must not run");
      u_sink.hold = 1'b0;
      wait_stream(20000);
      wait_output(20000);
    end
    step = "ports after the refused BIST commands";
    u_sink.expect_messages(0, 2);
    start_stream_frames(0, 2);
    wait_stream(20000);
    wait_output(20000);
    start_key_slot(header_slot(u_stream.header(0)), 1'b0, 4'h0, 1'b0);
    wait_keys(20000);

    // BIST start on an idle engine, core reset in each cycle: the reset stops it
    step = "core reset during a BIST command";
    time_write(REG_BIST_CONTROL, 32'h1, span, response);
    if (response != RESPONSE_OKAY) begin
      error("BIST start on an idle engine refused");
    end
    u_lite.tick();
    apply_resets(0, CORE_RESET_CYCLES, 0, 0);
    settle_after_core_reset();
    for (int k = 0; k <= span + 2; k++) begin
      write_with_reset(REG_BIST_CONTROL, k, 1'b1, 1'b0, response, done);
      if (!done) begin
        error($sformatf("BIST write lost its response with a core reset at cycle %0d", k));
      end
      settle_after_core_reset();
      check_register(REG_STATUS, 32'h04, 32'h00, "a core reset stops the BIST");
      check_key_valid("slots invalid after a core reset");
    end

    // BIST start, lite reset in each cycle: a BIST that started runs on and is then stopped by the core reset
    step = "lite reset during a BIST command";
    for (int k = 0; k <= span + 2; k += 2) begin
      write_with_reset(REG_BIST_CONTROL, k, 1'b0, 1'b1, response, done);
      check_id();
      read_register(REG_STATUS, data);
      if (data[STATUS_BIST_RUNNING]) begin
        u_lite.tick();
        apply_resets(0, CORE_RESET_CYCLES, 0, 0);
        settle_after_core_reset();
      end
    end

    step = "traffic after the command sweeps";
    load_keys();
    play_frames(0, reset_frames, 200000);
  endtask

  task automatic test_resets();
    logic [63:0] state;
    state = random_seed(seed, 10);
    bring_up(1'b1);
    load_case("vectors");
    reset_spare_slot = free_slot(case_slots());
    reset_frames = (u_stream.frame_count < 24) ? u_stream.frame_count : 24;
    u_stream.gap_percent = 10;
    u_sink.stall_percent = 10;
    u_keys.gap_percent = 10;
    load_keys();
    reset_in_traffic(1'b1, 1'b0, state);
    reset_in_traffic(1'b0, 1'b1, state);
    reset_in_traffic(1'b1, 1'b1, state);
    reset_in_traffic(1'b1, 1'b1, state);
    core_reset_access();
    command_sweeps();
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workloads
  // ---------------------------------------------------------------------------
  task automatic test_workload(input string name, input string figure);
    logic [31:0]  data;
    int           big_frame;
    int unsigned  length;
    int           blocks;
    int           first;
    int           last;
    real          mean;
    logic [3:0]   spare_slot;

    bring_up(1'b1);
    load_case(name);
    spare_slot = free_slot(case_slots());
    u_trng.gap_percent = 10;
    step = "ID";
    read_register(REG_ID, data);
    $display("FIGURE lanes %0d", data[15:8]);
    step = "keys";
    load_keys();

    big_frame = 0;
    length = 0;
    for (int f = 0; f < u_stream.frame_count; f++) begin
      if (header_message_length(u_stream.header(f)) > length) begin
        length = header_message_length(u_stream.header(f));
        big_frame = f;
      end
    end
    blocks = int'(length / 16);
    if (blocks < 32) begin
      fail_now($sformatf("%s: the longest message has %0d blocks", name, blocks));
    end

    step = "workload";
    u_sink.watch_timing(u_sink.received_status + big_frame);
    u_sink.expect_all();
    start_stream_all();

    // A reseed and a key load inside the measured window must not slow the engine
    while (u_sink.timing_count < 2 * 12 && u_sink.pending() > 0) begin
      @(negedge clk);
    end
    write_register(REG_RESEED, 32'h1, RESPONSE_OKAY);
    start_key_slot(u_keys.word_slot(1), 1'b1, spare_slot, 1'b1);
    wait_stream(400000);
    wait_output(400000);
    wait_keys(20000);

    // Each block of the bulk counts its own interval, so the window holds whole bursts of the slot rotation
    if (u_sink.timing_count < 2 * blocks) begin
      error($sformatf("%0d data beats timed, want %0d", u_sink.timing_count, 2 * blocks));
    end
    else begin
      first = 2 * 7 + 1;
      last = 2 * (blocks - 9) + 1;
      mean = real'(u_sink.beat_times[last] - u_sink.beat_times[first]) / real'(blocks - 16);
      $display("FIGURE %s_cycles_per_block %0.3f", figure, mean);
      $display("FIGURE %s_window_start_ns %0.1f", figure, real'(u_sink.beat_times[first]) * period_ns);
      $display("FIGURE %s_window_end_ns %0.1f", figure, real'(u_sink.beat_times[last]) * period_ns);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Late beats
  // ---------------------------------------------------------------------------
  localparam logic [3:0] LATE_SLOT       = 4'd3;
  localparam int         LATE_QUEUE      = 3;
  localparam int         LATE_FIRST      = 3;
  localparam int         LATE_TAG_PAUSE  = 400;
  localparam int         LATE_TIMEOUT    = 1500;
  localparam int         LATE_LONG_LIMIT = 40000;

  // The slot is freed when the status is queued for output, and key_ready may follow before the status beat
  // has left, so a word is allowed in the last cycles before that beat.
  localparam int         RELEASE_LEAD    = 16;

  string       late_files [2] = '{"late_keys_first", "late_keys_second"};
  int          late_key = 0;
  int          restarts = 0;
  int          longest_wait = 0;

  // Handshakes with the number of the cycle whose closing edge takes them. They are sampled a quarter period
  // after the falling edge, when every driver has moved.
  logic        watching = 1'b0;
  logic        frame_open = 1'b0;
  logic [63:0] header_cycles [$];
  logic [63:0] key_cycles [$];
  logic [63:0] status_cycles [$];

  initial begin
    forever begin
      wait (watching);
      @(negedge clk);
      #(period_ns / 4.0);
      if (watching && s_axis_tvalid && s_axis_tready) begin
        if (!frame_open) begin
          header_cycles.push_back(cycle);
        end
        frame_open = !s_axis_tlast;
      end
      if (watching && key_valid && key_ready) begin
        key_cycles.push_back(cycle);
      end
      if (watching && m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
        status_cycles.push_back(cycle);
      end
    end
  end

  task automatic clear_handshakes();
    header_cycles.delete();
    key_cycles.delete();
    status_cycles.delete();
  endtask

  // A hung message leaves only the core reset. The slots are invalid after it, and the caller loads them.
  task automatic late_restart();
    u_lite.tick();
    restarts++;
    apply_resets(0, CORE_RESET_CYCLES, 0, 0);
    while (stream_busy || keys_busy) begin
      @(negedge clk);
    end
    frame_open = 1'b0;
    settle_after_core_reset();
  endtask

  task automatic await_status(input int want, input int timeout, output logic arrived);
    int waited;
    waited = 0;
    while (u_sink.received_status < want && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    arrived = (u_sink.received_status >= want);
  endtask

  // Expected beats that did not come are dropped at the status beat, so the next message starts in step
  task automatic drop_missing();
    wait_cycles(4);
    if (u_sink.pending() > 0) begin
      error($sformatf("%0d expected m_axis beats missing when the status beat came", u_sink.pending()));
      u_sink.flush();
    end
  endtask

  // One frame whose first `held` beats are followed by s_axis_tvalid low for `pause` cycles
  task automatic late_message(input int frame, input int held, input int pause, output logic hung);
    int   status_before;
    int   first;
    int   waited;
    logic arrived;
    status_before = u_sink.received_status;
    first = u_stream.frame_first[frame];
    u_sink.expect_messages(frame, 1);
    stream_busy = 1'b1;
    fork
      begin
        int start;
        start = restarts;
        u_stream.send_beats(first, first + held - 1);
        repeat (pause) @(negedge clk);
        if (restarts == start) begin
          u_stream.send_beats(first + held, u_stream.frame_last[frame]);
        end
        stream_busy = 1'b0;
      end
    join_none
    waited = 0;
    while (stream_busy && waited < pause + LATE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    waited = 0;
    while (u_sink.received_status == status_before && waited < LATE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    arrived = (u_sink.received_status > status_before);
    if (arrived && waited > longest_wait) begin
      longest_wait = waited;
    end
    hung = !arrived || stream_busy;
    if (stream_busy) begin
      error($sformatf("frame %0d: s_axis stopped taking its beats", frame));
    end
    else if (hung) begin
      error($sformatf("frame %0d: every beat taken, no status beat in %0d cycles", frame, LATE_TIMEOUT));
    end
    if (hung) begin
      late_restart();
    end
    else begin
      drop_missing();
    end
  endtask

  // Failing cases of one group, counted and named for the log
  int          group_failed = 0;
  int          group_total = 0;
  string       group_cases = "";

  task automatic count_case(input logic failed, input string name);
    group_total++;
    if (failed) begin
      group_failed++;
      group_cases = {group_cases, " (", name, ")"};
    end
  endtask

  task automatic report_group(input string what);
    $display("late_beats %s: %0d of %0d fail%s", what, group_failed, group_total, group_cases);
    $display("late_beats %s: status beat at most %0d cycles after the last beat", what, longest_wait);
    group_failed = 0;
    group_total = 0;
    group_cases = "";
    longest_wait = 0;
  endtask

  // Frames and expected output from one file, key words from the same or the other. Slot 3 holds the key of
  // late_files[late_key].
  task automatic late_case(input int stream_file, input int key_file);
    logic found;
    load_case(late_files[stream_file]);
    if (key_file != stream_file) begin
      u_keys.load({"tests/cases/", late_files[key_file], ".key.hex"}, found);
    end
    u_keys.key_slot = LATE_SLOT;
    wait_cycles(4);
  endtask

  task automatic late_keys_load();
    late_case(0, 0);
    load_keys();
    late_key = 0;
  endtask

  task automatic late_keys_reset();
    late_restart();
    late_keys_load();
  endtask

  // Words for the slot may be taken only from a few cycles before the status beat of the message
  task automatic check_key_wait(input logic [63:0] header_at, input logic [63:0] status_at);
    int early;
    early = 0;
    foreach (key_cycles[i]) begin
      if (key_cycles[i] > header_at && key_cycles[i] + RELEASE_LEAD < status_at) begin
        early++;
      end
    end
    if (key_cycles.size() > 0) begin
      $display("%s: header in cycle %0d, status beat in cycle %0d, first word in cycle %0d", step, header_at,
               status_at, key_cycles[0]);
    end
    if (early > 0) begin
      error($sformatf("%0d words for slot %0d taken while its message was pending, the first in cycle %0d", early,
                      LATE_SLOT, key_cycles[0]));
    end
  endtask

  // The new key of slot 3 must serve the next message
  task automatic late_follow(input int message);
    logic hung;
    wait_keys(20000);
    check_key_valid("slot 3 after its reload");
    late_key = 1 - late_key;
    late_case(late_key, late_key);
    late_message(message, 0, 0, hung);
    if (hung) begin
      late_keys_load();
    end
  endtask

  // Slot 3 is reloaded from the cycle after its message's header is taken, with `ahead` frames before it
  task automatic late_reload(input int message, input int ahead, output logic failed);
    int          errors_before;
    int          status_before;
    logic        arrived;
    errors_before = total_errors();
    late_case(late_key, 1 - late_key);
    step = $sformatf("reload behind %0d frames, frame %0d", ahead, message);
    clear_handshakes();
    status_before = u_sink.received_status;
    u_sink.expect_messages(0, ahead);
    u_sink.expect_messages(message, 1);
    stream_busy = 1'b1;
    fork
      begin
        int start;
        start = restarts;
        u_stream.send_frames(0, ahead);
        u_stream.send_beats(u_stream.frame_first[message], u_stream.frame_first[message]);
        if (restarts == start) begin
          start_key_slot(LATE_SLOT, 1'b0, 4'h0, 1'b0);
          u_stream.send_beats(u_stream.frame_first[message] + 1, u_stream.frame_last[message]);
        end
        stream_busy = 1'b0;
      end
    join_none

    await_status(status_before + ahead + 1, LATE_LONG_LIMIT, arrived);
    if (!arrived) begin
      error("no status beat for the message");
      late_keys_reset();
    end
    else begin
      check_key_wait(header_cycles[ahead], status_cycles[ahead]);
      drop_missing();
      late_follow(message);
    end
    failed = (total_errors() > errors_before);
  endtask

  // A word and the header in one cycle: the word is offered first, and the frame follows in the first cycle
  // with key_ready and s_axis_tready both high. Index 0 makes the message end KEY_INVALID, and index 43, after
  // 0 to 42, completes the load so that the message runs with the new key.
  task automatic late_meeting(input int message, input logic complete, output logic failed);
    int          errors_before;
    int          status_before;
    int          first;
    int          waited;
    logic        arrived;
    logic        taken;
    logic [63:0] header;
    errors_before = total_errors();
    late_case(complete ? 1 - late_key : late_key, 1 - late_key);
    step = $sformatf("word %0d with the header, frame %0d", complete ? 43 : 0, message);
    clear_handshakes();
    first = u_keys.slot_first_word(LATE_SLOT);
    header = u_stream.header(message);
    if (complete) begin
      for (int i = first; i < first + 43; i++) begin
        u_keys.send_file_word(i, 1'b0, 4'h0, 1'b0, taken);
      end
      key_cycles.delete();
      u_sink.expect_messages(message, 1);
    end
    else begin
      u_sink.expect_beat(status_beat(header, CODE_KEY_INVALID));
    end

    status_before = u_sink.received_status;
    keys_busy = 1'b1;
    fork
      begin
        logic word_taken;
        u_keys.send_file_word(complete ? first + 43 : first, 1'b0, 4'h0, 1'b0, word_taken);
        for (int i = first + 1; i < first + 44 && !complete && word_taken; i++) begin
          u_keys.send_file_word(i, 1'b0, 4'h0, 1'b0, word_taken);
        end
        keys_busy = 1'b0;
      end
    join_none
    waited = 0;
    while (!(key_ready && s_axis_tready) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    start_stream_frames(message, 1);

    await_status(status_before + 1, LATE_TIMEOUT, arrived);
    if (!arrived) begin
      error("no status beat for the message");
      late_keys_reset();
    end
    else begin
      if (key_cycles.size() == 0 || key_cycles[0] != header_cycles[0]) begin
        error($sformatf("word and header not taken in one cycle (header in cycle %0d, word in cycle %0d)",
                        header_cycles[0], (key_cycles.size() > 0) ? key_cycles[0] : 0));
      end
      if (key_cycles.size() > 0) begin
        void'(key_cycles.pop_front());
      end
      check_key_wait(header_cycles[0], status_cycles[0]);
      drop_missing();
      late_follow(message);
    end
    failed = (total_errors() > errors_before);
  endtask

  // Word 0 of the new key offered `offset` cycles from the header. With `lead` set, a short frame for slot 15
  // goes just before, so the header waits behind its beats inside the block.
  task automatic late_offset(input int message, input int offset, input logic lead, output logic failed);
    int          errors_before;
    int          status_before;
    int          mine;
    logic        arrived;
    logic [63:0] offered_at;
    errors_before = total_errors();
    late_case(late_key, 1 - late_key);
    step = $sformatf("word offered %0d cycles from the header, frame %0d, %0d ahead", offset, message, lead);
    clear_handshakes();
    status_before = u_sink.received_status;
    mine = int'(lead);
    if (lead) begin
      u_sink.expect_messages(1, 1);
    end
    u_sink.expect_messages(message, 1);
    offered_at = '0;

    // The header goes in a cycle with s_axis_tready high, so it is taken in that cycle
    stream_busy = 1'b1;
    fork
      begin
        int start;
        start = restarts;
        if (lead) begin
          u_stream.send_frames(1, 1);
        end
        if (offset < 0) begin
          offered_at = cycle;
          start_key_slot(LATE_SLOT, 1'b0, 4'h0, 1'b0);
          repeat (-offset) @(negedge clk);
        end
        while (!s_axis_tready && restarts == start) begin
          @(negedge clk);
        end
        if (offset == 0) begin
          offered_at = cycle;
          start_key_slot(LATE_SLOT, 1'b0, 4'h0, 1'b0);
        end
        u_stream.send_beats(u_stream.frame_first[message], u_stream.frame_first[message]);
        if (offset > 0 && restarts == start) begin
          repeat (offset - 1) @(negedge clk);
          offered_at = cycle;
          start_key_slot(LATE_SLOT, 1'b0, 4'h0, 1'b0);
        end
        if (restarts == start) begin
          u_stream.send_beats(u_stream.frame_first[message] + 1, u_stream.frame_last[message]);
        end
        stream_busy = 1'b0;
      end
    join_none

    await_status(status_before + mine + 1, LATE_TIMEOUT, arrived);
    if (!arrived) begin
      error("no status beat for the message");
      late_keys_reset();
    end
    else begin
      if (header_cycles.size() <= mine || longint'(offered_at) - longint'(header_cycles[mine]) != offset) begin
        error($sformatf("word offered in cycle %0d, header taken in cycle %0d: not %0d cycles apart", offered_at,
                        header_cycles.size() > mine ? header_cycles[mine] : 0, offset));
      end
      else begin
        check_key_wait(header_cycles[mine], status_cycles[mine]);
      end
      drop_missing();
      late_follow(message);
    end
    failed = (total_errors() > errors_before);
  endtask

  task automatic test_late_beats();
    int          frames;
    int          errors_before;
    logic        failed;
    logic        hung;
    logic [63:0] header;

    bring_up(1'b1);
    stop_early = 1'b0;
    watching = 1'b1;
    u_stream.gap_percent = 0;
    u_sink.stall_percent = 0;
    u_keys.gap_percent = 0;

    // Slot 3 reloaded while its message waits: behind three frames every kind of message, behind the long
    // one alone an OCB encryption and a COLM0 decryption
    step = "keys";
    late_case(0, 0);
    if (u_stream.frame_count != LATE_FIRST + 4) begin
      fail_now($sformatf("%s holds %0d frames, want %0d", late_files[0], u_stream.frame_count, LATE_FIRST + 4));
    end
    load_keys();
    late_key = 0;
    for (int ahead = LATE_QUEUE; ahead >= 1; ahead -= 2) begin
      for (int message = LATE_FIRST; message < LATE_FIRST + 4; message += (ahead == 1) ? 3 : 1) begin
        late_reload(message, ahead, failed);
        count_case(failed, $sformatf("%0d ahead, frame %0d", ahead, message));
      end
    end
    report_group("key reload behind a queue");

    for (int complete = 0; complete < 2; complete++) begin
      late_meeting(complete ? LATE_FIRST + 2 : LATE_FIRST, 1'(complete), failed);
      count_case(failed, $sformatf("word %0d", complete ? 43 : 0));
    end
    report_group("key word with the header");

    for (int lead = 0; lead < 2; lead++) begin
      for (int offset = lead ? 0 : -1; offset <= 2; offset++) begin
        late_offset(LATE_FIRST + 1 + offset, offset, 1'(lead), failed);
        count_case(failed, $sformatf("offset %0d, %0d ahead", offset, lead));
      end
    end
    report_group("key word next to the header");
    watching = 1'b0;

    // Tag section held back, decryptions only
    step = "tag held back";
    load_case("late_sections");
    load_keys();
    frames = 0;
    while (frames < u_stream.frame_count && header_decrypt(u_stream.header(frames))) begin
      frames++;
    end
    for (int mode = 0; mode < 2; mode++) begin
      for (int f = 0; f < frames; f++) begin
        header = u_stream.header(f);
        if (int'(header[4]) == mode) begin
          errors_before = total_errors();
          late_message(f, u_stream.frame_last[f] - u_stream.frame_first[f] - 1, LATE_TAG_PAUSE, hung);
          if (hung) begin
            load_keys();
          end
          count_case(total_errors() > errors_before,
                     $sformatf("ad %0d, message %0d, release %0d", header[23:8], header[55:24], header[6]));
        end
      end
      report_group(mode ? "COLM0 tag after a pause" : "OCB tag after a pause");
    end

    // Nonce held back, after the header and between its two beats
    for (int held = 1; held <= 2; held++) begin
      step = (held == 1) ? "nonce held back" : "second nonce beat held back";
      for (int pause = 90; pause <= 300; pause += (held == 1) ? 7 : 14) begin
        for (int f = frames; f < u_stream.frame_count; f++) begin
          errors_before = total_errors();
          late_message(f, held, pause, hung);
          if (hung) begin
            load_keys();
          end
          count_case(total_errors() > errors_before, $sformatf("frame %0d, pause %0d", f, pause));
        end
      end
      report_group((held == 1) ? "pause after the header" : "pause between the nonce beats");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------
  localparam int SHIFT_DEPTH = 2048;
  localparam int SEGMENTS    = 4;

  logic [15:0] shift_in [SEGMENTS][SHIFT_DEPTH];
  logic [15:0] shift_out [SEGMENTS][SHIFT_DEPTH];
  logic [63:0] scan_state = 64'h1;

  // Clocks stop high right after a common rising edge of clk and lite_clk. One scan_clk pulse with scan_en low
  // ends the test-entry clear.
  task automatic test_entry();
    @(posedge lite_clk);
    clocks_running = 1'b0;
    u_sink.hold = 1'b1;
    #(2.0);
    scan_in = '0;
    scan_mode = 1'b1;
    u_keys.forget();
    #(5.0);
    scan_clk = 1'b1;
    #(10.0);
    scan_clk = 1'b0;
    #(5.0);
  endtask

  task automatic enter_test_mode();
    test_entry();
    scan_en = 1'b1;
    #(5.0);
  endtask

  // scan_in holds shift_in[t] from 3 ns before rising edge t of scan_clk to 17 ns after it, so the falling-edge
  // groups (10 and about 12.5 ns) take the same bit as the rising-edge groups. scan_out is sampled 9 ns after
  // the rising edge, away from every group edge.
  task automatic shift(input int segment, input int count);
    logic [63:0] value;
    value = random_next(scan_state);
    scan_in = value[15:0];
    #(5.0);
    for (int t = 0; t < count; t++) begin
      shift_in[segment][t] = scan_in;
      scan_clk = 1'b1;
      #(9.0);
      shift_out[segment][t] = scan_out;
      if ($isunknown(scan_out)) begin
        error($sformatf("scan_out %04h unknown at shift %0d of segment %0d", scan_out, t, segment));
      end
      #(1.0);
      scan_clk = 1'b0;
      #(7.0);
      value = random_next(scan_state);
      scan_in = value[15:0];
      #(3.0);
    end
  endtask

  // One capture edge on the functional clocks, stopped low before and high after
  task automatic capture();
    clk = 1'b0;
    lite_clk = 1'b0;
    #(5.0);
    scan_en = 1'b0;
    #(5.0);
    clk = 1'b1;
    lite_clk = 1'b1;
    #(5.0);
    scan_en = 1'b1;
    #(5.0);
  endtask

  task automatic exit_test_mode();
    clk = 1'b0;
    lite_clk = 1'b0;
    #(5.0);
    scan_en = 1'b0;
    #(5.0);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    u_stream.abort = 1'b1;
    u_keys.abort = 1'b1;
    u_lite.abort = 1'b1;
    #(5.0);
    scan_mode = 1'b0;
    #(5.0);
    clocks_running = 1'b1;
    u_lite.tick();
    apply_resets(0, 2 * (LITE_RESET_CYCLES + 2), 0, LITE_RESET_CYCLES + 2);
    u_sink.flush();
    u_sink.hold = 1'b0;
    stream_busy = 1'b0;
    keys_busy = 1'b0;
  endtask

  // A chain that toggles must return scan_in after a fixed number of shifts
  function automatic int chain_delay(input int segment, input int chain, input int count);
    logic toggled;
    logic match;
    toggled = 1'b0;
    for (int t = 1; t < count; t++) begin
      if (shift_out[segment][t][chain] != shift_out[segment][0][chain]) begin
        toggled = 1'b1;
      end
    end
    if (!toggled) begin
      return -1;
    end
    for (int d = 0; d < count - 64; d++) begin
      match = 1'b1;
      for (int t = d; t < count && match; t++) begin
        if (shift_out[segment][t][chain] != shift_in[segment][t - d][chain]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return d;
      end
    end
    return -2;
  endfunction

  task automatic check_chains(input int first_segment, input int last_segment, input int count);
    int    delay;
    int    reference;
    string summary;
    summary = "";
    for (int chain = 0; chain < 16; chain++) begin
      reference = -3;
      for (int segment = first_segment; segment <= last_segment; segment++) begin
        delay = chain_delay(segment, chain, count);
        if (delay == -2) begin
          error($sformatf("scan chain %0d does not return scan_in in segment %0d", chain, segment));
        end
        else if (reference == -3) begin
          reference = delay;
        end
        else if (delay != reference) begin
          error($sformatf("scan chain %0d shifts %0d cycles in segment %0d but %0d before", chain, delay,
                          segment, reference));
        end
      end
      summary = {summary, $sformatf(" %0d", reference)};
    end
    $display("scan chain delays (-1 for a chain that never toggled):%s", summary);
  endtask

  // One pass: a message on a key loaded with the given shares, test entry mid-message, shift, capture, shift
  task automatic scan_pass(input int pass, input int frame, input int count);
    logic [31:0] data;
    int          beats;
    u_lite.tick();
    @(posedge clk);
    #(1.0);
    seed_drivers(seed + 100);
    u_stream.gap_percent = 0;
    u_sink.stall_percent = 0;
    u_keys.gap_percent = 0;
    u_trng.gap_percent = 20;
    scan_state = random_seed(seed, 11);
    entropy_restart = 1'b1;
    entropy_seed = seed + 100;
    reset_both();
    read_register(REG_ID, data);
    if (pass == 1) begin
      u_keys.mask_state = random_seed(seed, 12);
    end
    start_key_slot(header_slot(u_stream.header(frame)), 1'b0, 4'h0, pass == 1);
    wait_keys(20000);
    beats = u_sink.received_beats;
    u_sink.expect_messages(frame, 1);
    start_stream_frames(frame, 1);
    while (u_sink.received_beats < beats + 2 && cycle < 64'd4000000) begin
      @(negedge clk);
    end
    wait_cycles(3);
    enter_test_mode();
    shift(2 * pass, count);
    capture();
    shift(2 * pass + 1, count);
    exit_test_mode();
  endtask

  task automatic test_scan();
    logic [63:0] state;
    logic [63:0] value;
    int          frame;
    int          frames;
    int          count;
    int          differences;

    bring_up(1'b1);
    load_case("vectors");
    state = random_seed(seed, 13);
    frames = (u_stream.frame_count < 24) ? u_stream.frame_count : 24;

    // scan_en alone moves nothing
    step = "scan_en without scan_mode";
    load_keys();
    scan_clock_free = 1'b1;
    u_sink.expect_messages(0, frames);
    start_stream_frames(0, frames);
    while (stream_busy || u_sink.pending() > 0) begin
      wait_cycles(random_range(state, 2, 40));
      scan_en = !scan_en;
      value = random_next(state);
      scan_in = value[15:0];
    end
    scan_en = 1'b0;
    scan_clock_free = 1'b0;
    wait_cycles(8);
    scan_clk = 1'b0;
    wait_output(1000);

    // The sustained workload keeps every state slot busy and reads round keys when test mode is entered
    load_case("workload_ocb");
    frame = 0;
    for (int f = 0; f < u_stream.frame_count; f++) begin
      if (!header_decrypt(u_stream.header(f)) &&
          header_message_length(u_stream.header(f)) > header_message_length(u_stream.header(frame))) begin
        frame = f;
      end
    end

    step = "test entry with file shares";
    count = 1000;
    scan_pass(0, frame, count);
    step = "test entry with other shares";
    scan_pass(1, frame, count);

    step = "scan_out against the shares";
    differences = 0;
    for (int segment = 0; segment < 2; segment++) begin
      for (int t = 0; t < count; t++) begin
        if (shift_out[segment][t] != shift_out[segment + 2][t]) begin
          differences++;
          if (differences <= 4) begin
            error($sformatf("scan_out %04h or %04h at shift %0d of segment %0d depends on the key shares",
                            shift_out[segment][t], shift_out[segment + 2][t], t, segment));
          end
        end
      end
    end
    check_chains(0, 3, count);

    // Capture mode with the functional clocks running
    step = "registers in capture mode";
    test_entry();
    clocks_running = 1'b1;
    wait_cycles(8);
    write_register(REG_CONTROL, 32'h5, RESPONSE_OKAY);
    check_register(REG_CONTROL, 32'hF, 32'h5, "CONTROL written in capture mode");
    check_id();
    expect_response(8'h28, 1'b0, RESPONSE_SLVERR, "read of unknown address 28 in capture mode");
    expect_response(8'h2C, 1'b1, RESPONSE_SLVERR, "write to unknown address 2C in capture mode");
    @(posedge lite_clk);
    clocks_running = 1'b0;
    #(5.0);
    exit_test_mode();

    step = "after test mode";
    check_key_valid("leaving test mode invalidates every slot");
    load_case("vectors");
    u_sink.expect_beat(status_beat(u_stream.header(0), CODE_KEY_INVALID));
    start_stream_frames(0, 1);
    wait_stream(20000);
    wait_output(20000);
    load_keys();
    play_frames(0, 4, 20000);
  endtask

  task automatic test_shift_power();
    bring_up(1'b1);
    load_case("vectors");
    load_keys();
    u_sink.expect_messages(0, 1);
    start_stream_frames(0, 1);
    wait_cycles(300);
    step = "shift workload";
    scan_state = random_seed(seed, 14);
    enter_test_mode();
    $display("FIGURE shift_window_start_ns %0.1f", $realtime);
    shift(0, 2000);
    $display("FIGURE shift_window_end_ns %0.1f", $realtime);
    check_chains(0, 0, 2000);
    exit_test_mode();
    check_key_valid("leaving test mode invalidates every slot");
  endtask

  // ---------------------------------------------------------------------------
  // Start-up measurement
  // ---------------------------------------------------------------------------
  // Run by make measure-startup, outside the sign-off runs. Each message of the +vectors files runs alone
  // after its own key load, or with +queued every frame follows the key file at once, and the cycle numbers
  // of its handshakes are printed.
  localparam int MEASURE_TIMEOUT = 20000;
  localparam int SLOT_WORDS      = 44;
  localparam int PROBE_INDEX     = 5;

  logic        measuring = 1'b0;
  logic        measure_open = 1'b0;
  logic        measure_offered = 1'b0;
  logic [63:0] measure_headers [$];
  logic [63:0] measure_words [$];
  logic [63:0] measure_offers [$];
  logic [63:0] measure_statuses [$];

  // Sampled as in the late-beat monitor
  initial begin
    forever begin
      wait (measuring);
      @(negedge clk);
      #(period_ns / 4.0);
      if (measuring && s_axis_tvalid && s_axis_tready) begin
        if (!measure_open) begin
          measure_headers.push_back(cycle);
        end
        measure_open = !s_axis_tlast;
      end
      if (measuring && key_valid && key_ready) begin
        measure_words.push_back(cycle);
      end
      if (measuring && m_axis_tvalid && m_axis_tuser && !measure_offered) begin
        measure_offers.push_back(cycle);
        measure_offered = 1'b1;
      end
      if (measuring && m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
        measure_statuses.push_back(cycle);
        measure_offered = 1'b0;
      end
    end
  end

  task automatic clear_measure();
    measure_headers.delete();
    measure_words.delete();
    measure_offers.delete();
    measure_statuses.delete();
  endtask

  // Words counts the key words taken, which only a message alone has
  task automatic check_measure(input int count, input int words);
    if (measure_headers.size() != count || measure_words.size() != words || measure_offers.size() != count
        || measure_statuses.size() != count) begin
      error($sformatf("%0d messages but %0d headers, %0d probe words, %0d offers, %0d status beats", count,
                      measure_headers.size(), measure_words.size(), measure_offers.size(),
                      measure_statuses.size()));
    end
  endtask

  // A frame of the file, its slot loaded just before it, then idle until its output is done. From the cycle
  // after its header, a word of index 5 for its slot waits at the key port. With no load in progress the
  // key store ignores it, and key_ready takes it as soon as the message no longer holds the slot.
  task automatic measure_alone(input int frame, inout logic [63:0] state);
    logic taken;
    u_keys.send_words(SLOT_WORDS * frame + 1, SLOT_WORDS * frame + SLOT_WORDS);
    clear_measure();
    wait_cycles(random_range(state, 0, 31));
    fork
      begin
        play_frames(frame, 1, MEASURE_TIMEOUT);
      end
      begin
        wait (measure_headers.size() > 0);
        @(negedge clk);
        u_keys.send_word(header_slot(u_stream.header(frame)), 6'(PROBE_INDEX), '0, '0, taken);
      end
    join
    check_measure(1, 1);
    if (total_errors() == 0) begin
      $display("MEASURE %016h header %0d word %0d offered %0d status %0d", u_stream.header(frame),
               measure_headers[0], measure_words[0], measure_offers[0], measure_statuses[0]);
    end
  endtask

  task automatic measure_queue();
    int count;
    count = u_stream.frame_count;
    load_keys();
    clear_measure();
    play_all(MEASURE_TIMEOUT * count);
    check_measure(count, 0);
    if (total_errors() == 0) begin
      for (int f = 0; f < count; f++) begin
        $display("MEASURE %016h header %0d status %0d", u_stream.header(f), measure_headers[f],
                 measure_statuses[f]);
      end
    end
  endtask

  task automatic test_startup();
    string       vectors;
    int          parts;
    logic        queued;
    logic [63:0] state;

    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("parts=%d", parts)) begin
      fail_now("test=startup needs +vectors=PREFIX and +parts=N");
    end
    queued = $test$plusargs("queued");
    state = random_seed(seed, 15);

    bring_up(1'b1);
    u_stream.gap_percent = 0;
    u_sink.stall_percent = 0;
    u_keys.gap_percent = 0;
    measuring = 1'b1;
    for (int part = 0; part < parts; part++) begin
      step = $sformatf("load part %0d", part);
      load_files($sformatf("%s_%0d", vectors, part));
      if (queued) begin
        step = $sformatf("part %0d queued", part);
        measure_queue();
      end
      else begin
        if (u_keys.word_count != SLOT_WORDS * u_stream.frame_count) begin
          fail_now($sformatf("%s_%0d: %0d key words for %0d frames", vectors, part, u_keys.word_count,
                             u_stream.frame_count));
        end
        for (int f = 0; f < u_stream.frame_count; f++) begin
          step = $sformatf("part %0d frame %0d", part, f);
          measure_alone(f, state);
        end
      end
    end
    measuring = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  function automatic real test_watchdog(input string name);
    case (name)
      "vectors":       return 3.0e6;
      "mixed":         return 6.0e6;
      "invalid":       return 3.0e6;
      "long":          return 6.0e6;
      "keys":          return 4.0e6;
      "reseed":        return 4.0e6;
      "bist":          return 8.0e6;
      "resets":        return 6.0e6;
      "workload_ocb":  return 3.0e6;
      "workload_colm": return 3.0e6;
      "scan":          return 3.0e6;
      "shift_power":   return 1.0e6;
      "late_beats":    return 6.0e6;
      "startup":       return 1.0e8;
      default:         return 0.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "vectors":       test_vectors();
      "mixed":         test_mixed();
      "invalid":       test_plain("invalid");
      "long":          test_plain("long");
      "keys":          test_keys();
      "reseed":        test_reseed();
      "bist":          test_bist();
      "resets":        test_resets();
      "workload_ocb":  test_workload("workload_ocb", "ocb");
      "workload_colm": test_workload("workload_colm", "colm");
      "scan":          test_scan();
      "shift_power":   test_shift_power();
      "late_beats":    test_late_beats();
      "startup":       test_startup();
      default:         fail_now($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // One run may name several tests, separated by commas, which follow each other from their own resets
  string tests [$];

  initial begin
    int from;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "vectors";
    end
    void'($value$plusargs("seed=%d", seed));
    seed_drivers(seed);
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (tests[t]) begin
      if (test_watchdog(tests[t]) == 0.0) begin
        fail_now($sformatf("unknown test '%s'", tests[t]));
      end
      watchdog_ns += test_watchdog(tests[t]);
    end
    foreach (tests[t]) begin
      run_test(tests[t]);
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
