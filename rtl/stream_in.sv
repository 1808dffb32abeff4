// ---------------------------------------------------------------------------
// stream_in.sv: s_axis framing, entry masking and input ring writes
// ---------------------------------------------------------------------------
module stream_in
  import coorg_aead_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Message stream
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Randomness and mode
  input  logic [15:0] rnd_entry,
  input  logic        rnd_ready,
  input  logic        port_enable,
  input  logic        bist_active,
  input  logic        flush_buffers,

  // Descriptors
  output logic        message_valid,
  input  logic        message_ready,
  output logic [63:0] message_header,
  output logic        message_framing_valid,
  input  logic        message_framing_ready,
  output logic        message_framing_error,

  // Input ring
  output logic [7:0]  ibuf_blocks_written,
  output logic        idle,
  output logic [5:0]  nonce_bottom,
  input  logic        ibuf_blocks_freed,
  output logic        write_request,
  input  logic        write_grant,
  output logic [7:0]  write_address,
  output logic [63:0] write_data_a,
  output logic [63:0] write_data_b,

  // Key slot use
  input  logic        slot_release,
  input  logic [3:0]  slot_release_index,
  output logic [15:0] slot_in_use
);

  localparam logic [2:0] SECTION_HEADER  = 3'd0;
  localparam logic [2:0] SECTION_NONCE   = 3'd1;
  localparam logic [2:0] SECTION_AD      = 3'd2;
  localparam logic [2:0] SECTION_MESSAGE = 3'd3;
  localparam logic [2:0] SECTION_TAG     = 3'd4;
  localparam logic [2:0] SECTION_DONE    = 3'd5;
  localparam logic [2:0] SECTION_DISCARD = 3'd6;

  function automatic logic [7:0] low_bytes(input logic [2:0] count);
    logic [7:0] keep;
    for (int i = 0; i < 8; i++) begin
      keep[i] = 3'(i) < count;
    end
    return keep;
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[8*i +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register pair
  // ---------------------------------------------------------------------------

  logic [1:0]       entry_valid;
  logic [1:0][63:0] entry_data;
  logic [1:0][7:0]  entry_keep;
  logic [1:0]       entry_last;
  logic [1:0]       entry_header;
  logic [1:0]       entry_clk;
  logic             port_header;
  logic             write_entry;
  logic             read_entry;
  logic [1:0]       entries_claimed;
  logic             ready_next;

  logic             beat_valid;
  logic [63:0]      beat_data;
  logic [7:0]       beat_keep;
  logic             beat_last;
  logic             beat_take;

  // The port registers load on every cycle with tready high, so the data pins
  // go straight to flop inputs and only tvalid reaches the valid flags.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (s_axis_tready && (write_entry == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        header;

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        data   <= '0;
        keep   <= '0;
        last   <= 1'b0;
        header <= 1'b0;
      end else begin
        data   <= s_axis_tdata;
        keep   <= s_axis_tkeep;
        last   <= s_axis_tlast;
        header <= port_header;
      end
    end

    assign entry_data[entry]   = data;
    assign entry_keep[entry]   = keep;
    assign entry_last[entry]   = last;
    assign entry_header[entry] = header;
  end

  // Every frame ends with tlast, including one cut short or one discarded
  // for running long, so the beat after a tlast beat is always a header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_header <= 1'b1;
    end else if (flush_buffers) begin
      port_header <= 1'b1;
    end else if (s_axis_tready && s_axis_tvalid) begin
      port_header <= s_axis_tlast;
    end
  end

  assign beat_valid = entry_valid[read_entry];
  assign beat_data  = entry_data[read_entry];
  assign beat_keep  = entry_keep[read_entry];
  assign beat_last  = entry_last[read_entry];

  // Worst case occupancy next cycle, counting a beat on every open cycle
  assign entries_claimed = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(s_axis_tready) - 2'(beat_take);

  assign ready_next = port_enable && rnd_ready && !bist_active && !flush_buffers && (entries_claimed < 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_entry   <= 1'b0;
      read_entry    <= 1'b0;
      s_axis_tready <= 1'b0;
    end else if (flush_buffers) begin
      entry_valid   <= '0;
      write_entry   <= 1'b0;
      read_entry    <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (beat_take) begin
        entry_valid[read_entry] <= 1'b0;
        read_entry              <= !read_entry;
      end

      if (s_axis_tready) begin
        entry_valid[write_entry] <= s_axis_tvalid;
        write_entry              <= write_entry ^ s_axis_tvalid;
      end

      s_axis_tready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry mask collection
  // ---------------------------------------------------------------------------

  logic [63:0] mask;
  logic [2:0]  mask_count;
  logic        mask_full;
  logic        mask_used;
  logic        mask_shift;
  logic        mask_clk;

  assign mask_full  = mask_count[2];
  assign mask_shift = rnd_ready && (!mask_full || mask_used);

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_shift),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= {rnd_entry, mask[63:16]};
    end
  end

  // A mask is whole after four shifts, so bits left from the mask just used
  // have been pushed out before the next beat can take it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_count <= '0;
    end else if (mask_used && rnd_ready) begin
      mask_count <= 3'd1;
    end else if (mask_used) begin
      mask_count <= 3'd0;
    end else if (mask_shift) begin
      mask_count <= mask_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame fields
  // ---------------------------------------------------------------------------

  logic        header_accept;
  logic        frame_clk;
  logic        frame_decrypt;
  logic        ad_present;
  logic        message_present;
  logic [15:0] ad_length;
  logic [31:0] message_length;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_decrypt   <= 1'b0;
      ad_present      <= 1'b0;
      message_present <= 1'b0;
      ad_length       <= '0;
      message_length  <= '0;
    end else begin
      frame_decrypt   <= beat_data[5];
      ad_present      <= |beat_data[23:8];
      message_present <= |beat_data[55:24];
      ad_length       <= beat_data[23:8];
      message_length  <= beat_data[55:24];
    end
  end

  // ---------------------------------------------------------------------------
  // Section sequencing
  // ---------------------------------------------------------------------------

  logic [2:0]  section;
  logic [31:0] bytes_left;
  logic        bytes_clk;
  logic        block_word;
  logic        fill_zero;
  logic        discard_pending;
  logic        frame_error;
  logic [7:0]  blocks_written;
  logic [7:0]  blocks_held;

  logic        in_data_section;
  logic        from_stream;
  logic        final_word;
  logic        later_section;
  logic        frame_final_beat;
  logic [7:0]  expected_keep;
  logic        word_available;
  logic        ring_room;
  logic        word_written;
  logic        block_done;
  logic [2:0]  next_section;
  logic [31:0] next_bytes;
  logic        descriptor_full;
  logic        framing_full;
  logic        framing_push;
  logic [15:0] slot_saturated;
  logic        mask_ready;
  logic [63:0] ready_mask;

  assign in_data_section = (section == SECTION_NONCE) || (section == SECTION_AD) ||
                           (section == SECTION_MESSAGE) || (section == SECTION_TAG);

  assign from_stream   = (|bytes_left) && !fill_zero;
  assign final_word    = !(|bytes_left[31:4]) && !(bytes_left[3] && (|bytes_left[2:0]));
  assign expected_keep = (|bytes_left[31:3]) ? 8'hFF : low_bytes(bytes_left[2:0]);

  always_comb begin
    case (section)
      SECTION_NONCE: begin
        later_section = ad_present || message_present || frame_decrypt;
      end
      SECTION_AD: begin
        later_section = message_present || frame_decrypt;
      end
      SECTION_MESSAGE: begin
        later_section = frame_decrypt;
      end
      default: begin
        later_section = 1'b0;
      end
    endcase
  end

  assign frame_final_beat = final_word && !later_section;

  // Section after the current one, skipping empty AD and message sections
  always_comb begin
    if ((section == SECTION_NONCE) && ad_present) begin
      next_section = SECTION_AD;
      next_bytes   = {16'd0, ad_length};
    end else if (((section == SECTION_NONCE) || (section == SECTION_AD)) && message_present) begin
      next_section = SECTION_MESSAGE;
      next_bytes   = message_length;
    end else if ((section != SECTION_TAG) && frame_decrypt) begin
      next_section = SECTION_TAG;
      next_bytes   = 32'd16;
    end else begin
      next_section = SECTION_DONE;
      next_bytes   = '0;
    end
  end

  // Ring writes
  assign word_available = mask_ready || !from_stream;
  assign ring_room      = block_word || !blocks_held[7];
  assign write_request  = in_data_section && word_available && ring_room;
  assign word_written   = write_request && write_grant;
  assign block_done     = word_written && block_word;
  assign mask_used      = word_written && from_stream;

  // The bus stays at zero until a valid beat meets a whole mask, so mask bits
  // already spent on the previous beat never show on the macro inputs.
  assign mask_ready    = from_stream && beat_valid && mask_full;
  assign ready_mask    = mask & {64{mask_ready}};
  assign write_address = {blocks_written[6:0], block_word};
  assign write_data_a  = (beat_data & byte_mask(expected_keep & {8{mask_ready}})) ^ ready_mask;
  assign write_data_b  = ready_mask;

  // Stream beats taken
  assign header_accept = (section == SECTION_HEADER) && beat_valid && !descriptor_full &&
                         !slot_saturated[beat_data[3:0]];
  assign framing_push  = (section == SECTION_DONE) && !framing_full;

  assign beat_take     = header_accept || mask_used || ((section == SECTION_DISCARD) && beat_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section         <= SECTION_HEADER;
      block_word      <= 1'b0;
      fill_zero       <= 1'b0;
      discard_pending <= 1'b0;
      frame_error     <= 1'b0;
    end else if (flush_buffers) begin
      section         <= SECTION_HEADER;
      block_word      <= 1'b0;
      fill_zero       <= 1'b0;
      discard_pending <= 1'b0;
      frame_error     <= 1'b0;
    end else begin
      // Header
      if (header_accept) begin
        section         <= SECTION_NONCE;
        fill_zero       <= beat_last;
        discard_pending <= 1'b0;
        frame_error     <= beat_last || (beat_keep != 8'hFF);
      end

      // Data, pad and fill words
      if (word_written) begin
        block_word <= !block_word;

        if (final_word && block_word) begin
          section <= next_section;
        end
      end

      // Framing checks on stream words
      if (mask_used) begin
        if (beat_last && !frame_final_beat) begin
          fill_zero   <= 1'b1;
          frame_error <= 1'b1;
        end

        if (!beat_last && frame_final_beat) begin
          discard_pending <= 1'b1;
          frame_error     <= 1'b1;
        end

        if (beat_keep != expected_keep) begin
          frame_error <= 1'b1;
        end
      end

      // Frame end
      if (framing_push) begin
        section <= discard_pending ? SECTION_DISCARD : SECTION_HEADER;
      end

      if ((section == SECTION_DISCARD) && beat_valid && beat_last) begin
        section <= SECTION_HEADER;
      end
    end
  end

  // Bytes left in the section
  clock_gate u_bytes_gate (
    .clk         (clk),
    .enable      (flush_buffers || header_accept || word_written),
    .test_enable (scan_en),
    .gated_clk   (bytes_clk)
  );

  always_ff @(posedge bytes_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left <= '0;
    end else if (flush_buffers) begin
      bytes_left <= '0;
    end else if (header_accept) begin
      bytes_left <= 32'd16;
    end else if (final_word && block_word) begin
      bytes_left <= next_bytes;
    end else if (final_word) begin
      bytes_left <= '0;
    end else begin
      bytes_left <= bytes_left - 32'd8;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring counts
  // ---------------------------------------------------------------------------

  logic written_clk;
  logic held_clk;

  assign ibuf_blocks_written = blocks_written;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (flush_buffers || block_done),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_written <= '0;
    end else if (flush_buffers) begin
      blocks_written <= '0;
    end else begin
      blocks_written <= blocks_written + 8'd1;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (flush_buffers || (block_done != ibuf_blocks_freed)),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_held <= '0;
    end else if (flush_buffers) begin
      blocks_held <= '0;
    end else if (block_done) begin
      blocks_held <= blocks_held + 8'd1;
    end else begin
      blocks_held <= blocks_held - 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Nonce bottom FIFO
  // ---------------------------------------------------------------------------
  // The OCB stretch shift needs the six low bits of the nonce block in the
  // clear. They are public, so they are taken here before the entry masking
  // and never rebuilt from the shares. One entry per frame, in frame order,
  // retired when the sequencer releases the frame's key slot.
  logic [3:0][5:0] bottom_entry;
  logic [3:0]      bottom_clk;
  logic [1:0]      bottom_write;
  logic [1:0]      bottom_read;
  logic            bottom_push;
  logic [5:0]      bottom_value;

  assign bottom_push  = word_written && (section == SECTION_NONCE) && block_word;
  assign bottom_value = from_stream ? beat_data[29:24] : 6'd0;
  assign nonce_bottom = bottom_entry[bottom_read];

  for (genvar entry = 0; entry < 4; entry++) begin : g_bottom
    clock_gate u_bottom_gate (
      .clk         (clk),
      .enable      (bottom_push && (bottom_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (bottom_clk[entry])
    );

    logic [5:0] bottom;

    always_ff @(posedge bottom_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        bottom <= '0;
      end else begin
        bottom <= bottom_value;
      end
    end

    assign bottom_entry[entry] = bottom;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_write <= '0;
      bottom_read  <= '0;
    end else if (flush_buffers) begin
      bottom_write <= '0;
      bottom_read  <= '0;
    end else begin
      if (bottom_push) begin
        bottom_write <= bottom_write + 2'd1;
      end

      if (slot_release) begin
        bottom_read <= bottom_read + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor FIFO
  // ---------------------------------------------------------------------------

  logic [63:0] header_word;
  logic [63:0] tail_header;
  logic        tail_valid;
  logic        descriptor_pop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign header_word     = {8'd0, beat_data[55:8], 1'b0, beat_data[6:0]};
  assign descriptor_full = tail_valid;
  assign descriptor_pop  = message_valid && message_ready;
  assign head_load       = (header_accept && (!message_valid || descriptor_pop)) || (descriptor_pop && tail_valid);
  assign tail_load       = header_accept && message_valid && !descriptor_pop;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_header <= '0;
    end else if (tail_valid) begin
      message_header <= tail_header;
    end else begin
      message_header <= header_word;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_header <= '0;
    end else begin
      tail_header <= header_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      tail_valid    <= 1'b0;
    end else if (flush_buffers) begin
      message_valid <= 1'b0;
      tail_valid    <= 1'b0;
    end else begin
      message_valid <= tail_valid || header_accept || (message_valid && !descriptor_pop);
      tail_valid    <= (tail_valid && !descriptor_pop) || tail_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing result FIFO
  // ---------------------------------------------------------------------------

  logic framing_tail_valid;
  logic framing_tail_error;
  logic framing_pop;

  assign framing_full = framing_tail_valid;
  assign framing_pop  = message_framing_valid && message_framing_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_framing_valid <= 1'b0;
      message_framing_error <= 1'b0;
      framing_tail_valid    <= 1'b0;
      framing_tail_error    <= 1'b0;
    end else if (flush_buffers) begin
      message_framing_valid <= 1'b0;
      message_framing_error <= 1'b0;
      framing_tail_valid    <= 1'b0;
      framing_tail_error    <= 1'b0;
    end else begin
      message_framing_valid <= framing_tail_valid || framing_push || (message_framing_valid && !framing_pop);
      framing_tail_valid    <= (framing_tail_valid && !framing_pop) || (framing_push && message_framing_valid && !framing_pop);

      if (framing_pop && framing_tail_valid) begin
        message_framing_error <= framing_tail_error;
      end else if (framing_push && (!message_framing_valid || framing_pop)) begin
        message_framing_error <= frame_error;
      end

      if (framing_push && message_framing_valid && !framing_pop) begin
        framing_tail_error <= frame_error;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Key slot use counts
  // ---------------------------------------------------------------------------

  logic [KEY_SLOTS-1:0][3:0] use_count;
  logic                      use_clk;
  logic                      header_taken;

  // A slot is in use from the cycle its header is taken at the port, so
  // key_ready, registered one cycle later, already turns the slot away.
  assign header_taken = s_axis_tready && s_axis_tvalid && port_header;

  // One gate serves every slot. A header and a release on the same slot in
  // one cycle open it without a change, which keeps the enable short.
  clock_gate u_use_gate (
    .clk         (clk),
    .enable      (flush_buffers || header_accept || slot_release),
    .test_enable (scan_en),
    .gated_clk   (use_clk)
  );

  for (genvar slot = 0; slot < KEY_SLOTS; slot++) begin : g_use
    logic increment;
    logic decrement;
    logic held;
    logic arriving;

    assign increment            = header_accept && (beat_data[3:0] == 4'(slot));
    assign decrement            = slot_release && (slot_release_index == 4'(slot));
    assign held                 = (entry_valid[0] && entry_header[0] && (entry_data[0][3:0] == 4'(slot)))
                               || (entry_valid[1] && entry_header[1] && (entry_data[1][3:0] == 4'(slot)));
    assign arriving             = header_taken && (s_axis_tdata[3:0] == 4'(slot));
    assign slot_saturated[slot] = &use_count[slot];
    assign slot_in_use[slot]    = (|use_count[slot]) || held || arriving;

    always_ff @(posedge use_clk or negedge rst_n) begin
      if (!rst_n) begin
        use_count[slot] <= '0;
      end else if (flush_buffers) begin
        use_count[slot] <= '0;
      end else if (increment && !decrement) begin
        use_count[slot] <= use_count[slot] + 4'd1;
      end else if (decrement && !increment) begin
        use_count[slot] <= use_count[slot] - 4'd1;
      end
    end
  end

  // No frame under way, no beat held and no accepted message unfinished
  assign idle = (section == SECTION_HEADER) && !(|entry_valid) && !(|use_count);

endmodule
