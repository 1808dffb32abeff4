// ---------------------------------------------------------------------------
// sequencer_control.sv: message state machine and call schedule
// ---------------------------------------------------------------------------
module sequencer_control
  import coorg_aead_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Engine state
  input  logic        rnd_ready,
  input  logic [15:0] slot_valid,
  input  logic        bist_active,
  input  logic        flush,
  output logic        engine_idle,
  output logic        message_done_event,
  output logic        tag_mismatch_event,
  output logic        error_event,

  // Descriptors
  input  logic        message_valid,
  output logic        message_ready,
  input  logic [63:0] message_header,
  input  logic        message_framing_valid,
  output logic        message_framing_ready,
  input  logic        message_framing_error,

  // Input ring
  input  logic [7:0]  ibuf_blocks_written,
  output logic        ibuf_read,
  output logic [6:0]  ibuf_block,
  output logic        ibuf_word,
  output logic        ibuf_blocks_freed,

  // Output ring and commands
  output logic        obuf_write,
  output logic [6:0]  obuf_block,
  output logic        obuf_word,
  output logic        out_command_valid,
  input  logic        out_command_ready,
  output logic [15:0] out_command,
  input  logic [7:0]  obuf_blocks_read,
  output logic        slot_release,
  output logic [3:0]  slot_release_index,

  // Round datapath calls
  output logic        call_valid,
  input  logic        call_ready,
  output logic        call_decrypt,
  output logic [3:0]  call_key_slot,
  output logic [3:0]  call_tag,
  input  logic        result_valid,
  input  logic [3:0]  result_tag,
  input  logic        result_early_valid,
  input  logic [3:0]  result_early_tag,

  // Offset memory
  output logic        memory_read,
  output logic        memory_write,
  output logic [5:0]  memory_address,

  // Public nonce bits and tag compare
  input  logic [5:0]  nonce_bottom,
  output logic        compare_start,
  input  logic        compare_done,
  input  logic        compare_match,

  // Share operations
  output logic [7:0]  operand_a,
  output logic [7:0]  function_a,
  output logic [5:0]  operand_b,
  output logic [6:0]  destination,
  output logic [15:0] mask_a,
  output logic [15:0] mask_b,
  output logic [15:0] pad_byte,
  output logic        input_load_low,
  output logic        input_load_high,
  output logic        input_load_xor,
  output logic        fetch_load,
  output logic        stretch_load
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [2:0] MESSAGE_IDLE    = 3'd0;
  localparam logic [2:0] MESSAGE_CHECK   = 3'd1;
  localparam logic [2:0] MESSAGE_SKIP    = 3'd2;
  localparam logic [2:0] MESSAGE_RUN     = 3'd3;
  localparam logic [2:0] MESSAGE_RELEASE = 3'd4;
  localparam logic [2:0] MESSAGE_STATUS  = 3'd5;

  localparam logic [4:0] BUILD_OCB_LSTAR        = 5'd0;
  localparam logic [4:0] BUILD_OCB_KTOP         = 5'd1;
  localparam logic [4:0] BUILD_OCB_AD_FULL      = 5'd2;
  localparam logic [4:0] BUILD_OCB_AD_PART      = 5'd3;
  localparam logic [4:0] BUILD_OCB_MESSAGE_FULL = 5'd4;
  localparam logic [4:0] BUILD_OCB_MESSAGE_PART = 5'd5;
  localparam logic [4:0] BUILD_OCB_TAG          = 5'd6;
  localparam logic [4:0] BUILD_COLM_L           = 5'd7;
  localparam logic [4:0] BUILD_COLM_NONCE       = 5'd8;
  localparam logic [4:0] BUILD_COLM_AD_FULL     = 5'd9;
  localparam logic [4:0] BUILD_COLM_AD_PART     = 5'd10;
  localparam logic [4:0] BUILD_COLM_RESTORE     = 5'd11;
  localparam logic [4:0] BUILD_COLM_FIRST       = 5'd12;
  localparam logic [4:0] BUILD_COLM_FIRST_LAST  = 5'd13;
  localparam logic [4:0] BUILD_COLM_FIRST_TAG   = 5'd14;
  localparam logic [4:0] BUILD_COLM_SECOND      = 5'd15;
  localparam logic [4:0] BUILD_COLM_SECOND_LAST = 5'd16;
  localparam logic [4:0] BUILD_COLM_SECOND_TAG  = 5'd17;
  localparam logic [4:0] BUILD_PREPARE          = 5'd18;

  localparam logic [2:0] STEP_IDLE     = 3'd0;
  localparam logic [2:0] STEP_START    = 3'd1;
  localparam logic [2:0] STEP_TAG_WAIT = 3'd2;
  localparam logic [2:0] STEP_ROTATE   = 3'd3;
  localparam logic [2:0] STEP_ZERO     = 3'd4;
  localparam logic [2:0] STEP_GATHER   = 3'd5;
  localparam logic [2:0] STEP_WAIT     = 3'd6;
  localparam logic [2:0] STEP_OPS      = 3'd7;

  localparam logic [2:0] RESULT_LSTAR   = 3'd0;
  localparam logic [2:0] RESULT_KTOP    = 3'd1;
  localparam logic [2:0] RESULT_AD      = 3'd2;
  localparam logic [2:0] RESULT_MESSAGE = 3'd3;
  localparam logic [2:0] RESULT_TAG     = 3'd4;
  localparam logic [2:0] RESULT_FIRST   = 3'd5;
  localparam logic [2:0] RESULT_SECOND  = 3'd6;
  localparam logic [2:0] RESULT_CHECK   = 3'd7;

  // Operand, function and destination one-hot positions of offset_share
  localparam int A_INPUT       = 0;
  localparam int A_FETCH       = 1;
  localparam int A_MASK_IN     = 2;
  localparam int A_MASK_OUT    = 3;
  localparam int A_CHECKSUM    = 4;
  localparam int A_SUM         = 5;
  localparam int A_RESULT      = 6;
  localparam int A_RESULT_POST = 7;

  localparam int F_IDENTITY     = 0;
  localparam int F_TIMES2       = 1;
  localparam int F_TIMES3       = 2;
  localparam int F_TIMES7       = 3;
  localparam int F_ROTATE       = 4;
  localparam int F_STRETCH_BYTE = 5;
  localparam int F_STRETCH_BIT  = 6;
  localparam int F_NONCE        = 7;

  localparam int B_INPUT    = 0;
  localparam int B_FETCH    = 1;
  localparam int B_MASK_IN  = 2;
  localparam int B_MASK_OUT = 3;
  localparam int B_CHECKSUM = 4;
  localparam int B_SUM      = 5;

  localparam int D_INPUT    = 0;
  localparam int D_MASK_IN  = 1;
  localparam int D_MASK_OUT = 2;
  localparam int D_CHECKSUM = 3;
  localparam int D_SUM      = 4;
  localparam int D_CALL     = 5;
  localparam int D_OUTPUT   = 6;

  // Byte masks
  localparam logic [2:0] BYTES_ALL   = 3'd1;
  localparam logic [2:0] BYTES_LOWER = 3'd2;
  localparam logic [2:0] BYTES_UPPER = 3'd3;
  localparam logic [2:0] BYTES_NONCE = 3'd4;

  // Offset memory map: post masks by call tag, X queue, L table
  localparam logic [5:0] ADDRESS_X_QUEUE  = 6'd8;
  localparam logic [5:0] ADDRESS_L_STAR   = 6'd12;
  localparam logic [5:0] ADDRESS_L_DOLLAR = 6'd13;
  localparam logic [5:0] ADDRESS_L_ZERO   = 6'd16;

  localparam logic [31:0] VERIFIED_LIMIT = 32'd2048;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] trailing_zeros(input logic [28:0] value);
    logic [4:0] count;
    count = 5'd28;
    for (int k = 27; k >= 0; k--) begin
      if (value[k]) begin
        count = 5'(k);
      end
    end
    return count;
  endfunction

  function automatic logic [15:0] bytes_below(input logic [4:0] boundary);
    logic [15:0] select;
    for (int k = 0; k < 16; k++) begin
      select[k] = 5'(k) < boundary;
    end
    return select;
  endfunction

  function automatic logic [15:0] byte_at(input logic [4:0] boundary);
    logic [15:0] select;
    for (int k = 0; k < 16; k++) begin
      select[k] = 5'(k) == boundary;
    end
    return select;
  endfunction

  // A ring block is readable when it is written and not yet overtaken
  function automatic logic block_available(input logic [7:0] written, input logic [7:0] position);
    logic [7:0] distance;
    distance = written - position;
    return (distance != 8'd0) && (!distance[7] || (distance == 8'd128));
  endfunction

  // ---------------------------------------------------------------------------
  // Message registers
  // ---------------------------------------------------------------------------

  logic [2:0]  message_state;
  logic [3:0]  key_slot;
  logic        mode_colm;
  logic        decrypt;
  logic        release_early;
  logic [15:0] ad_length;
  logic [31:0] message_length;
  logic        rejected;
  logic [6:0]  reject_code;

  logic        ad_partial;
  logic        message_partial;
  logic [4:0]  tail_length;
  logic [4:0]  tail_count;
  logic [30:0] remaining;
  logic [13:0] skip_extra;
  logic [7:0]  commands_pending;

  logic        run_complete;
  logic        header_accept;

  assign message_ready = (message_state == MESSAGE_IDLE) && rnd_ready && !bist_active;
  assign header_accept = message_valid && message_ready;

  // ---------------------------------------------------------------------------
  // Unit registers
  // ---------------------------------------------------------------------------

  logic [2:0]  build_step;
  logic [4:0]  build_type;
  logic [1:0]  build_index;
  logic [3:0]  build_count;
  logic [5:0]  fetch_address;
  logic        lstar_built;
  logic        ktop_built;
  logic        tag_built;
  logic        restore_done;
  logic        prepare_done;
  logic        nonce_built;
  logic [12:0] ad_left;
  logic [28:0] first_left;
  logic [28:0] second_left;
  logic [11:0] ad_index;
  logic [27:0] message_index;
  logic [1:0]  lead;
  logic [2:0]  x_ready;
  logic [1:0]  x_read_index;
  logic [1:0]  x_write_index;
  logic        l_done;
  logic        ktop_done;
  logic        buf_ready;
  logic [3:0]  calls_in_flight;
  logic        call_loading;

  logic [7:0]  ibuf_next;
  logic [7:0]  ibuf_freed;
  logic        reader_busy;
  logic        reader_second;
  logic [7:0]  reader_position;
  logic        reader_advance;
  logic        reader_xor;
  logic        ibuf_pipe_valid;
  logic        ibuf_pipe_high;
  logic        ibuf_pipe_xor;

  logic        fetch_pending;
  logic        memory_read_fetch;
  logic        memory_pipe_valid;
  logic        memory_pipe_fetch;
  logic        post_hold;
  logic [5:0]  post_address;

  logic        output_pending;
  logic        output_to_memory;
  logic [5:0]  output_address;
  logic        output_second;

  logic        l_running;
  logic [5:0]  l_address;
  logic [27:0] l_remaining;

  logic [2:0]  info_kind [8];
  logic        info_last [8];
  logic        info_obuf [8];
  logic [2:0]  tag_counter;

  logic        handler_active;
  logic [2:0]  handler_kind;
  logic        handler_last;
  logic        handler_obuf;
  logic [2:0]  handler_step;
  logic [3:0]  handler_count;

  logic [7:0]  obuf_reserved;
  logic [7:0]  obuf_pointer;
  logic        compare_pending;
  logic        compare_finished;
  logic        compare_passed;
  logic [5:0]  bottom;

  logic [4:0]  boundary;
  logic [4:0]  boundary_held;
  logic [15:0] byte_lower;

  // ---------------------------------------------------------------------------
  // Build type properties
  // ---------------------------------------------------------------------------

  logic        is_first_last;
  logic        is_second;
  logic        needs_tag_first;
  logic        needs_block;
  logic        needs_clear;
  logic        needs_fetch;
  logic        needs_obuf;
  logic        call_inverse;
  logic [2:0]  call_kind;
  logic        call_last;
  logic        tail_partial;
  logic        obuf_space;
  logic [7:0]  obuf_used;
  logic        reader_idle;
  logic        fetch_idle;
  logic        builder_done;

  assign is_first_last   = build_type == BUILD_COLM_FIRST_LAST;
  assign is_second       = (build_type == BUILD_COLM_SECOND) || (build_type == BUILD_COLM_SECOND_LAST)
                        || (build_type == BUILD_COLM_SECOND_TAG);
  assign tail_partial    = tail_length != 5'd16;
  assign needs_tag_first = is_first_last && decrypt;

  assign needs_block = (build_type == BUILD_OCB_KTOP)
                    || (build_type == BUILD_OCB_AD_FULL)
                    || (build_type == BUILD_OCB_AD_PART)
                    || (build_type == BUILD_OCB_MESSAGE_FULL)
                    || (build_type == BUILD_OCB_MESSAGE_PART)
                    || (build_type == BUILD_COLM_NONCE)
                    || (build_type == BUILD_COLM_AD_FULL)
                    || (build_type == BUILD_COLM_AD_PART)
                    || (build_type == BUILD_COLM_FIRST)
                    || (is_first_last && (tail_length != 5'd0))
                    || (build_type == BUILD_PREPARE);

  // An empty COLM0 message encrypts one padded block made of nothing
  assign needs_clear = is_first_last && !decrypt && (tail_length == 5'd0);

  assign needs_fetch = (build_type == BUILD_OCB_AD_FULL)
                    || (build_type == BUILD_OCB_AD_PART)
                    || (build_type == BUILD_OCB_MESSAGE_FULL)
                    || (build_type == BUILD_OCB_MESSAGE_PART)
                    || (build_type == BUILD_OCB_TAG)
                    || (build_type == BUILD_COLM_RESTORE)
                    || is_second;

  assign needs_obuf = (build_type == BUILD_OCB_MESSAGE_FULL)
                   || (build_type == BUILD_OCB_MESSAGE_PART)
                   || ((build_type == BUILD_OCB_TAG) && !decrypt)
                   || (build_type == BUILD_COLM_SECOND)
                   || ((build_type == BUILD_COLM_SECOND_LAST) && (tail_length != 5'd0))
                   || ((build_type == BUILD_COLM_SECOND_TAG) && !decrypt);

  // The OCB pad of a partial block is enciphered in both directions
  assign call_inverse = decrypt && ((build_type == BUILD_OCB_MESSAGE_FULL)
                                 || (build_type == BUILD_COLM_FIRST)
                                 || is_first_last
                                 || (build_type == BUILD_COLM_SECOND)
                                 || (build_type == BUILD_COLM_SECOND_LAST));

  always_comb begin
    case (build_type)
      BUILD_OCB_LSTAR, BUILD_COLM_L: call_kind = RESULT_LSTAR;
      BUILD_OCB_KTOP: call_kind = RESULT_KTOP;
      BUILD_OCB_MESSAGE_FULL, BUILD_OCB_MESSAGE_PART: call_kind = RESULT_MESSAGE;
      BUILD_OCB_TAG: call_kind = RESULT_TAG;
      BUILD_COLM_FIRST, BUILD_COLM_FIRST_LAST, BUILD_COLM_FIRST_TAG: call_kind = RESULT_FIRST;
      BUILD_COLM_SECOND, BUILD_COLM_SECOND_LAST: call_kind = RESULT_SECOND;
      BUILD_COLM_SECOND_TAG: call_kind = RESULT_CHECK;
      default: call_kind = RESULT_AD;
    endcase
  end

  assign call_last = (build_type == BUILD_OCB_MESSAGE_PART) || (build_type == BUILD_COLM_SECOND_LAST);

  assign obuf_used      = obuf_reserved - obuf_blocks_read;
  assign reader_idle    = !reader_busy && !ibuf_read && !ibuf_pipe_valid;
  assign fetch_idle     = !fetch_pending && !(memory_read && memory_read_fetch) && !(memory_pipe_valid && memory_pipe_fetch);

  assign builder_done = (build_step == STEP_IDLE)
                     && (mode_colm ? (second_left == 29'd0) : tag_built)
                     && (!decrypt || prepare_done);

  assign run_complete = builder_done
                     && (calls_in_flight == 4'd0)
                     && !handler_active
                     && !l_running
                     && !output_pending
                     && !obuf_write
                     && (!decrypt || compare_finished);

  // ---------------------------------------------------------------------------
  // Next call plan
  // ---------------------------------------------------------------------------

  logic       plan_valid;
  logic [4:0] plan_type;
  logic [5:0] plan_fetch_address;

  always_comb begin
    plan_valid         = 1'b0;
    plan_type          = BUILD_OCB_LSTAR;
    plan_fetch_address = ADDRESS_L_STAR;

    if (!mode_colm) begin
      if (!lstar_built) begin
        plan_valid = 1'b1;
        plan_type  = BUILD_OCB_LSTAR;
      end else if (!ktop_built) begin
        plan_valid = 1'b1;
        plan_type  = BUILD_OCB_KTOP;
      end else if (ad_left != 13'd0) begin
        // The Ktop handler runs up to 16 steps, so no result may follow it before it ends
        plan_valid = l_done && ktop_done;
        if ((ad_left == 13'd1) && ad_partial) begin
          plan_type = BUILD_OCB_AD_PART;
        end else begin
          plan_type          = BUILD_OCB_AD_FULL;
          plan_fetch_address = ADDRESS_L_ZERO + {1'b0, trailing_zeros({17'd0, ad_index})};
        end
      end else if (first_left != 29'd0) begin
        plan_valid = ktop_done;
        if ((first_left == 29'd1) && message_partial) begin
          plan_type = BUILD_OCB_MESSAGE_PART;
        end else begin
          plan_type          = BUILD_OCB_MESSAGE_FULL;
          plan_fetch_address = ADDRESS_L_ZERO + {1'b0, trailing_zeros({1'b0, message_index})};
        end
      end else if (!tag_built) begin
        plan_valid         = ktop_done && (!decrypt || ((calls_in_flight == 4'd0) && !handler_active));
        plan_type          = BUILD_OCB_TAG;
        plan_fetch_address = ADDRESS_L_DOLLAR;
      end else if (decrypt && !prepare_done) begin
        plan_valid = 1'b1;
        plan_type  = BUILD_PREPARE;
      end
    end else begin
      plan_fetch_address = ADDRESS_X_QUEUE + {4'd0, x_read_index};
      if (!lstar_built) begin
        plan_valid = 1'b1;
        plan_type  = BUILD_COLM_L;
      end else if (ad_left != 13'd0) begin
        plan_valid = l_done;
        if (!nonce_built) begin
          plan_type = BUILD_COLM_NONCE;
        end else if ((ad_left == 13'd1) && ad_partial) begin
          plan_type = BUILD_COLM_AD_PART;
        end else begin
          plan_type = BUILD_COLM_AD_FULL;
        end
      end else if (!restore_done) begin
        plan_valid         = 1'b1;
        plan_type          = BUILD_COLM_RESTORE;
        plan_fetch_address = ADDRESS_L_STAR;
      end else if ((first_left != 29'd0) && (lead != 2'd3)
                && ((first_left != 29'd1) || !decrypt || buf_ready)) begin
        // First layer up to three blocks ahead of the second
        plan_valid = 1'b1;
        if (first_left == 29'd1) begin
          plan_type = BUILD_COLM_FIRST_TAG;
        end else if (first_left == 29'd2) begin
          plan_type = BUILD_COLM_FIRST_LAST;
        end else begin
          plan_type = BUILD_COLM_FIRST;
        end
      end else if (lead != 2'd0) begin
        plan_valid = 1'b1;
        if (second_left == 29'd1) begin
          plan_type = BUILD_COLM_SECOND_TAG;
        end else if (second_left == 29'd2) begin
          plan_type = BUILD_COLM_SECOND_LAST;
        end else begin
          plan_type = BUILD_COLM_SECOND;
        end
      end else if ((second_left == 29'd0) && decrypt && !prepare_done) begin
        plan_valid = 1'b1;
        plan_type  = BUILD_PREPARE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operations of the builder, in order after its inputs have landed
  // ---------------------------------------------------------------------------

  logic       build_op_valid;
  logic       build_op_load;
  logic       build_op_final;
  logic [7:0] build_a;
  logic [7:0] build_f;
  logic [5:0] build_b;
  logic [6:0] build_dest;
  logic [2:0] build_bytes_a;
  logic       build_pad;
  logic       post_from_mask_in;

  // COLM masks: the first layer of a block uses mask_in when encrypting, the
  // second layer's output mask is mask_out, and decryption swaps the two
  // except for the closing tag block, which runs forward.
  logic colm_forward;

  assign colm_forward      = !decrypt || (build_type == BUILD_COLM_FIRST_TAG) || (build_type == BUILD_COLM_SECOND_TAG);
  assign post_from_mask_in = mode_colm && !colm_forward;

  always_comb begin
    build_op_valid = 1'b1;
    build_op_load  = 1'b0;
    build_op_final = 1'b0;
    build_a        = '0;
    build_f        = 8'd1 << F_IDENTITY;
    build_b        = '0;
    build_dest     = '0;
    build_bytes_a  = BYTES_ALL;
    build_pad      = 1'b0;

    case (build_type)
      BUILD_OCB_LSTAR, BUILD_COLM_L: begin
        build_op_load  = 1'b1;
        build_op_final = 1'b1;
        build_dest     = 7'd1 << D_CALL;
      end

      BUILD_OCB_KTOP: begin
        build_op_load  = 1'b1;
        build_op_final = 1'b1;
        build_a        = 8'd1 << A_INPUT;
        build_f        = 8'd1 << F_NONCE;
        build_dest     = 7'd1 << D_CALL;
      end

      BUILD_OCB_AD_FULL, BUILD_OCB_AD_PART: begin
        if (build_index == 2'd0) begin
          build_a    = 8'd1 << A_FETCH;
          build_b    = 6'd1 << B_MASK_IN;
          build_dest = 7'd1 << D_MASK_IN;
        end else begin
          build_op_load  = 1'b1;
          build_op_final = 1'b1;
          build_a        = 8'd1 << A_INPUT;
          build_b        = 6'd1 << B_MASK_IN;
          build_dest     = 7'd1 << D_CALL;
          build_pad      = build_type == BUILD_OCB_AD_PART;
        end
      end

      BUILD_OCB_MESSAGE_FULL, BUILD_OCB_MESSAGE_PART: begin
        case (build_index)
          2'd0: begin
            build_a    = 8'd1 << A_FETCH;
            build_b    = 6'd1 << B_MASK_OUT;
            build_dest = 7'd1 << D_MASK_OUT;
          end
          2'd1: begin
            build_op_valid = !decrypt;
            build_a        = 8'd1 << A_INPUT;
            build_b        = 6'd1 << B_CHECKSUM;
            build_dest     = 7'd1 << D_CHECKSUM;
            build_pad      = build_type == BUILD_OCB_MESSAGE_PART;
          end
          2'd2: begin
            build_op_load = 1'b1;
            build_a       = (build_type == BUILD_OCB_MESSAGE_FULL) ? (8'd1 << A_INPUT) : 8'd0;
            build_b       = 6'd1 << B_MASK_OUT;
            build_dest    = 7'd1 << D_CALL;
          end
          default: begin
            build_op_final = 1'b1;
            build_a        = (build_type == BUILD_OCB_MESSAGE_FULL) ? (8'd1 << A_MASK_OUT) : (8'd1 << A_INPUT);
            build_dest     = 7'd1 << D_OUTPUT;
          end
        endcase
      end

      BUILD_OCB_TAG: begin
        if (build_index == 2'd0) begin
          build_a    = 8'd1 << A_FETCH;
          build_b    = 6'd1 << B_MASK_OUT;
          build_dest = 7'd1 << D_MASK_OUT;
        end else begin
          build_op_load  = 1'b1;
          build_op_final = 1'b1;
          build_a        = 8'd1 << A_CHECKSUM;
          build_b        = 6'd1 << B_MASK_OUT;
          build_dest     = 7'd1 << D_CALL;
        end
      end

      BUILD_COLM_NONCE: begin
        build_op_load  = 1'b1;
        build_op_final = 1'b1;
        build_a        = 8'd1 << A_INPUT;
        build_bytes_a  = BYTES_NONCE;
        build_b        = 6'd1 << B_MASK_IN;
        build_dest     = 7'd1 << D_CALL;
      end

      BUILD_COLM_AD_FULL, BUILD_COLM_AD_PART: begin
        if (build_index == 2'd0) begin
          build_a    = 8'd1 << A_MASK_IN;
          build_f    = (build_type == BUILD_COLM_AD_FULL) ? (8'd1 << F_TIMES2) : (8'd1 << F_TIMES7);
          build_dest = 7'd1 << D_MASK_IN;
        end else begin
          build_op_load  = 1'b1;
          build_op_final = 1'b1;
          build_a        = 8'd1 << A_INPUT;
          build_b        = 6'd1 << B_MASK_IN;
          build_dest     = 7'd1 << D_CALL;
          build_pad      = build_type == BUILD_COLM_AD_PART;
        end
      end

      // mask_in carried the AD masks; L comes back from the offset memory
      BUILD_COLM_RESTORE: begin
        build_op_final = 1'b1;
        build_a        = 8'd1 << A_FETCH;
        build_dest     = 7'd1 << D_MASK_IN;
      end

      BUILD_COLM_FIRST, BUILD_COLM_FIRST_TAG: begin
        case (build_index)
          2'd0: begin
            build_a    = colm_forward ? (8'd1 << A_MASK_IN) : (8'd1 << A_MASK_OUT);
            build_f    = 8'd1 << F_TIMES2;
            build_dest = colm_forward ? (7'd1 << D_MASK_IN) : (7'd1 << D_MASK_OUT);
          end
          2'd1: begin
            build_op_valid = !decrypt && (build_type == BUILD_COLM_FIRST);
            build_a        = 8'd1 << A_INPUT;
            build_b        = 6'd1 << B_CHECKSUM;
            build_dest     = 7'd1 << D_CHECKSUM;
          end
          default: begin
            build_op_load  = 1'b1;
            build_op_final = 1'b1;
            build_a        = (decrypt || (build_type == BUILD_COLM_FIRST)) ? (8'd1 << A_INPUT) : (8'd1 << A_CHECKSUM);
            build_b        = colm_forward ? (6'd1 << B_MASK_IN) : (6'd1 << B_MASK_OUT);
            build_dest     = 7'd1 << D_CALL;
          end
        endcase
      end

      // Block l carries the checksum when encrypting; its masks take times 7, twice if partial
      BUILD_COLM_FIRST_LAST: begin
        case (build_index)
          2'd0: begin
            build_op_valid = !decrypt;
            build_a        = needs_clear ? 8'd0 : (8'd1 << A_INPUT);
            build_b        = 6'd1 << B_CHECKSUM;
            build_dest     = 7'd1 << D_CHECKSUM;
            build_pad      = tail_partial;
          end
          2'd1, 2'd2: begin
            build_op_valid = (build_index == 2'd1) || tail_partial;
            build_a        = decrypt ? (8'd1 << A_MASK_OUT) : (8'd1 << A_MASK_IN);
            build_f        = 8'd1 << F_TIMES7;
            build_dest     = decrypt ? (7'd1 << D_MASK_OUT) : (7'd1 << D_MASK_IN);
          end
          default: begin
            build_op_load  = 1'b1;
            build_op_final = 1'b1;
            build_a        = decrypt ? (8'd1 << A_INPUT) : (8'd1 << A_CHECKSUM);
            build_b        = decrypt ? (6'd1 << B_MASK_OUT) : (6'd1 << B_MASK_IN);
            build_dest     = 7'd1 << D_CALL;
          end
        endcase
      end

      // Second layer: Y = X xor 3W into the call, then W moves on
      BUILD_COLM_SECOND, BUILD_COLM_SECOND_LAST, BUILD_COLM_SECOND_TAG: begin
        case (build_index)
          2'd0: begin
            build_op_valid = !(build_count[0] && !tail_partial);
            build_a        = post_from_mask_in ? (8'd1 << A_MASK_IN) : (8'd1 << A_MASK_OUT);
            build_f        = (build_type == BUILD_COLM_SECOND_LAST) ? (8'd1 << F_TIMES7) : (8'd1 << F_TIMES2);
            build_dest     = post_from_mask_in ? (7'd1 << D_MASK_IN) : (7'd1 << D_MASK_OUT);
          end
          2'd1: begin
            build_op_load = 1'b1;
            build_a       = 8'd1 << A_SUM;
            build_f       = 8'd1 << F_TIMES3;
            build_b       = 6'd1 << B_FETCH;
            build_dest    = 7'd1 << D_CALL;
          end
          2'd2: begin
            build_a    = 8'd1 << A_SUM;
            build_f    = colm_forward ? (8'd1 << F_TIMES2) : (8'd1 << F_IDENTITY);
            build_b    = 6'd1 << B_FETCH;
            build_dest = 7'd1 << D_SUM;
          end
          default: begin
            build_op_final = 1'b1;
            build_a        = post_from_mask_in ? (8'd1 << A_MASK_IN) : (8'd1 << A_MASK_OUT);
            build_dest     = 7'd1 << D_OUTPUT;
          end
        endcase
      end

      default: begin
        build_op_valid = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Builder steps
  // ---------------------------------------------------------------------------

  logic build_request;
  logic build_grant;
  logic rotate_request;
  logic rotate_grant;
  logic zero_request;
  logic zero_grant;
  logic step_gather_go;
  logic step_wait_go;
  logic step_load_go;
  logic reader_start;
  logic reader_start_offset;
  logic reader_start_advance;
  logic reader_start_xor;
  logic call_free;

  assign call_free      = !call_valid && !call_loading;
  assign step_gather_go = (build_step == STEP_GATHER) && reader_idle
                       && (!is_second || (x_ready != 3'd0));
  assign step_wait_go   = (build_step == STEP_WAIT) && reader_idle && fetch_idle;

  // Operations that are skipped take no cycle of the operation unit
  assign build_request  = (build_step == STEP_OPS) && build_op_valid
                       && (!build_op_load || (call_free && (!needs_obuf || obuf_space)))
                       && (!build_dest[D_OUTPUT] || !output_pending);
  assign rotate_request = (build_step == STEP_ROTATE) && (build_count != 4'd0);
  assign zero_request   = build_step == STEP_ZERO;
  assign step_load_go   = build_grant && build_op_load;

  always_comb begin
    reader_start         = 1'b0;
    reader_start_offset  = 1'b0;
    reader_start_advance = 1'b1;
    reader_start_xor     = 1'b0;
    if ((build_step == STEP_START) && needs_tag_first) begin
      reader_start         = 1'b1;
      reader_start_offset  = tail_length != 5'd0;
      reader_start_advance = 1'b0;
    end else if (step_gather_go && needs_block) begin
      reader_start     = 1'b1;
      reader_start_xor = needs_tag_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_step    <= STEP_IDLE;
      build_type    <= BUILD_OCB_LSTAR;
      build_index   <= '0;
      build_count   <= '0;
      fetch_address <= '0;
    end else if (message_state != MESSAGE_RUN) begin
      build_step <= STEP_IDLE;
    end else begin
      case (build_step)
        STEP_IDLE: begin
          if (plan_valid && !call_loading) begin
            build_step    <= STEP_START;
            build_type    <= plan_type;
            fetch_address <= plan_fetch_address;
          end
        end
        STEP_START: begin
          build_step <= needs_tag_first ? STEP_TAG_WAIT : STEP_GATHER;
        end
        STEP_TAG_WAIT: begin
          if (reader_idle) begin
            build_step  <= STEP_ROTATE;
            build_count <= tail_length[3:0];
          end
        end
        STEP_ROTATE: begin
          if (build_count == 4'd0) begin
            build_step <= STEP_ZERO;
          end else if (rotate_grant) begin
            build_count <= build_count - 4'd1;
          end
        end
        STEP_ZERO: begin
          if (zero_grant) begin
            build_step <= (build_type == BUILD_PREPARE) ? STEP_IDLE : STEP_GATHER;
          end
        end
        STEP_GATHER: begin
          if (step_gather_go) begin
            build_step <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          if (step_wait_go) begin
            build_index <= '0;
            build_count <= '0;
            if (build_type == BUILD_PREPARE) begin
              build_step  <= mode_colm ? STEP_ROTATE : STEP_IDLE;
              build_count <= tail_length[3:0];
            end else begin
              build_step <= STEP_OPS;
            end
          end
        end
        default: begin
          // The times-7 step of block l runs twice for a partial block
          if (build_grant || !build_op_valid) begin
            if (build_op_final) begin
              build_step <= STEP_IDLE;
            end else if (is_second && (build_index == 2'd0) && (build_type == BUILD_COLM_SECOND_LAST) && !build_count[0]) begin
              build_count <= 4'd1;
            end else begin
              build_index <= build_index + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Build progress, counted once the call is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lstar_built   <= 1'b0;
      ktop_built    <= 1'b0;
      tag_built     <= 1'b0;
      restore_done  <= 1'b0;
      prepare_done  <= 1'b0;
      nonce_built   <= 1'b0;
      ad_left       <= '0;
      first_left    <= '0;
      second_left   <= '0;
      ad_index      <= 12'd1;
      message_index <= 28'd1;
      lead          <= '0;
      bottom        <= '0;
    end else if (message_state == MESSAGE_CHECK) begin
      lstar_built   <= 1'b0;
      ktop_built    <= 1'b0;
      tag_built     <= 1'b0;
      restore_done  <= 1'b0;
      prepare_done  <= 1'b0;
      nonce_built   <= 1'b0;
      ad_index      <= 12'd1;
      message_index <= 28'd1;
      lead          <= '0;

      // Calls to come: COLM adds the nonce block, and block l+1 in both layers
      ad_left <= {1'b0, ad_length[15:4]} + {12'd0, ad_partial} + {12'd0, mode_colm};
      if (mode_colm) begin
        first_left <= {1'b0, message_length[31:4]} + ((message_partial || (message_length == 32'd0)) ? 29'd2 : 29'd1);
      end else begin
        first_left <= {1'b0, message_length[31:4]} + {28'd0, message_partial};
      end
      second_left <= {1'b0, message_length[31:4]} + ((message_partial || (message_length == 32'd0)) ? 29'd2 : 29'd1);
    end else begin
      if ((build_type == BUILD_PREPARE) && (build_step != STEP_IDLE)
          && ((zero_grant) || (step_wait_go && !mode_colm))) begin
        prepare_done <= 1'b1;
      end
      if ((build_type == BUILD_COLM_RESTORE) && build_grant) begin
        restore_done <= 1'b1;
      end
      if (call_loading) begin
        case (build_type)
          BUILD_OCB_LSTAR, BUILD_COLM_L: begin
            lstar_built <= 1'b1;
          end
          BUILD_OCB_KTOP: begin
            ktop_built <= 1'b1;
            bottom     <= nonce_bottom;
          end
          BUILD_OCB_AD_FULL, BUILD_OCB_AD_PART: begin
            ad_left  <= ad_left - 13'd1;
            ad_index <= ad_index + 12'd1;
          end
          BUILD_COLM_NONCE, BUILD_COLM_AD_FULL, BUILD_COLM_AD_PART: begin
            ad_left     <= ad_left - 13'd1;
            nonce_built <= 1'b1;
          end
          BUILD_OCB_MESSAGE_FULL, BUILD_OCB_MESSAGE_PART: begin
            first_left    <= first_left - 29'd1;
            message_index <= message_index + 28'd1;
          end
          BUILD_OCB_TAG: begin
            tag_built <= 1'b1;
          end
          BUILD_COLM_FIRST, BUILD_COLM_FIRST_LAST, BUILD_COLM_FIRST_TAG: begin
            first_left <= first_left - 29'd1;
            lead       <= lead + 2'd1;
          end
          default: begin
            second_left <= second_left - 29'd1;
            lead        <= lead - 2'd1;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input ring reader
  // ---------------------------------------------------------------------------

  logic skip_advance;
  logic reader_issue;

  assign skip_advance = (message_state == MESSAGE_SKIP) && ((remaining != 31'd0) || (skip_extra != 14'd0))
                     && block_available(ibuf_blocks_written, ibuf_next);
  assign reader_issue = reader_busy && (reader_second || block_available(ibuf_blocks_written, reader_position));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_busy       <= 1'b0;
      reader_second     <= 1'b0;
      reader_position   <= '0;
      reader_advance    <= 1'b0;
      reader_xor        <= 1'b0;
      ibuf_next         <= '0;
      ibuf_freed        <= '0;
      ibuf_read         <= 1'b0;
      ibuf_block        <= '0;
      ibuf_word         <= 1'b0;
      ibuf_blocks_freed <= 1'b0;
      ibuf_pipe_valid   <= 1'b0;
      ibuf_pipe_high    <= 1'b0;
      ibuf_pipe_xor     <= 1'b0;
      input_load_low    <= 1'b0;
      input_load_high   <= 1'b0;
      input_load_xor    <= 1'b0;
    end else begin
      ibuf_read       <= reader_issue;
      ibuf_pipe_valid <= ibuf_read;
      ibuf_pipe_high  <= ibuf_word;
      ibuf_pipe_xor   <= reader_xor;
      input_load_low  <= ibuf_pipe_valid && !ibuf_pipe_high;
      input_load_high <= ibuf_pipe_valid && ibuf_pipe_high;
      input_load_xor  <= ibuf_pipe_xor;

      if (reader_start) begin
        reader_busy     <= 1'b1;
        reader_second   <= 1'b0;
        reader_position <= ibuf_next + {7'd0, reader_start_offset};
        reader_advance  <= reader_start_advance;
        reader_xor      <= reader_start_xor;
      end else if (reader_issue) begin
        reader_second <= 1'b1;
        ibuf_block    <= reader_position[6:0];
        ibuf_word     <= reader_second;
        if (reader_second) begin
          reader_busy <= 1'b0;
        end
      end

      if (flush) begin
        ibuf_next  <= '0;
        ibuf_freed <= '0;
      end else begin
        if ((reader_issue && reader_second && reader_advance) || skip_advance) begin
          ibuf_next <= ibuf_next + 8'd1;
        end
        if (ibuf_freed != ibuf_next) begin
          ibuf_freed <= ibuf_freed + 8'd1;
        end
      end
      ibuf_blocks_freed <= !flush && (ibuf_freed != ibuf_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Call register control and call records
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      call_loading    <= 1'b0;
      call_valid      <= 1'b0;
      call_decrypt    <= 1'b0;
      call_key_slot   <= '0;
      call_tag        <= '0;
      tag_counter     <= '0;
      calls_in_flight <= '0;
      post_address    <= '0;
      for (int k = 0; k < 8; k++) begin
        info_kind[k] <= RESULT_LSTAR;
        info_last[k] <= 1'b0;
        info_obuf[k] <= 1'b0;
      end
    end else begin
      call_loading <= step_load_go;

      if (step_load_go) begin
        call_decrypt           <= call_inverse;
        call_key_slot          <= key_slot;
        call_tag               <= {1'b0, tag_counter};
        post_address           <= {3'd0, tag_counter};
        tag_counter            <= tag_counter + 3'd1;
        info_kind[tag_counter] <= call_kind;
        info_last[tag_counter] <= call_last;
        info_obuf[tag_counter] <= needs_obuf;
      end

      if (call_loading) begin
        call_valid <= 1'b1;
      end else if (call_valid && call_ready) begin
        call_valid <= 1'b0;
      end

      if (step_load_go && !result_valid) begin
        calls_in_flight <= calls_in_flight + 4'd1;
      end else if (!step_load_go && result_valid) begin
        calls_in_flight <= calls_in_flight - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result handler
  // ---------------------------------------------------------------------------

  logic       handler_request;
  logic       handler_grant;
  logic       handler_op_valid;
  logic       handler_op_final;
  logic       handler_loop;
  logic [7:0] handler_a;
  logic [7:0] handler_f;
  logic [5:0] handler_b;
  logic [6:0] handler_dest;
  logic [2:0] handler_bytes_a;
  logic [2:0] handler_bytes_b;
  logic       handler_pad;
  logic       handler_stretch;
  logic       handler_to_memory;
  logic [5:0] handler_address;
  logic       handler_wait;

  // One operation per step; loops repeat a step handler_count times
  always_comb begin
    handler_op_valid  = 1'b1;
    handler_op_final  = 1'b0;
    handler_loop      = 1'b0;
    handler_a         = 8'd1 << A_RESULT_POST;
    handler_f         = 8'd1 << F_IDENTITY;
    handler_b         = '0;
    handler_dest      = '0;
    handler_bytes_a   = BYTES_ALL;
    handler_bytes_b   = BYTES_ALL;
    handler_pad       = 1'b0;
    handler_stretch   = 1'b0;
    handler_to_memory = 1'b0;
    handler_address   = ADDRESS_X_QUEUE + {4'd0, x_write_index};
    handler_wait      = 1'b0;

    case (handler_kind)
      // OCB: L_* goes to the L table writer; COLM: mask_in = 3L, mask_out = 9L, L parked
      RESULT_LSTAR: begin
        if (!mode_colm) begin
          handler_op_final  = 1'b1;
          handler_a         = 8'd1 << A_RESULT;
          handler_dest      = (7'd1 << D_MASK_OUT) | (7'd1 << D_OUTPUT);
          handler_to_memory = 1'b1;
          handler_address   = ADDRESS_L_STAR;
        end else begin
          case (handler_step)
            3'd0: begin
              handler_a    = 8'd1 << A_RESULT;
              handler_f    = 8'd1 << F_TIMES3;
              handler_dest = 7'd1 << D_MASK_IN;
            end
            3'd1: begin
              handler_a    = 8'd1 << A_MASK_IN;
              handler_f    = 8'd1 << F_TIMES3;
              handler_dest = 7'd1 << D_MASK_OUT;
            end
            default: begin
              handler_op_final  = 1'b1;
              handler_a         = 8'd1 << A_RESULT;
              handler_dest      = 7'd1 << D_OUTPUT;
              handler_to_memory = 1'b1;
              handler_address   = ADDRESS_L_STAR;
            end
          endcase
        end
      end

      // Offset_0: Ktop into mask_out once the L table is written, then the
      // stretch moves up by the bottom bits, a byte or a bit per step.
      RESULT_KTOP: begin
        handler_a    = 8'd1 << A_MASK_OUT;
        handler_dest = 7'd1 << D_MASK_OUT;
        case (handler_step)
          3'd0: begin
            handler_wait    = !l_done;
            handler_a       = 8'd1 << A_RESULT;
            handler_stretch = 1'b1;
          end
          3'd1: begin
            handler_loop = 1'b1;
            handler_f    = 8'd1 << F_STRETCH_BYTE;
          end
          default: begin
            handler_loop     = 1'b1;
            handler_op_final = 1'b1;
            handler_f        = 8'd1 << F_STRETCH_BIT;
          end
        endcase
      end

      RESULT_AD: begin
        handler_op_final = 1'b1;
        handler_a        = 8'd1 << A_RESULT;
        handler_b        = 6'd1 << B_SUM;
        handler_dest     = 7'd1 << D_SUM;
      end

      RESULT_MESSAGE: begin
        handler_bytes_a = handler_last ? BYTES_LOWER : BYTES_ALL;
        if (handler_step == 3'd0) begin
          handler_op_valid = decrypt;
          handler_b        = 6'd1 << B_CHECKSUM;
          handler_dest     = 7'd1 << D_CHECKSUM;
          handler_pad      = handler_last;
        end else begin
          handler_op_final = 1'b1;
          handler_dest     = 7'd1 << D_OUTPUT;
        end
      end

      RESULT_TAG: begin
        if (!decrypt) begin
          handler_op_final = 1'b1;
          handler_a        = 8'd1 << A_RESULT;
          handler_b        = 6'd1 << B_SUM;
          handler_dest     = 7'd1 << D_OUTPUT;
        end else if (handler_step == 3'd0) begin
          // The received tag must be in the input register first
          handler_wait = !prepare_done;
          handler_a    = 8'd1 << A_RESULT;
          handler_b    = 6'd1 << B_INPUT;
          handler_dest = 7'd1 << D_INPUT;
        end else begin
          handler_op_final = 1'b1;
          handler_a        = 8'd1 << A_SUM;
          handler_b        = 6'd1 << B_INPUT;
          handler_dest     = 7'd1 << D_INPUT;
        end
      end

      RESULT_FIRST: begin
        handler_op_final  = 1'b1;
        handler_a         = 8'd1 << A_RESULT;
        handler_dest      = 7'd1 << D_OUTPUT;
        handler_to_memory = 1'b1;
      end

      RESULT_SECOND: begin
        if (!handler_last) begin
          if (handler_step == 3'd0) begin
            handler_op_valid = decrypt;
            handler_b        = 6'd1 << B_CHECKSUM;
            handler_dest     = 7'd1 << D_CHECKSUM;
          end else begin
            handler_op_final = 1'b1;
            handler_op_valid = handler_obuf;
            handler_dest     = 7'd1 << D_OUTPUT;
          end
        end else if (!decrypt) begin
          // C_l is kept in the checksum register until the tag block arrives
          handler_op_final = 1'b1;
          handler_dest     = handler_obuf ? ((7'd1 << D_CHECKSUM) | (7'd1 << D_OUTPUT)) : (7'd1 << D_CHECKSUM);
        end else begin
          case (handler_step)
            3'd0: begin
              handler_b    = 6'd1 << B_CHECKSUM;
              handler_dest = 7'd1 << D_CHECKSUM;
            end
            3'd1: begin
              handler_dest = 7'd1 << D_INPUT;
            end
            default: begin
              handler_op_final = 1'b1;
              handler_op_valid = handler_obuf;
              handler_a        = 8'd1 << A_CHECKSUM;
              handler_bytes_a  = BYTES_LOWER;
              handler_dest     = 7'd1 << D_OUTPUT;
            end
          endcase
        end
      end

      // Tag section of an encryption: bytes len..15 of C_l then C_(l+1), by
      // rotation. Decryption: difference of C_(l+1) and of the 10* padding.
      default: begin
        if (!decrypt) begin
          case (handler_step)
            3'd0: begin
              handler_bytes_a = BYTES_LOWER;
              handler_b       = 6'd1 << B_CHECKSUM;
              handler_bytes_b = BYTES_UPPER;
              handler_dest    = 7'd1 << D_INPUT;
            end
            3'd1: begin
              handler_loop = 1'b1;
              handler_a    = 8'd1 << A_INPUT;
              handler_f    = 8'd1 << F_ROTATE;
              handler_dest = 7'd1 << D_INPUT;
            end
            default: begin
              handler_op_final = 1'b1;
              handler_a        = 8'd1 << A_INPUT;
              handler_dest     = 7'd1 << D_OUTPUT;
            end
          endcase
        end else if (handler_step == 3'd0) begin
          handler_bytes_a = BYTES_LOWER;
          handler_b       = 6'd1 << B_INPUT;
          handler_dest    = 7'd1 << D_INPUT;
        end else begin
          handler_op_final = 1'b1;
          handler_a        = 8'd1 << A_CHECKSUM;
          handler_bytes_a  = BYTES_UPPER;
          handler_b        = 6'd1 << B_INPUT;
          handler_dest     = 7'd1 << D_INPUT;
          handler_pad      = 1'b1;
        end
      end
    endcase
  end

  assign handler_request = handler_active && handler_op_valid && !handler_wait
                        && !(handler_loop && (handler_count == 4'd0))
                        && (!handler_dest[D_OUTPUT] || !output_pending);

  // Step advance: on a grant, on a skipped step, or at the end of a loop
  logic handler_advance;
  logic handler_finish;
  logic [3:0] handler_next_count;

  assign handler_advance = handler_active && !handler_wait
                        && (handler_loop ? ((handler_count == 4'd0) || (handler_grant && (handler_count == 4'd1)))
                                         : (handler_grant || !handler_op_valid));
  assign handler_finish  = handler_advance && handler_op_final;

  // Loop counts: stretch bytes and bits, tag-section rotation
  always_comb begin
    handler_next_count = 4'd0;
    if (handler_kind == RESULT_KTOP) begin
      handler_next_count = (handler_step == 3'd0) ? {1'b0, bottom[5:3]} : {1'b0, bottom[2:0]};
    end else if (handler_kind == RESULT_CHECK) begin
      handler_next_count = 4'(5'd16 - tail_length);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handler_active <= 1'b0;
      handler_kind   <= RESULT_LSTAR;
      handler_last   <= 1'b0;
      handler_obuf   <= 1'b0;
      handler_step   <= '0;
      handler_count  <= '0;
    end else begin
      if (result_valid) begin
        handler_active <= 1'b1;
        handler_kind   <= info_kind[result_tag[2:0]];
        handler_last   <= info_last[result_tag[2:0]];
        handler_obuf   <= info_obuf[result_tag[2:0]];
        handler_step   <= '0;
      end else if (handler_advance) begin
        if (handler_op_final) begin
          handler_active <= 1'b0;
        end
        handler_step  <= handler_step + 3'd1;
        handler_count <= handler_next_count;
      end else if (handler_loop && handler_grant) begin
        handler_count <= handler_count - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // OCB L table writer: L_$, L_0 .. after the handler has written L_*
  // ---------------------------------------------------------------------------

  logic l_request;
  logic l_grant;

  assign l_request = l_running && !output_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_running   <= 1'b0;
      l_address   <= ADDRESS_L_DOLLAR;
      l_remaining <= '0;
    end else if (handler_grant && (handler_kind == RESULT_LSTAR) && !mode_colm) begin
      l_running   <= 1'b1;
      l_address   <= ADDRESS_L_DOLLAR;
      l_remaining <= message_length[31:4] | {16'd0, ad_length[15:4]};
    end else if (l_grant) begin
      if (l_address == ADDRESS_L_DOLLAR) begin
        l_address <= ADDRESS_L_ZERO;
      end else if (l_remaining[27:1] != 27'd0) begin
        l_address   <= l_address + 6'd1;
        l_remaining <= l_remaining >> 1;
      end else begin
        l_running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation unit arbitration: results first, then the L table, then calls
  // ---------------------------------------------------------------------------

  logic       operation_valid;
  logic [7:0] next_a;
  logic [7:0] next_f;
  logic [5:0] next_b;
  logic [6:0] next_dest;
  logic [2:0] next_bytes_a;
  logic [2:0] next_bytes_b;
  logic       next_pad;
  logic       next_stretch;
  logic       next_to_memory;
  logic [5:0] next_address;

  assign handler_grant = handler_request;
  assign l_grant       = !handler_request && l_request;
  assign build_grant   = !handler_request && !l_request && build_request;
  assign rotate_grant  = !handler_request && !l_request && rotate_request;
  assign zero_grant    = !handler_request && !l_request && zero_request;

  always_comb begin
    operation_valid = 1'b1;
    next_a          = '0;
    next_f          = 8'd1 << F_IDENTITY;
    next_b          = '0;
    next_dest       = '0;
    next_bytes_a    = BYTES_ALL;
    next_bytes_b    = BYTES_ALL;
    next_pad        = 1'b0;
    next_stretch    = 1'b0;
    next_to_memory  = 1'b0;
    next_address    = post_address;

    if (message_state == MESSAGE_CHECK) begin
      // Clear the running values at message start
      next_dest = (7'd1 << D_MASK_IN) | (7'd1 << D_CHECKSUM) | (7'd1 << D_SUM);
    end else if (handler_grant) begin
      next_a         = handler_a;
      next_f         = handler_f;
      next_b         = handler_b;
      next_dest      = handler_dest;
      next_bytes_a   = handler_bytes_a;
      next_bytes_b   = handler_bytes_b;
      next_pad       = handler_pad;
      next_stretch   = handler_stretch;
      next_to_memory = handler_to_memory;
      next_address   = handler_address;
    end else if (l_grant) begin
      next_a         = 8'd1 << A_MASK_OUT;
      next_f         = 8'd1 << F_TIMES2;
      next_dest      = (7'd1 << D_MASK_OUT) | (7'd1 << D_OUTPUT);
      next_to_memory = 1'b1;
      next_address   = l_address;
    end else if (build_grant) begin
      next_a         = build_a;
      next_f         = build_f;
      next_b         = build_b;
      next_dest      = build_dest;
      next_bytes_a   = build_bytes_a;
      next_pad       = build_pad;
      next_to_memory = 1'b1;
    end else if (rotate_grant) begin
      next_a    = 8'd1 << A_INPUT;
      next_f    = 8'd1 << F_ROTATE;
      next_dest = 7'd1 << D_INPUT;
    end else if (zero_grant) begin
      // Block l keeps the bytes at and above len; the received tail keeps those below
      next_a       = 8'd1 << A_INPUT;
      next_dest    = 7'd1 << D_INPUT;
      next_bytes_a = (build_type == BUILD_PREPARE) ? BYTES_LOWER : BYTES_UPPER;
    end else begin
      operation_valid = 1'b0;
    end
  end

  function automatic logic [15:0] byte_mask(input logic [2:0] kind, input logic [15:0] lower);
    case (kind)
      BYTES_ALL:   return 16'hFFFF;
      BYTES_LOWER: return lower;
      BYTES_UPPER: return ~lower;
      BYTES_NONCE: return 16'h00FF;
      default:     return 16'h0000;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a    <= '0;
      function_a   <= '0;
      operand_b    <= '0;
      destination  <= '0;
      mask_a       <= '0;
      mask_b       <= '0;
      pad_byte     <= '0;
      stretch_load <= 1'b0;
    end else begin
      operand_a    <= operation_valid ? next_a : 8'd0;
      function_a   <= operation_valid ? next_f : 8'd0;
      operand_b    <= operation_valid ? next_b : 6'd0;
      destination  <= operation_valid ? next_dest : 7'd0;
      mask_a       <= byte_mask(next_bytes_a, byte_lower);
      mask_b       <= byte_mask(next_bytes_b, byte_lower);
      pad_byte     <= (operation_valid && next_pad) ? byte_at(boundary_held) : 16'd0;
      stretch_load <= operation_valid && next_stretch;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register: to the offset memory or the output ring
  // ---------------------------------------------------------------------------

  logic output_write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending   <= 1'b0;
      output_to_memory <= 1'b0;
      output_address   <= '0;
      output_second    <= 1'b0;
    end else begin
      if (operation_valid && next_dest[D_OUTPUT]) begin
        output_pending   <= 1'b1;
        output_to_memory <= next_to_memory;
        output_address   <= next_address;
        output_second    <= 1'b0;
      end else if (output_pending && output_to_memory && output_write_grant) begin
        output_pending <= 1'b0;
      end else if (output_pending && !output_to_memory) begin
        output_second <= 1'b1;
        if (output_second) begin
          output_pending <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offset memory port
  // ---------------------------------------------------------------------------

  logic post_read_request;
  logic post_read_grant;
  logic fetch_grant;
  logic post_in_use;

  assign post_read_request = result_early_valid
                          && ((info_kind[result_early_tag[2:0]] == RESULT_MESSAGE)
                           || (info_kind[result_early_tag[2:0]] == RESULT_SECOND)
                           || (info_kind[result_early_tag[2:0]] == RESULT_CHECK));

  // The post mask is used straight from the capture register, so no other
  // read may replace it until the handler is done with the result.
  assign post_in_use = post_hold || (handler_active && ((handler_kind == RESULT_MESSAGE)
                                                     || (handler_kind == RESULT_SECOND)
                                                     || (handler_kind == RESULT_CHECK)));

  // Result-side reads have fixed timing, so they win the port
  assign post_read_grant    = post_read_request;
  assign output_write_grant = !post_read_grant && output_pending && output_to_memory;
  assign fetch_grant        = !post_read_grant && !output_write_grant && fetch_pending && !post_in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read       <= 1'b0;
      memory_write      <= 1'b0;
      memory_address    <= '0;
      memory_read_fetch <= 1'b0;
      memory_pipe_valid <= 1'b0;
      memory_pipe_fetch <= 1'b0;
      fetch_load        <= 1'b0;
      fetch_pending     <= 1'b0;
      post_hold         <= 1'b0;
      x_write_index     <= '0;
      x_read_index      <= '0;
      x_ready           <= '0;
    end else begin
      memory_read       <= post_read_grant || fetch_grant;
      memory_write      <= output_write_grant;
      memory_read_fetch <= fetch_grant;
      memory_pipe_valid <= memory_read;
      memory_pipe_fetch <= memory_read_fetch;
      fetch_load        <= memory_pipe_valid && memory_pipe_fetch;

      if (post_read_grant) begin
        memory_address <= {3'd0, result_early_tag[2:0]};
      end else if (output_write_grant) begin
        memory_address <= output_address;
      end else if (fetch_grant) begin
        memory_address <= fetch_address;
      end

      if (post_read_grant) begin
        post_hold <= 1'b1;
      end else if (result_valid) begin
        post_hold <= 1'b0;
      end

      if (step_gather_go && needs_fetch) begin
        fetch_pending <= 1'b1;
      end else if (fetch_grant) begin
        fetch_pending <= 1'b0;
      end

      if (message_state == MESSAGE_CHECK) begin
        x_write_index <= '0;
        x_read_index  <= '0;
        x_ready       <= '0;
      end else begin
        // X values are the writes to the queue addresses
        if (output_write_grant && (output_address[5:2] == ADDRESS_X_QUEUE[5:2]) && mode_colm) begin
          x_write_index <= x_write_index + 2'd1;
        end
        if (fetch_grant && is_second) begin
          x_read_index <= x_read_index + 2'd1;
        end
        if (output_write_grant && (output_address[5:2] == ADDRESS_X_QUEUE[5:2]) && mode_colm
            && !(fetch_grant && is_second)) begin
          x_ready <= x_ready + 3'd1;
        end else if (!(output_write_grant && (output_address[5:2] == ADDRESS_X_QUEUE[5:2]) && mode_colm)
                     && fetch_grant && is_second) begin
          x_ready <= x_ready - 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mode progress flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_done           <= 1'b0;
      ktop_done        <= 1'b0;
      buf_ready        <= 1'b0;
      compare_pending  <= 1'b0;
      compare_start    <= 1'b0;
      compare_finished <= 1'b0;
      compare_passed   <= 1'b0;
    end else if (message_state == MESSAGE_CHECK) begin
      l_done           <= 1'b0;
      ktop_done        <= 1'b0;
      buf_ready        <= 1'b0;
      compare_pending  <= 1'b0;
      compare_start    <= 1'b0;
      compare_finished <= 1'b0;
      compare_passed   <= 1'b0;
    end else begin
      // The difference is complete one cycle after the final operation
      compare_pending <= handler_finish && decrypt && ((handler_kind == RESULT_TAG) || (handler_kind == RESULT_CHECK));
      compare_start   <= compare_pending;

      if ((handler_finish && (handler_kind == RESULT_LSTAR) && mode_colm)
          || (l_grant && (l_address != ADDRESS_L_DOLLAR) && (l_remaining[27:1] == 27'd0))) begin
        l_done <= 1'b1;
      end
      if (handler_finish && (handler_kind == RESULT_KTOP)) begin
        ktop_done <= 1'b1;
      end
      if (handler_grant && (handler_kind == RESULT_SECOND) && handler_last && decrypt && (handler_step == 3'd1)) begin
        buf_ready <= 1'b1;
      end
      if (compare_done) begin
        compare_finished <= 1'b1;
        compare_passed   <= compare_match;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output ring writes and commands
  // ---------------------------------------------------------------------------

  logic       release_now;
  logic       verdict_known;
  logic       verdict_pass;
  logic       command_free;
  logic       data_command_ready;
  logic       status_command_ready;
  logic       obuf_block_done;
  logic [4:0] data_count;
  logic [6:0] status_code;

  assign release_now     = !decrypt || release_early;
  assign verdict_known   = compare_finished && message_framing_valid;
  assign verdict_pass    = compare_passed && !message_framing_error;
  assign command_free    = !out_command_valid || out_command_ready;
  assign obuf_block_done = output_pending && !output_to_memory && output_second;

  assign data_command_ready = ((message_state == MESSAGE_RUN) || (message_state == MESSAGE_RELEASE))
                           && (commands_pending != 8'd0)
                           && (release_now || verdict_known);

  assign status_command_ready = (message_state == MESSAGE_STATUS) && message_framing_valid;

  // The last data block is followed by the tag block when encrypting
  assign data_count = ((remaining == (decrypt ? 31'd1 : 31'd2)) && (tail_count != 5'd16)) ? tail_count : 5'd16;

  always_comb begin
    if (rejected) begin
      status_code = reject_code;
    end else if (message_framing_error) begin
      status_code = STATUS_FRAMING;
    end else if (decrypt && !compare_passed) begin
      status_code = STATUS_TAG_MISMATCH;
    end else begin
      status_code = STATUS_OK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obuf_write            <= 1'b0;
      obuf_word             <= 1'b0;
      obuf_block            <= '0;
      obuf_pointer          <= '0;
      obuf_reserved         <= '0;
      obuf_space            <= 1'b0;
      commands_pending      <= '0;
      out_command_valid     <= 1'b0;
      out_command           <= '0;
      message_framing_ready <= 1'b0;
      slot_release          <= 1'b0;
      slot_release_index    <= '0;
      message_done_event    <= 1'b0;
      tag_mismatch_event    <= 1'b0;
      error_event           <= 1'b0;
    end else begin
      obuf_write            <= output_pending && !output_to_memory;
      obuf_word             <= output_second;
      obuf_block            <= obuf_pointer[6:0];
      message_framing_ready <= 1'b0;
      slot_release          <= 1'b0;
      message_done_event    <= 1'b0;
      tag_mismatch_event    <= 1'b0;
      error_event           <= 1'b0;

      // Space is seen a cycle late, which only delays a reservation
      obuf_space <= !obuf_used[7];

      if (flush) begin
        obuf_pointer  <= '0;
        obuf_reserved <= '0;
      end else begin
        if (obuf_block_done) begin
          obuf_pointer <= obuf_pointer + 8'd1;
        end
        if (call_loading && needs_obuf) begin
          obuf_reserved <= obuf_reserved + 8'd1;
        end
      end

      if (message_state == MESSAGE_CHECK) begin
        commands_pending <= '0;
      end else if (obuf_block_done && !(command_free && data_command_ready)) begin
        commands_pending <= commands_pending + 8'd1;
      end else if (!obuf_block_done && command_free && data_command_ready) begin
        commands_pending <= commands_pending - 8'd1;
      end

      if (command_free) begin
        out_command_valid <= 1'b0;
        if (data_command_ready) begin
          out_command_valid <= 1'b1;
          if (release_now || verdict_pass) begin
            out_command <= {OUT_DATA, 9'd0, data_count};
          end else begin
            out_command <= {OUT_SKIP, 14'd0};
          end
        end else if (status_command_ready && !message_framing_ready) begin
          out_command_valid     <= 1'b1;
          out_command           <= {OUT_STATUS, release_early, decrypt, mode_colm, key_slot, status_code};
          message_framing_ready <= 1'b1;
          slot_release          <= 1'b1;
          slot_release_index    <= key_slot;
          message_done_event    <= 1'b1;
          tag_mismatch_event    <= status_code == STATUS_TAG_MISMATCH;
          error_event           <= (status_code != STATUS_OK) && (status_code != STATUS_TAG_MISMATCH);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Message state machine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_state   <= MESSAGE_IDLE;
      key_slot        <= '0;
      mode_colm       <= 1'b0;
      decrypt         <= 1'b0;
      release_early   <= 1'b0;
      ad_length       <= '0;
      message_length  <= '0;
      ad_partial      <= 1'b0;
      message_partial <= 1'b0;
      rejected        <= 1'b0;
      reject_code     <= STATUS_OK;
      tail_length     <= '0;
      tail_count      <= '0;
      remaining       <= '0;
      skip_extra      <= '0;
    end else begin
      case (message_state)
        MESSAGE_IDLE: begin
          if (header_accept) begin
            message_state   <= MESSAGE_CHECK;
            key_slot        <= message_header[3:0];
            mode_colm       <= message_header[4];
            decrypt         <= message_header[5];
            release_early   <= message_header[6];
            ad_length       <= message_header[23:8];
            message_length  <= message_header[55:24];
            ad_partial      <= message_header[11:8] != 4'd0;
            message_partial <= message_header[27:24] != 4'd0;
          end
        end
        MESSAGE_CHECK: begin
          // Bytes of the last message block, 0 only for an empty COLM0 message
          tail_count <= message_partial ? {1'b0, message_length[3:0]} : 5'd16;
          if (message_partial) begin
            tail_length <= {1'b0, message_length[3:0]};
          end else begin
            tail_length <= (mode_colm && (message_length != 32'd0)) ? 5'd16 : 5'd0;
          end

          // Output commands to come, or the message blocks of a skipped frame
          remaining <= {3'd0, message_length[31:4]} + {29'd0, message_partial && !decrypt, message_partial ^ !decrypt};
          if (!slot_valid[key_slot]) begin
            rejected      <= 1'b1;
            reject_code   <= STATUS_KEY_INVALID;
            message_state <= MESSAGE_SKIP;
          end else if (decrypt && !release_early && (message_length > VERIFIED_LIMIT)) begin
            rejected      <= 1'b1;
            reject_code   <= STATUS_TOO_LONG;
            message_state <= MESSAGE_SKIP;
          end else begin
            rejected      <= 1'b0;
            message_state <= MESSAGE_RUN;
          end

          // A skipped frame also holds its AD blocks, and a decryption's nonce
          // and tag blocks; an encryption's nonce block stands in for the output tag
          skip_extra <= {1'b0, ad_length[15:4]} + {12'd0, decrypt, ad_partial};
        end
        MESSAGE_SKIP: begin
          if (skip_advance && (remaining != 31'd0)) begin
            remaining <= remaining - 31'd1;
          end else if (skip_advance) begin
            skip_extra <= skip_extra - 14'd1;
          end else if ((remaining == 31'd0) && (skip_extra == 14'd0)) begin
            message_state <= MESSAGE_STATUS;
          end
        end
        MESSAGE_RUN, MESSAGE_RELEASE: begin
          if (command_free && data_command_ready) begin
            remaining <= remaining - 31'd1;
          end
          if ((message_state == MESSAGE_RUN) && run_complete) begin
            message_state <= MESSAGE_RELEASE;
          end
          if ((message_state == MESSAGE_RELEASE) && (remaining == 31'd0)) begin
            message_state <= MESSAGE_STATUS;
          end
        end
        default: begin
          if (message_framing_ready) begin
            message_state <= MESSAGE_IDLE;
          end
        end
      endcase
    end
  end

  assign engine_idle = (message_state == MESSAGE_IDLE) && !message_valid && (calls_in_flight == 4'd0)
                    && !out_command_valid;

  // ---------------------------------------------------------------------------
  // Byte boundary: AD tail while a partial AD block is built, else the message tail
  // ---------------------------------------------------------------------------

  always_comb begin
    if ((build_type == BUILD_OCB_AD_PART) || (build_type == BUILD_COLM_AD_PART)) begin
      boundary = {1'b0, ad_length[3:0]};
    end else if (!mode_colm && decrypt && tag_built) begin
      boundary = 5'd16;
    end else begin
      boundary = tail_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_held <= '0;
      byte_lower    <= '0;
    end else begin
      boundary_held <= boundary;
      byte_lower    <= bytes_below(boundary_held);
    end
  end

endmodule
