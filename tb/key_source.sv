// ---------------------------------------------------------------------------
// key_source.sv: round-key port driver and acceptance checks
// ---------------------------------------------------------------------------
module key_source
  import coorg_aead_tb_pkg::*;
(
  input  logic        clk,
  output logic        key_valid,
  output logic [3:0]  key_slot,
  output logic [5:0]  key_index,
  output logic [31:0] key_data_a,
  output logic [31:0] key_data_b,
  input  logic        key_ready
);

  localparam int WORD_DEPTH = 2048;
  localparam int SLOT_LEAD  = 3;

  // Words as {slot, index, share A, share B}
  logic [75:0] words [WORD_DEPTH];
  int          word_count = 0;

  // Drive settings
  int          gap_percent = 0;
  logic [63:0] random_state = 64'h1;
  logic [63:0] mask_state = 64'h1;
  logic        abort = 1'b0;

  // Slots that must not accept a word now
  logic [15:0] forbidden_slots = '0;
  logic        all_forbidden = 1'b0;

  // Expected slot validity under the load rules
  logic [15:0] model_valid = '0;
  logic [5:0]  model_next [16];
  logic [15:0] model_loading = '0;

  // Results
  int          accepted_words = 0;
  int          errors = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      model_next[i] = '0;
    end
    key_valid = 1'b0;
    key_slot = '0;
    key_index = '0;
    key_data_a = '0;
    key_data_b = '0;
  end

  task automatic load(input string name, output logic found);
    int handle;
    handle = $fopen(name, "r");
    found = (handle != 0);
    word_count = 0;
    if (!found) begin
      return;
    end
    $fclose(handle);
    for (int i = 0; i < WORD_DEPTH; i++) begin
      words[i] = '0;
    end
    $readmemh(name, words);
    word_count = int'(words[0]);
  endtask

  function automatic logic [3:0] word_slot(input int i);
    return words[i][75:72];
  endfunction

  function automatic logic [5:0] word_index(input int i);
    return words[i][69:64];
  endfunction

  // A slot's words are found by its index 0 word
  function automatic int slot_first_word(input logic [3:0] slot);
    for (int i = 1; i <= word_count; i++) begin
      if (word_slot(i) == slot && word_index(i) == 0) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Index 0 starts a load, 43 in order ends it, any other order ends it invalid. Without a load in
  // progress, another index is ignored.
  task automatic track(input logic [3:0] slot, input logic [5:0] index);
    if (index != 0 && !model_loading[slot]) begin
      return;
    end
    if (index == 0) begin
      model_valid[slot] = 1'b0;
      model_loading[slot] = 1'b1;
      model_next[slot] = 6'd1;
    end
    else if (model_loading[slot] && index == model_next[slot]) begin
      model_next[slot] = index + 6'd1;
      if (index == 43) begin
        model_valid[slot] = 1'b1;
        model_loading[slot] = 1'b0;
      end
    end
    else begin
      model_valid[slot] = 1'b0;
      model_loading[slot] = 1'b0;
    end
  endtask

  // Core reset, BIST and test entry invalidate every slot
  task automatic forget();
    model_valid = '0;
    model_loading = '0;
  endtask

  // One word, entered and left at a falling clk edge
  task automatic send_word(input logic [3:0] slot, input logic [5:0] index, input logic [31:0] share_a,
                           input logic [31:0] share_b, output logic taken);
    logic fire;
    taken = 1'b0;
    while (!abort && random_chance(random_state, gap_percent)) begin
      key_valid = 1'b0;
      @(negedge clk);
    end
    if (abort) begin
      key_valid = 1'b0;
      return;
    end

    // key_ready is a registered output that follows key_slot, so a new slot is shown with key_valid low first
    if (slot != key_slot) begin
      key_valid = 1'b0;
      key_slot = slot;
      repeat (SLOT_LEAD) @(negedge clk);
    end
    key_slot = slot;
    key_index = index;
    key_data_a = share_a;
    key_data_b = share_b;
    key_valid = 1'b1;
    forever begin
      fire = key_ready;
      @(negedge clk);
      if (fire) begin
        taken = 1'b1;
        accepted_words++;
        if (all_forbidden || forbidden_slots[slot]) begin
          errors++;
          $display("ERROR %0t key word slot %0d index %0d accepted while the slot must stall", $time, slot,
                   index);
        end
        track(slot, index);
        break;
      end
      if (abort) begin
        break;
      end
    end
    key_valid = 1'b0;
  endtask

  // Both shares of a word XORed with one mask keep the key
  task automatic send_file_word(input int i, input logic retarget, input logic [3:0] new_slot,
                                input logic remask, output logic taken);
    logic [3:0]  slot;
    logic [63:0] mask;
    slot = retarget ? new_slot : word_slot(i);
    mask = remask ? random_next(mask_state) : 64'h0;
    send_word(slot, word_index(i), words[i][63:32] ^ mask[31:0], words[i][31:0] ^ mask[31:0], taken);
  endtask

  task automatic send_words(input int first, input int last);
    logic taken;
    for (int i = first; i <= last; i++) begin
      send_file_word(i, 1'b0, 4'h0, 1'b0, taken);
      if (!taken) begin
        break;
      end
    end
  endtask

  task automatic send_all();
    send_words(1, word_count);
  endtask

  // One load of a slot from the file, from its index 0 word through index 43
  task automatic send_slot(input logic [3:0] slot, input logic retarget, input logic [3:0] new_slot,
                           input logic remask);
    int   first;
    int   sent;
    logic taken;
    first = slot_first_word(slot);
    sent = 0;
    if (first == 0) begin
      errors++;
      $display("ERROR %0t key file has no words for slot %0d", $time, slot);
      return;
    end
    for (int i = first; i <= word_count && sent < 44; i++) begin
      if (word_slot(i) == slot) begin
        send_file_word(i, retarget, new_slot, remask, taken);
        if (!taken) begin
          break;
        end
        sent++;
      end
    end
  endtask

endmodule
