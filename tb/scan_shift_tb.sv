// ---------------------------------------------------------------------------
// scan_shift_tb.sv: flush and capture through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real SCAN_PERIOD = 20.0;

  // Chain lengths, written by the simulation script from the stitched database
  `include "scan_chains.svh"

  localparam int FLUSH_CYCLES  = 2 * MAX_LENGTH;
  localparam int UNLOAD_CYCLES = MAX_LENGTH;
  localparam int CYCLES        = FLUSH_CYCLES + UNLOAD_CYCLES;

  // ---------------------------------------------------------------------------
  // Design, functional inputs held low
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;

  logic [63:0] s_axis_tdata   = '0;
  logic [7:0]  s_axis_tkeep   = '0;
  logic        s_axis_tlast   = 1'b0;
  logic        s_axis_tvalid  = 1'b0;
  logic        m_axis_tready  = 1'b0;
  logic        key_valid      = 1'b0;
  logic [3:0]  key_slot       = '0;
  logic [5:0]  key_index      = '0;
  logic [31:0] key_data_a     = '0;
  logic [31:0] key_data_b     = '0;
  logic        trng_valid     = 1'b0;
  logic [31:0] trng_data      = '0;
  logic [7:0]  s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_bready  = 1'b0;
  logic [7:0]  s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready  = 1'b0;
  logic        scan_en        = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [15:0] scan_in        = '0;

  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        key_ready;
  logic        trng_ready;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;
  logic [15:0] scan_out;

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

  // ---------------------------------------------------------------------------
  // Shift records
  // ---------------------------------------------------------------------------
  logic [CYCLES-1:0]     shifted_in   [CHAINS];
  logic [CYCLES-1:0]     shifted_out  [CHAINS];
  logic [MAX_LENGTH-1:0] data_now     [CHAINS];
  logic [MAX_LENGTH-1:0] state_now    [CHAINS];
  logic [MAX_LENGTH-1:0] data_before  [CHAINS];
  logic [MAX_LENGTH-1:0] state_before [CHAINS];
  logic [MAX_LENGTH-1:0] state_after  [CHAINS];

  // sample_flops() reads D and Q of every chain flop into data_now and state_now
  `include "scan_probes.svh"

  // Drive, strobe and scan_en times, and with a corner the SDF annotation,
  // written by the simulation script
  `include "scan_timing.svh"

  // Each group drives scan_in at its own time from the scan_clk rise of the
  // cycle whose edge samples the bit, and strobes scan_out at its own time from
  // the rise of the cycle whose edge launched it. Bits are drawn before the
  // cycles start, chain by chain, so that the seed gives the same pattern
  // whatever the times.
  task automatic drive_group(input int group, input int first, input int count, input realtime start);
    for (int cycle = first; cycle < first + count; cycle++) begin
      #(start + SCAN_PERIOD * (cycle - first) + drive_time(group) - $realtime);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        scan_in[chain] = shifted_in[chain][cycle];
      end
    end
  endtask

  task automatic strobe_group(input int group, input int first, input int count, input realtime start);
    for (int cycle = first; cycle < first + count; cycle++) begin
      #(start + SCAN_PERIOD * (cycle - first - 1) + strobe_time(group) - $realtime);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
      end
    end
  endtask

  task automatic clock_cycles(input int count, input realtime start);
    for (int cycle = 0; cycle < count; cycle++) begin
      #(start + SCAN_PERIOD * cycle - $realtime);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
  endtask

  // Time from the start of a shift to its first scan_clk rise, by which every
  // group's first drive and strobe is due
  function automatic realtime shift_lead();
    realtime lead;
    lead = 0.0;
    for (int group = 0; group < 4; group++) begin
      lead = -drive_time(group) > lead ? -drive_time(group) : lead;
      lead = SCAN_PERIOD - strobe_time(group) > lead ? SCAN_PERIOD - strobe_time(group) : lead;
    end
    return lead;
  endfunction

  // scan_clk stays low for 5 ns after the last fall, or until the last strobe
  task automatic shift(input int first, input int count);
    realtime start;
    realtime tail;
    tail = SCAN_PERIOD / 2 + 5.0;
    for (int group = 0; group < 4; group++) begin
      tail = strobe_time(group) - SCAN_PERIOD > tail ? strobe_time(group) - SCAN_PERIOD : tail;
    end
    for (int cycle = first; cycle < first + count; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain][cycle] = $urandom;
      end
    end
    start = $realtime + shift_lead();
    fork
      clock_cycles(count, start);
      drive_group(0, first, count, start);
      drive_group(1, first, count, start);
      drive_group(2, first, count, start);
      drive_group(3, first, count, start);
      strobe_group(0, first, count, start);
      strobe_group(1, first, count, start);
      strobe_group(2, first, count, start);
      strobe_group(3, first, count, start);
    join
    #(start + SCAN_PERIOD * (count - 1) + tail - $realtime);
  endtask

  // From the rise of scan_en to the start of a shift
  task automatic wait_for_shift();
    if (ENABLE_TO_SHIFT > shift_lead()) begin
      #(ENABLE_TO_SHIFT - shift_lead());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Group phases, from scan_out changes after each scan_clk edge
  // ---------------------------------------------------------------------------
  logic    shifting = 1'b0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime earliest [CHAINS];
  realtime latest   [CHAINS];

  always @(posedge scan_clk) last_rise = $realtime;
  always @(negedge scan_clk) last_fall = $realtime;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_phase
    initial begin
      earliest[chain] = SCAN_PERIOD;
      latest[chain]   = 0.0;
    end

    always @(scan_out[chain]) begin
      realtime offset;
      if (shifting) begin
        offset = $realtime - (chain / 4 < 2 ? last_rise : last_fall);
        if (offset < earliest[chain]) begin
          earliest[chain] = offset;
        end
        if (offset > latest[chain]) begin
          latest[chain] = offset;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  int failures = 0;

  initial begin
    int seed;
    int length;
    int errors;
    int captured;
    int unknown;
    bit phase_ok;
    string verdict;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Outside test mode
    #5.0;
    if (scan_out !== 16'h0000) begin
      $display("FAIL scan_out is %h with scan_mode low", scan_out);
      failures++;
    end

    // Test entry: scan_mode with clocks stopped, one scan_clk pulse, functional clocks high
    #5.0;
    scan_mode = 1'b1;
    #10.0;
    scan_clk = 1'b1;
    #10.0;
    scan_clk = 1'b0;
    #10.0;
    clk = 1'b1;
    lite_clk = 1'b1;
    #10.0;
    scan_en = 1'b1;
    wait_for_shift();

    // Flush; the last chain-length bits stay in as the load
    shifting = 1'b1;
    shift(0, FLUSH_CYCLES);
    shifting = 1'b0;

    // Capture: scan_en falls with the clocks low, one clk and lite_clk edge, scan_en rises with them high
    clk = 1'b0;
    lite_clk = 1'b0;
    if (last_fall + SHIFT_TO_ENABLE > $realtime) begin
      #(last_fall + SHIFT_TO_ENABLE - $realtime);
    end
    scan_en = 1'b0;
    #(ENABLE_TO_CAPTURE);
    sample_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state_before[chain] = state_now[chain];
      data_before[chain]  = data_now[chain];
    end
    clk = 1'b1;
    lite_clk = 1'b1;
    #(CAPTURE_TO_ENABLE);
    sample_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state_after[chain] = state_now[chain];
    end
    scan_en = 1'b1;
    wait_for_shift();

    // Unload
    shifting = 1'b1;
    shift(FLUSH_CYCLES, UNLOAD_CYCLES);
    shifting = 1'b0;

    // Leave test mode
    clk = 1'b0;
    lite_clk = 1'b0;
    #5.0;
    scan_en = 1'b0;
    #5.0;
    scan_mode = 1'b0;
    #5.0;
    if (scan_out !== 16'h0000) begin
      $display("FAIL scan_out is %h after scan_mode fell", scan_out);
      failures++;
    end

    // -------------------------------------------------------------------------
    // Verdicts
    // -------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      verdict = "";

      // Flush: each bit leaves after exactly the chain length
      errors = 0;
      for (int cycle = length; cycle < FLUSH_CYCLES; cycle++) begin
        if (shifted_out[chain][cycle] !== shifted_in[chain][cycle - length]) begin
          errors++;
        end
      end
      verdict = {verdict, $sformatf(" flush %0s", errors ? "FAIL" : "PASS")};
      failures += errors;

      // Load: the flops hold the last bits in chain order
      errors = 0;
      for (int position = 0; position < length; position++) begin
        if (state_before[chain][position] !== shifted_in[chain][FLUSH_CYCLES - 1 - position]) begin
          errors++;
        end
      end
      verdict = {verdict, $sformatf(" load %0s", errors ? "FAIL" : "PASS")};
      failures += errors;

      // Capture: one edge, so each flop holds its D or, behind a closed gate, its old state
      errors = 0;
      captured = 0;
      unknown = 0;
      for (int position = 0; position < length; position++) begin
        if (state_after[chain][position] === data_before[chain][position]) begin
          captured += state_after[chain][position] !== state_before[chain][position];
        end else if (state_after[chain][position] !== state_before[chain][position]) begin
          errors++;
        end
        unknown += state_after[chain][position] !== 1'b0 && state_after[chain][position] !== 1'b1;
      end
      verdict = {verdict, $sformatf(" capture %0s (%0d changed, %0d unknown)", errors || unknown ? "FAIL" : "PASS", captured, unknown)};
      failures += errors + unknown;

      // Unload: the captured state leaves last flop first
      errors = 0;
      for (int cycle = 0; cycle < length; cycle++) begin
        if (shifted_out[chain][FLUSH_CYCLES + cycle] !== state_after[chain][length - 1 - cycle]) begin
          errors++;
        end
      end
      verdict = {verdict, $sformatf(" unload %0s", errors ? "FAIL" : "PASS")};
      failures += errors;

      // Phase: scan_out changes inside its group's window after the group's scan_clk edge
      phase_ok = earliest[chain] >= phase_earliest(chain / 4) && latest[chain] <= phase_latest(chain / 4);
      verdict = {verdict, $sformatf(" phase %0s (%.2f to %.2f ns after the %0s edge)", phase_ok ? "PASS" : "FAIL",
                                     earliest[chain], latest[chain], chain < 8 ? "rising" : "falling")};
      failures += !phase_ok;

      $display("chain %2d group %0d length %3d:%0s", chain, chain / 4, length, verdict);
    end

    $display("SCAN SHIFT %0s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
