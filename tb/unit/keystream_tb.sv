// ---------------------------------------------------------------------------
// keystream_tb.sv: seeding, reseeding and output of the keystream unit
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module keystream_tb;

  import coorg_aead_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 trng_valid = 1'b0;
  logic                 trng_ready;
  logic [31:0]          trng_data = '0;
  logic                 reseed_request = 1'b0;
  logic [15:0]          reseed_interval = '0;
  logic                 bist_active = 1'b0;
  logic [LANES*18-1:0]  rnd_sbox;
  logic [LANES*2-1:0]   rnd_entry;
  logic [31:0]          rnd_spare;
  logic                 rnd_ready;
  logic [15:0]          reseed_count;

  int                   errors = 0;
  int                   checked_words = 0;

  always #3.65 clk = ~clk;

  keystream u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .trng_valid      (trng_valid),
    .trng_ready      (trng_ready),
    .trng_data       (trng_data),
    .reseed_request  (reseed_request),
    .reseed_interval (reseed_interval),
    .bist_active     (bist_active),
    .rnd_sbox        (rnd_sbox),
    .rnd_entry       (rnd_entry),
    .rnd_spare       (rnd_spare),
    .rnd_ready       (rnd_ready),
    .reseed_count    (reseed_count)
  );

  // ---------------------------------------------------------------------------
  // Reference generators
  // ---------------------------------------------------------------------------
  // Seeding k goes to generator k mod 4 with the five words it took, first
  // word deepest: key s1..s80 and IV s94..s173 hold the last 160 bits shifted in.
  logic [287:0] model [4];
  logic [31:0]  words [$];

  function automatic logic [287:0] model_step(input logic [287:0] s, output logic [63:0] z);
    logic t1;
    logic t2;
    logic t3;
    for (int k = 0; k < 64; k++) begin
      t1   = s[65] ^ s[92];
      t2   = s[161] ^ s[176];
      t3   = s[242] ^ s[287];
      z[k] = t1 ^ t2 ^ t3;
      t1   = t1 ^ (s[90] & s[91]) ^ s[170];
      t2   = t2 ^ (s[174] & s[175]) ^ s[263];
      t3   = t3 ^ (s[285] & s[286]) ^ s[68];
      s    = {s[286:177], t2, s[175:93], t1, s[91:0], t3};
    end
    return s;
  endfunction

  function automatic logic [287:0] model_seed(input int seeding);
    logic [159:0] seed;
    logic [287:0] s;
    logic [63:0]  discard;
    seed = {words[5*seeding], words[5*seeding+1], words[5*seeding+2], words[5*seeding+3], words[5*seeding+4]};
    s = '0;
    s[79:0]    = seed[79:0];
    s[172:93]  = seed[159:80];
    s[287:285] = 3'b111;
    for (int cycle = 0; cycle < 18; cycle++) begin
      s = model_step(s, discard);
    end
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Entropy port monitor
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && trng_valid && trng_ready) begin
      words.push_back(trng_data);
      if (words.size() > 5*(int'(reseed_count) + 1)) begin
        $error("word %0d taken before seeding %0d finished", words.size(), reseed_count);
        errors++;
      end
      if (words.size() % 5 == 0) begin
        model[(words.size()/5 - 1) % 4] = model_seed(words.size()/5 - 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  // The output register loads at every edge with rnd_ready set after it and
  // BIST idle before it. Group j comes from generator j, or from generator 3
  // while generator j is the spare.
  logic        bist_at_edge;
  int          count_at_edge;
  logic [191:0] previous_output;

  always @(posedge clk) begin
    bist_at_edge  = bist_active;
    count_at_edge = int'(reseed_count);
  end

  always @(negedge clk) begin
    logic [191:0] observed;
    logic [191:0] expected;
    logic [63:0]  group_word;
    int           spare;
    observed = {rnd_spare, rnd_entry, rnd_sbox};
    if (rst_n && !rnd_ready && words.size() < 15 && observed !== '0) begin
      $error("randomness before the first seeding finished");
      errors++;
    end
    if (rst_n && rnd_ready) begin
      if (words.size() < 15) begin
        $error("rnd_ready with only %0d words taken", words.size());
        errors++;
      end
      spare = count_at_edge % 4;
      if (!bist_at_edge) begin
        for (int group = 0; group < 3; group++) begin
          int generator;
          generator = (spare == group) ? 3 : group;
          void'(model_step(model[generator], group_word));
          expected[64*group +: 64] = group_word;
        end
        for (int generator = 0; generator < 4; generator++) begin
          if (generator != spare) begin
            model[generator] = model_step(model[generator], group_word);
          end
        end
        if (observed !== expected) begin
          $error("output %h, expected %h (reseeds %0d)", observed, expected, count_at_edge);
          errors++;
        end
        checked_words++;
      end else if (observed !== previous_output) begin
        $error("output changed while BIST runs");
        errors++;
      end
    end
    previous_output = observed;
  end

  // ---------------------------------------------------------------------------
  // TRNG source
  // ---------------------------------------------------------------------------
  task automatic offer_words(input int count, input int gap_percent);
    for (int word = 0; word < count; word++) begin
      while (($urandom % 100) < gap_percent) begin
        @(negedge clk);
      end
      @(negedge clk);
      trng_valid = 1'b1;
      trng_data  = $urandom;
      while (!trng_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      trng_valid = 1'b0;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int start_count;

    wait_cycles(3);
    rst_n = 1'b1;

    // Stalled TRNG: nothing may become ready
    wait_cycles(300);
    if (rnd_ready || !trng_ready) begin
      $error("stalled TRNG: rnd_ready %b trng_ready %b", rnd_ready, trng_ready);
      errors++;
    end

    // Fourteen words with gaps, then a long stall, then the last word
    offer_words(14, 60);
    wait_cycles(200);
    if (rnd_ready) begin
      $error("rnd_ready after 14 words");
      errors++;
    end
    offer_words(1, 0);
    for (int cycle = 0; cycle < 40 && !rnd_ready; cycle++) begin
      wait_cycles(1);
    end
    if (!rnd_ready || reseed_count != 16'd3) begin
      $error("not ready after 15 words: rnd_ready %b reseeds %0d", rnd_ready, reseed_count);
      errors++;
    end
    wait_cycles(100);

    // BIST pause
    bist_active = 1'b1;
    wait_cycles(20);
    bist_active = 1'b0;
    wait_cycles(20);

    // Requested reseed with the TRNG stalled at first: no stall of the output
    @(negedge clk);
    reseed_request = 1'b1;
    @(negedge clk);
    reseed_request = 1'b0;
    wait_cycles(150);
    if (!trng_ready || !rnd_ready) begin
      $error("reseed: trng_ready %b rnd_ready %b", trng_ready, rnd_ready);
      errors++;
    end
    offer_words(5, 50);
    wait_cycles(40);
    if (reseed_count != 16'd4) begin
      $error("reseed count %0d after a requested reseed, expected 4", reseed_count);
      errors++;
    end

    // Automatic reseeds every 256 cycles, served at once
    reseed_interval = 16'd1;
    start_count = int'(reseed_count);
    fork
      begin
        offer_words(20, 0);
      end
      begin
        wait_cycles(2000);
      end
    join_any
    disable fork;
    reseed_interval = 16'd0;
    wait_cycles(60);
    if (int'(reseed_count) != start_count + 4) begin
      $error("automatic reseeds: %0d, expected %0d", int'(reseed_count) - start_count, 4);
      errors++;
    end
    wait_cycles(600);
    if (trng_ready) begin
      $error("reseed started with the interval off");
      errors++;
    end

    // Core reset while the output holds a word
    if ({rnd_spare, rnd_entry, rnd_sbox} === '0) begin
      $error("output is zero before the core reset, which shows nothing");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if ({rnd_spare, rnd_entry, rnd_sbox} !== '0 || rnd_ready) begin
      $error("core reset: output %h, rnd_ready %b", {rnd_spare, rnd_entry, rnd_sbox}, rnd_ready);
      errors++;
    end
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(20);
    if ({rnd_spare, rnd_entry, rnd_sbox} !== '0 || rnd_ready) begin
      $error("after the core reset: output %h, rnd_ready %b", {rnd_spare, rnd_entry, rnd_sbox}, rnd_ready);
      errors++;
    end

    if (checked_words < 1000) begin
      $error("only %0d output words checked", checked_words);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "keystream_tb: FAIL, %0d errors", errors);
    end
    $display("keystream_tb: PASS, %0d output words checked, %0d words taken", checked_words, words.size());
    $finish;
  end

endmodule
