// ---------------------------------------------------------------------------
// block_sequencer_tb.sv: unit testbench for the block sequencer
// ---------------------------------------------------------------------------
module block_sequencer_tb;
  timeunit 1ns;
  timeprecision 100ps;

  import coorg_aead_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // Round datapath stand-in: a slot is busy for ten rounds of eight cycles,
  // the result leaves a few cycles later through the collect register.
  localparam int SLOT_CYCLES    = 80;
  localparam int ACCEPT_SPACING = 20;
  localparam int ENTRY_LIMIT    = 100000;

  string case_name;
  string case_folder;
  int    result_latency;
  int    output_stall;
  int    output_hold;
  int    block_spacing;
  int    timeout_cycles;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [31:0]  rnd_spare;
  logic         rnd_ready;
  logic [15:0]  slot_valid;
  logic         engine_idle;
  logic         message_done_event;
  logic         tag_mismatch_event;
  logic         error_event;
  logic         message_valid;
  logic         message_ready;
  logic [63:0]  message_header;
  logic [5:0]   nonce_bottom;
  logic         message_framing_valid;
  logic         message_framing_ready;
  logic         message_framing_error;
  logic [7:0]   ibuf_blocks_written;
  logic         ibuf_read;
  logic [6:0]   ibuf_block;
  logic         ibuf_word;
  logic [63:0]  ibuf_data_a;
  logic [63:0]  ibuf_data_b;
  logic         ibuf_blocks_freed;
  logic         obuf_write;
  logic [6:0]   obuf_block;
  logic         obuf_word;
  logic [63:0]  obuf_data_a;
  logic [63:0]  obuf_data_b;
  logic         out_command_valid;
  logic         out_command_ready;
  logic [15:0]  out_command;
  logic [7:0]   obuf_blocks_read;
  logic         slot_release;
  logic [3:0]   slot_release_index;
  logic         call_valid;
  logic         call_ready;
  logic         call_decrypt;
  logic [3:0]   call_key_slot;
  logic [3:0]   call_tag;
  logic [127:0] call_in_a;
  logic [127:0] call_in_b;
  logic         result_valid;
  logic [3:0]   result_tag;
  logic [127:0] result_a;
  logic [127:0] result_b;
  logic         result_early_valid;
  logic [3:0]   result_early_tag;
  logic [3:0]   bist_fail;

  block_sequencer u_dut (
    .clk                   (clk),
    .macro_clk             (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .rnd_spare             (rnd_spare),
    .rnd_ready             (rnd_ready),
    .slot_valid            (slot_valid),
    .bist_active           (1'b0),
    .flush                 (1'b0),
    .engine_idle           (engine_idle),
    .message_done_event    (message_done_event),
    .tag_mismatch_event    (tag_mismatch_event),
    .error_event           (error_event),
    .message_valid         (message_valid),
    .message_ready         (message_ready),
    .message_header        (message_header),
    .nonce_bottom          (nonce_bottom),
    .message_framing_valid (message_framing_valid),
    .message_framing_ready (message_framing_ready),
    .message_framing_error (message_framing_error),
    .ibuf_blocks_written   (ibuf_blocks_written),
    .ibuf_read             (ibuf_read),
    .ibuf_block            (ibuf_block),
    .ibuf_word             (ibuf_word),
    .ibuf_data_a           (ibuf_data_a),
    .ibuf_data_b           (ibuf_data_b),
    .ibuf_blocks_freed     (ibuf_blocks_freed),
    .obuf_write            (obuf_write),
    .obuf_block            (obuf_block),
    .obuf_word             (obuf_word),
    .obuf_data_a           (obuf_data_a),
    .obuf_data_b           (obuf_data_b),
    .out_command_valid     (out_command_valid),
    .out_command_ready     (out_command_ready),
    .out_command           (out_command),
    .obuf_blocks_read      (obuf_blocks_read),
    .slot_release          (slot_release),
    .slot_release_index    (slot_release_index),
    .call_valid            (call_valid),
    .call_ready            (call_ready),
    .call_decrypt          (call_decrypt),
    .call_key_slot         (call_key_slot),
    .call_tag              (call_tag),
    .call_in_a             (call_in_a),
    .call_in_b             (call_in_b),
    .result_valid          (result_valid),
    .result_tag            (result_tag),
    .result_a              (result_a),
    .result_b              (result_b),
    .result_early_valid    (result_early_valid),
    .result_early_tag      (result_early_tag),
    .bist_select           (4'd0),
    .bist_enable           (1'b0),
    .bist_write            (1'b0),
    .bist_read             (1'b0),
    .bist_address          (6'd0),
    .bist_pattern          (2'd0),
    .bist_compare          (1'b0),
    .bist_clear            (1'b0),
    .bist_fail             (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Clock, reset, randomness
  // ---------------------------------------------------------------------------

  longint cycle;

  initial begin
    clk = 1'b0;
    forever #3.65 clk = !clk;
  end

  always_ff @(posedge clk) begin
    cycle     <= cycle + 1;
    rnd_spare <= $urandom();
  end

  // ---------------------------------------------------------------------------
  // Behavioural AES-128
  // ---------------------------------------------------------------------------

  logic [7:0] sbox [256];
  logic [7:0] inverse_sbox [256];

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [7:0] gmul(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term    = left;
    for (int i = 0; i < 8; i++) begin
      if (right[i]) begin
        product ^= term;
      end
      term = xtime(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  task automatic build_sbox();
    logic [7:0] inverse;
    logic [7:0] power;
    for (int value = 0; value < 256; value++) begin
      inverse = 8'd0;
      if (value != 0) begin
        power = 8'd1;
        for (int i = 0; i < 254; i++) begin
          power = gmul(power, 8'(value));
        end
        inverse = power;
      end
      sbox[value] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                  ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
    end
    for (int value = 0; value < 256; value++) begin
      inverse_sbox[sbox[value]] = 8'(value);
    end
  endtask

  typedef logic [127:0] round_keys_t [11];

  function automatic round_keys_t expand_key(input logic [127:0] key);
    logic [31:0]  words [44];
    logic [31:0]  temp;
    logic [7:0]   round_constant;
    round_keys_t  keys;
    round_constant = 8'h01;
    for (int i = 0; i < 4; i++) begin
      words[i] = key[32*i +: 32];
    end
    for (int i = 4; i < 44; i++) begin
      temp = words[i-1];
      if (i % 4 == 0) begin
        temp = {temp[7:0], temp[31:8]};
        temp = {sbox[temp[31:24]], sbox[temp[23:16]], sbox[temp[15:8]], sbox[temp[7:0]] ^ round_constant};
        round_constant = xtime(round_constant);
      end
      words[i] = words[i-4] ^ temp;
    end
    for (int round = 0; round < 11; round++) begin
      keys[round] = {words[4*round+3], words[4*round+2], words[4*round+1], words[4*round]};
    end
    return keys;
  endfunction

  function automatic logic [127:0] sub_bytes(input logic [127:0] state, input bit inverse);
    for (int k = 0; k < 16; k++) begin
      state[8*k +: 8] = inverse ? inverse_sbox[state[8*k +: 8]] : sbox[state[8*k +: 8]];
    end
    return state;
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] state, input bit inverse);
    logic [127:0] shifted;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        if (inverse) begin
          shifted[8*(r + 4*((c + r) % 4)) +: 8] = state[8*(r + 4*c) +: 8];
        end else begin
          shifted[8*(r + 4*c) +: 8] = state[8*(r + 4*((c + r) % 4)) +: 8];
        end
      end
    end
    return shifted;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state, input bit inverse);
    logic [127:0] mixed;
    logic [7:0]   a [4];
    logic [7:0]   m [4];
    m = inverse ? '{8'h0E, 8'h0B, 8'h0D, 8'h09} : '{8'h02, 8'h03, 8'h01, 8'h01};
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        a[r] = state[8*(4*c + r) +: 8];
      end
      for (int r = 0; r < 4; r++) begin
        mixed[8*(4*c + r) +: 8] = gmul(a[r], m[0]) ^ gmul(a[(r+1)%4], m[1]) ^ gmul(a[(r+2)%4], m[2]) ^ gmul(a[(r+3)%4], m[3]);
      end
    end
    return mixed;
  endfunction

  function automatic logic [127:0] aes(input logic [127:0] block, input round_keys_t keys, input bit inverse);
    logic [127:0] state;
    if (!inverse) begin
      state = block ^ keys[0];
      for (int round = 1; round < 10; round++) begin
        state = mix_columns(shift_rows(sub_bytes(state, 0), 0), 0) ^ keys[round];
      end
      state = shift_rows(sub_bytes(state, 0), 0) ^ keys[10];
    end else begin
      state = block ^ keys[10];
      for (int round = 9; round > 0; round--) begin
        state = mix_columns(sub_bytes(shift_rows(state, 1), 1) ^ keys[round], 1);
      end
      state = sub_bytes(shift_rows(state, 1), 1) ^ keys[0];
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [75:0] key_entries [ENTRY_LIMIT];
  logic [75:0] in_entries  [ENTRY_LIMIT];
  logic [75:0] out_entries [ENTRY_LIMIT];

  round_keys_t slot_keys [16];
  int          failures;

  task automatic load_keys();
    logic [31:0] words [16][44];
    int          next_index [16];
    int          count;
    for (int slot = 0; slot < 16; slot++) begin
      next_index[slot] = -1;
      slot_valid[slot] = 1'b0;
    end
    count = int'(key_entries[0]);
    for (int n = 1; n <= count; n++) begin
      automatic int          slot  = int'(key_entries[n][75:72]);
      automatic int          index = int'(key_entries[n][71:64]);
      automatic logic [31:0] word  = key_entries[n][63:32] ^ key_entries[n][31:0];
      if (index == 0) begin
        slot_valid[slot] = 1'b0;
        next_index[slot] = 0;
      end
      if (index != next_index[slot]) begin
        slot_valid[slot] = 1'b0;
        next_index[slot] = -1;
      end else begin
        words[slot][index] = word;
        next_index[slot]   = index + 1;
        if (index == 43) begin
          slot_valid[slot] = 1'b1;
          next_index[slot] = -1;
        end
      end
    end

    // Round keys follow from the cipher key; check them against the file
    for (int slot = 0; slot < 16; slot++) begin
      if (slot_valid[slot]) begin
        slot_keys[slot] = expand_key({words[slot][3], words[slot][2], words[slot][1], words[slot][0]});
        for (int index = 0; index < 44; index++) begin
          if (slot_keys[slot][index/4][32*(index%4) +: 32] != words[slot][index]) begin
            $display("ERROR key schedule differs: slot %0d word %0d", slot, index);
            failures++;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Input framing stand-in: frames to ring blocks and descriptors
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [63:0]  header;
    bit           framing_error;
    logic [127:0] blocks [$];
  } message_t;

  message_t messages [$];

  function automatic int beats_of(input longint length);
    return int'((length + 7) / 8);
  endfunction

  function automatic logic [7:0] keep_of(input longint length, input int beat, input int beats);
    if ((beat == beats - 1) && (length % 8 != 0)) begin
      return 8'((1 << (length % 8)) - 1);
    end
    return 8'hFF;
  endfunction

  task automatic append_section(inout message_t message, input logic [63:0] words [$], input int first,
                                input longint length);
    int           beats;
    logic [127:0] block;
    beats = beats_of(length);
    for (int b = 0; b < beats; b += 2) begin
      block = '0;
      for (int k = 0; k < 16; k++) begin
        if ((longint'(b) * 8 + k) < length) begin
          block[8*k +: 8] = words[first + b + k/8][8*(k%8) +: 8];
        end
      end
      message.blocks.push_back(block);
    end
  endtask

  task automatic parse_frames();
    int count;
    int position;
    count    = int'(in_entries[0]);
    position = 1;
    while (position <= count) begin
      automatic message_t    message;
      automatic logic [63:0] words [$];
      automatic logic [7:0]  keeps [$];
      automatic logic [63:0] header = in_entries[position][63:0];
      automatic longint      ad_length = longint'(header[23:8]);
      automatic longint      message_length = longint'(header[55:24]);
      automatic bit          decrypt = header[5];
      automatic int          ad_beats = beats_of(ad_length);
      automatic int          body_beats = beats_of(message_length);
      automatic bit          ended = 0;

      // Expected tkeep of every beat of the frame
      keeps.push_back(8'hFF);
      keeps.push_back(8'hFF);
      keeps.push_back(8'hFF);
      for (int b = 0; b < ad_beats; b++) begin
        keeps.push_back(keep_of(ad_length, b, ad_beats));
      end
      for (int b = 0; b < body_beats; b++) begin
        keeps.push_back(keep_of(message_length, b, body_beats));
      end
      if (decrypt) begin
        keeps.push_back(8'hFF);
        keeps.push_back(8'hFF);
      end

      message.header        = header;
      message.framing_error = 0;
      for (int index = 0; index < keeps.size(); index++) begin
        automatic bit final_beat = index == keeps.size() - 1;
        if (ended) begin
          words.push_back(64'd0);
          continue;
        end
        words.push_back(in_entries[position][63:0]);
        if (in_entries[position][71:64] != keeps[index]) begin
          message.framing_error = 1;
        end
        if (in_entries[position][72] && !final_beat) begin
          message.framing_error = 1;
          ended = 1;
        end
        position++;
        if (final_beat && !in_entries[position-1][72]) begin
          message.framing_error = 1;
          while (!in_entries[position][72]) begin
            position++;
          end
          position++;
        end
      end

      // Ring blocks: nonce, AD, message, tag
      append_section(message, words, 1, 16);
      append_section(message, words, 3, ad_length);
      append_section(message, words, 3 + ad_beats, message_length);
      if (decrypt) begin
        append_section(message, words, 3 + ad_beats + body_beats, 16);
      end
      messages.push_back(message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Input ring and descriptor FIFOs
  // ---------------------------------------------------------------------------

  logic [63:0] ibuf_a [256];
  logic [63:0] ibuf_b [256];
  logic [7:0]  ibuf_freed_count;
  logic [63:0] descriptor_fifo [$];
  bit          framing_fifo [$];
  logic [5:0]  bottom_fifo [$];
  logic        read_pending;
  logic [7:0]  read_address;

  // FIFO heads follow each clock edge after a short delay, since a net driven
  // from a queue would not be re-evaluated when the queue changes
  always begin
    @(clk);
    #0.5;
    message_valid         = descriptor_fifo.size() != 0;
    message_header        = (descriptor_fifo.size() != 0) ? descriptor_fifo[0] : 64'd0;
    message_framing_valid = framing_fifo.size() != 0;
    message_framing_error = (framing_fifo.size() != 0) ? framing_fifo[0] : 1'b0;
    out_command_ready     = command_fifo.size() < 4;
    nonce_bottom          = (bottom_fifo.size() != 0) ? bottom_fifo[0] : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (message_valid && message_ready) begin
      void'(descriptor_fifo.pop_front());
    end
    if (message_framing_valid && message_framing_ready) begin
      void'(framing_fifo.pop_front());
    end
    if (slot_release) begin
      void'(bottom_fifo.pop_front());
    end
    if (ibuf_blocks_freed) begin
      ibuf_freed_count <= ibuf_freed_count + 8'd1;
    end

    // Two-cycle read: request, macro, capture register
    read_pending <= ibuf_read;
    read_address <= {ibuf_block, ibuf_word};
    if (read_pending) begin
      ibuf_data_a <= ibuf_a[read_address];
      ibuf_data_b <= ibuf_b[read_address];
    end
  end

  // Writes with entry masking, one block every block_spacing cycles at most;
  // the writer moves on falling edges so that it never races the device
  task automatic write_messages();
    foreach (messages[m]) begin
      while (descriptor_fifo.size() >= 2) begin
        @(negedge clk);
      end
      descriptor_fifo.push_back(messages[m].header);
      foreach (messages[m].blocks[b]) begin
        while (8'(ibuf_blocks_written - ibuf_freed_count) >= 8'd128) begin
          @(negedge clk);
        end
        repeat (block_spacing) @(negedge clk);
        for (int word = 0; word < 2; word++) begin
          automatic logic [63:0] mask = {$urandom(), $urandom()};
          ibuf_a[{ibuf_blocks_written[6:0], word[0]}] = messages[m].blocks[b][64*word +: 64] ^ mask;
          ibuf_b[{ibuf_blocks_written[6:0], word[0]}] = mask;
        end
        ibuf_blocks_written = ibuf_blocks_written + 8'd1;

        // Nonce bottom bits in the clear, one entry per frame
        if (b == 0) begin
          bottom_fifo.push_back(messages[m].blocks[0][93:88]);
          if (bottom_fifo.size() > 4) begin
            $display("ERROR nonce bottom FIFO overrun at cycle %0d", cycle);
            failures++;
          end
        end
      end
      while (framing_fifo.size() >= 2) begin
        @(negedge clk);
      end
      framing_fifo.push_back(messages[m].framing_error);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Round datapath stand-in
  // ---------------------------------------------------------------------------

  typedef struct {
    longint       accept;
    logic [3:0]   tag;
    logic [127:0] value;
  } call_t;

  call_t        in_flight [$];
  longint       accept_times [$];
  longint       last_accept;
  int           valid_age;
  logic [127:0] held_a;
  logic [127:0] held_b;
  logic [3:0]   held_key_slot;
  logic         held_decrypt;

  // Slots still busy in the coming cycle
  function automatic int busy_slots();
    int busy;
    busy = 0;
    foreach (in_flight[i]) begin
      if (cycle + 1 < in_flight[i].accept + SLOT_CYCLES) begin
        busy++;
      end
    end
    return busy;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      call_ready         <= 1'b0;
      result_valid       <= 1'b0;
      result_early_valid <= 1'b0;
      valid_age          <= 0;
      last_accept        <= -1000;
    end else begin
      // The payload must not move while a call is offered
      if (call_valid && (valid_age > 0)) begin
        if ((call_in_a != held_a) || (call_in_b != held_b) || (call_key_slot != held_key_slot) || (call_decrypt != held_decrypt)) begin
          $display("ERROR call payload changed while valid at cycle %0d", cycle);
          failures++;
        end
      end
      held_a        <= call_in_a;
      held_b        <= call_in_b;
      held_key_slot <= call_key_slot;
      held_decrypt  <= call_decrypt;

      if (call_valid && call_ready) begin
        automatic call_t call;
        if (!slot_valid[call_key_slot]) begin
          $display("ERROR call on invalid key slot %0d", call_key_slot);
          failures++;
        end
        call.accept = cycle;
        call.tag    = call_tag;
        call.value  = aes(call_in_a ^ call_in_b, slot_keys[call_key_slot], call_decrypt);
        in_flight.push_back(call);
        accept_times.push_back(cycle);
        last_accept <= cycle;
        valid_age   <= 0;
      end else begin
        valid_age <= call_valid ? valid_age + 1 : 0;
      end

      // Ready after the key look-ahead, at the slot rotation, with a free slot
      call_ready <= call_valid && !(call_valid && call_ready) && (valid_age >= 3)
                 && (cycle + 1 >= last_accept + ACCEPT_SPACING) && (busy_slots() < 4);

      // Results in order, the early flag four cycles ahead
      result_early_valid <= 1'b0;
      result_valid       <= 1'b0;
      foreach (in_flight[i]) begin
        if (cycle + 1 == in_flight[i].accept + result_latency - 4) begin
          result_early_valid <= 1'b1;
          result_early_tag   <= in_flight[i].tag;
        end
      end
      if ((in_flight.size() != 0) && (cycle + 1 == in_flight[0].accept + result_latency)) begin
        automatic logic [127:0] mask = {$urandom(), $urandom(), $urandom(), $urandom()};
        result_valid <= 1'b1;
        result_tag   <= in_flight[0].tag;
        result_a     <= in_flight[0].value ^ mask;
        result_b     <= mask;
        void'(in_flight.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output ring and stream stand-in
  // ---------------------------------------------------------------------------

  logic [63:0] obuf_a [256];
  logic [63:0] obuf_b [256];
  logic [15:0] command_fifo [$];
  logic [75:0] produced [$];
  logic [7:0]  obuf_written_count;
  int          stall_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obuf_blocks_read   <= '0;
      obuf_written_count <= '0;
      stall_counter      <= 0;
    end else begin
      if (obuf_write) begin
        obuf_a[{obuf_block, obuf_word}] <= obuf_data_a;
        obuf_b[{obuf_block, obuf_word}] <= obuf_data_b;
        if (obuf_word) begin
          obuf_written_count <= obuf_written_count + 8'd1;
          if (8'(obuf_written_count - obuf_blocks_read) >= 8'd128) begin
            $display("ERROR output ring overrun at cycle %0d", cycle);
            failures++;
          end
        end
      end
      if (out_command_valid && out_command_ready) begin
        command_fifo.push_back(out_command);
      end

      // One command per visit; the stall setting spaces them out, the hold
      // setting keeps the stream stopped from the start
      if ((stall_counter != 0) || (cycle < output_hold)) begin
        stall_counter <= (stall_counter != 0) ? stall_counter - 1 : 0;
      end else if (command_fifo.size() != 0) begin
        automatic logic [15:0] command = command_fifo.pop_front();
        stall_counter <= output_stall;
        if (command[15:14] == OUT_STATUS) begin
          produced.push_back({4'b0011, 8'hFF, 49'd0, command[13:7], 1'b0, command[6:0]});
        end else begin
          automatic logic [127:0] block = {obuf_a[{obuf_blocks_read[6:0], 1'b1}] ^ obuf_b[{obuf_blocks_read[6:0], 1'b1}],
                                           obuf_a[{obuf_blocks_read[6:0], 1'b0}] ^ obuf_b[{obuf_blocks_read[6:0], 1'b0}]};
          automatic int count = int'(command[4:0]);
          if (command[15:14] == OUT_DATA) begin
            for (int beat = 0; beat < (count + 7) / 8; beat++) begin
              automatic int          bytes = (count - 8 * beat >= 8) ? 8 : count - 8 * beat;
              automatic logic [7:0]  keep  = 8'((1 << bytes) - 1);
              automatic logic [63:0] data  = block[64*beat +: 64];
              for (int k = bytes; k < 8; k++) begin
                data[8*k +: 8] = 8'd0;
              end
              produced.push_back({4'b0000, keep, data});
            end
          end
          obuf_blocks_read <= obuf_blocks_read + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result spacing the sequencer relies on
  // ---------------------------------------------------------------------------

  // A result must not arrive while the previous one is still handled, and a
  // post mask must not replace one still in use in the capture register.
  always_ff @(posedge clk) begin
    if (rst_n && result_valid && u_dut.u_control.handler_active) begin
      $display("ERROR result at cycle %0d while the previous one is handled", cycle);
      failures++;
    end
    if (rst_n && u_dut.u_control.post_read_request && u_dut.u_control.handler_active && u_dut.u_control.post_in_use) begin
      $display("ERROR post mask read at cycle %0d while the previous one is in use", cycle);
      failures++;
    end
  end

  // ---------------------------------------------------------------------------
  // Steady-state block interval
  // ---------------------------------------------------------------------------

  task automatic report_interval();
    int   calls;
    int   first;
    int   last;
    real  interval;
    calls = accept_times.size();
    if ((messages.size() != 1) || (calls < 60)) begin
      return;
    end
    first    = 20;
    last     = calls - 20;
    interval = real'(accept_times[last] - accept_times[first]) / real'(last - first);
    if (messages[0].header[4]) begin
      $display("FIGURE colm_cycles_per_block %0.2f", 2.0 * interval);
      if (2.0 * interval > 40.5) begin
        $display("ERROR COLM0 block interval %0.2f cycles, above 40", 2.0 * interval);
        failures++;
      end
    end else begin
      $display("FIGURE ocb_cycles_per_block %0.2f", interval);
      if (interval > 20.5) begin
        $display("ERROR OCB block interval %0.2f cycles, above 20", interval);
        failures++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  initial begin
    int expected_count;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "vectors";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("latency=%d", result_latency)) begin
      result_latency = 84;
    end
    if (!$value$plusargs("stall=%d", output_stall)) begin
      output_stall = 0;
    end
    if (!$value$plusargs("hold=%d", output_hold)) begin
      output_hold = 0;
    end
    if (!$value$plusargs("spacing=%d", block_spacing)) begin
      block_spacing = 8;
    end
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 400000;
    end

    failures            = 0;
    cycle               = 0;
    rst_n               = 1'b0;
    rnd_ready           = 1'b0;
    ibuf_blocks_written = '0;
    ibuf_freed_count    = '0;
    read_pending        = 1'b0;
    build_sbox();

    // FIPS-197 Appendix C.1
    begin
      automatic round_keys_t keys = expand_key(128'h0f0e0d0c0b0a09080706050403020100);
      automatic logic [127:0] plain  = 128'hffeeddccbbaa99887766554433221100;
      automatic logic [127:0] cipher = 128'h5ac5b47080b7cdd830047b6ad8e0c469;
      if ((aes(plain, keys, 0) != cipher) || (aes(cipher, keys, 1) != plain)) begin
        $display("ERROR behavioural AES fails FIPS-197 C.1");
        failures++;
      end
    end

    $readmemh({case_folder, "/", case_name, ".key.hex"}, key_entries);
    $readmemh({case_folder, "/", case_name, ".in.hex"}, in_entries);
    $readmemh({case_folder, "/", case_name, ".out.hex"}, out_entries);
    load_keys();
    parse_frames();
    expected_count = int'(out_entries[0]);

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    rnd_ready = 1'b1;

    fork
      write_messages();
    join_none

    while ((produced.size() < expected_count) && (cycle < timeout_cycles)) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    // Beats against the model
    if (produced.size() != expected_count) begin
      $display("ERROR %0d output beats, expected %0d", produced.size(), expected_count);
      failures++;
    end
    for (int n = 0; n < expected_count && n < produced.size(); n++) begin
      if (produced[n] != out_entries[n+1]) begin
        if (failures < 20) begin
          $display("ERROR beat %0d: %019h, expected %019h", n, produced[n], out_entries[n+1]);
        end
        failures++;
      end
    end
    if (!engine_idle) begin
      $display("ERROR engine not idle at the end");
      failures++;
    end

    report_interval();
    $display("case %s: %0d messages, %0d beats, %0d calls, %0d cycles", case_name, messages.size(),
             expected_count, accept_times.size(), cycle);
    if (failures == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d errors", case_name, failures);
    end
    $finish;
  end

endmodule
