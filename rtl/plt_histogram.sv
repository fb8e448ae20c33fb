// Color histogram of one CU in four hashed banks, with the pass port for clustering.
module plt_histogram
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic beat_valid,
  input  logic [95:0] beat_data,
  output logic beat_ready,
  input  logic cu_end,

  output logic free,
  output logic count_done,
  output logic overflow,

  input  logic pass_start,
  output logic bin_valid,
  output logic [23:0] bin_color,
  output logic [9:0] bin_count,
  output logic pass_end,
  input  logic release_bins
);

  localparam int QUEUE_DEPTH = 8;
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH) + 1;

  typedef enum logic [2:0] {
    HIST_FREE,
    HIST_COUNT,
    HIST_FLUSH,
    HIST_FULL,
    HIST_PASS
  } hist_state_t;

  hist_state_t state;
  logic ending;

  // BEAT STAGE
  logic beat_stage_valid;
  logic [3:0][23:0] beat_color;
  logic beat_stage_advance;
  logic beat_accept;
  logic spare_valid;
  logic [95:0] spare_data;
  logic [1:0] held_beats;

  logic [23:0] pixel_color [4];
  logic [7:0] pixel_red [4];
  logic [7:0] pixel_green [4];
  logic [7:0] pixel_blue [4];
  logic [1:0] pixel_bank [4];
  logic [7:0] pixel_home [4];
  logic [3:0] pixel_equal [4];
  logic [3:0] pixel_first;
  logic [2:0] pixel_count [4];
  logic [3:0] bank_select [4];
  logic [2:0] beat_items [4];

  // ITEM STAGE
  logic item_stage_valid;
  logic [3:0][23:0] item_color;
  logic [3:0][7:0] item_row;
  logic [3:0][2:0] item_count;
  logic [3:0] item_select [4];
  logic [3:0] item_done [4];
  logic [3:0] item_pending [4];
  logic [1:0] first_item [4];
  logic [1:0] second_item [4];
  logic [1:0] pending_items [4];
  logic [3:0] queue_room_one;
  logic [3:0] queue_room_two;
  logic [2:0] pending_left [4];
  logic [3:0][1:0] push_items;
  logic [3:0] item_pushed [4];
  logic [23:0] first_color [4];
  logic [7:0] first_row [4];
  logic [2:0] first_count [4];
  logic [23:0] second_color [4];
  logic [7:0] second_row [4];
  logic [2:0] second_count [4];
  logic item_stage_advance;
  logic [3:0] bank_finishing;

  // BANKS
  logic [3:0][LEVEL_BITS-1:0] queue_level;
  logic [3:0] head_valid;
  logic [3:0][23:0] head_color;
  logic [3:0][7:0] head_row;
  logic [3:0][2:0] head_count;
  logic [3:0] head_take;
  logic [3:0] bank_busy;
  logic [3:0] bank_dirty;
  logic [3:0] bank_allocate;
  logic [3:0] bank_full;
  logic [3:0] bank_scan_read;
  logic [3:0][23:0] bank_read_color;
  logic [3:0][9:0] bank_read_count;
  logic [3:0][15:0] bank_group_word;
  logic [3:0][15:0] bank_group_any;
  logic scanning;

  logic [3:0] allocated;
  logic [3:0] full_seen;
  logic [9:0] distinct;
  logic [2:0] allocated_sum;
  logic overflow_flag;
  logic overflow_set;
  logic drop;
  logic flush;
  logic clear;
  logic release_seen;
  logic counting_idle;
  logic flush_done;

  // PASS SCAN
  logic [63:0] group_any;
  logic scan_running;
  logic [63:0] search_left;
  logic [63:0] search_lowest;
  logic [3:0][15:0] search_chunk;
  logic [3:0][15:0] search_chunk_lowest;
  logic [3:0] search_chunk_any;
  logic [3:0] search_chunk_first;
  logic search_found;
  logic [5:0] search_group;
  logic next_valid;
  logic [5:0] next_group;
  logic next_load;
  logic [15:0] group_bits;
  logic [5:0] group_index;
  logic [15:0] lowest_bit;
  logic [3:0] lowest_index;
  logic [15:0] bits_left;
  logic bits_last;
  logic [15:0] take_word;
  logic word_valid;
  logic [15:0] word_bits;
  logic [5:0] word_index;
  logic word_load;
  logic group_take;
  logic scan_emit;
  logic scan_read;
  logic [9:0] scan_address;
  logic data_pending;
  logic [1:0] data_bank;
  logic scan_idle;

  // STATE
  // The release is registered before it fans out to every bin
  always_ff @(posedge clk) begin
    if (reset) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= release_bins;
    end
  end

  assign clear = release_seen;
  assign counting_idle = !beat_stage_valid & !spare_valid & !item_stage_valid & (overflow_flag | ((queue_level == '0) & (head_valid == 4'b0) & (bank_busy == 4'b0)));
  assign flush_done = (overflow_flag | (bank_dirty == 4'b0)) & (allocated == 4'b0) & (full_seen == 4'b0);
  assign flush = (state == HIST_FLUSH);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      state <= HIST_FREE;
      ending <= 1'b0;
      count_done <= 1'b0;
    end else begin
      count_done <= 1'b0;
      case (state)
        HIST_FREE: begin
          if (beat_accept) begin
            state <= HIST_COUNT;
          end
        end
        HIST_COUNT: begin
          if (cu_end) begin
            ending <= 1'b1;
          end
          if (ending & counting_idle) begin
            state <= HIST_FLUSH;
          end
        end
        HIST_FLUSH: begin
          if (flush_done) begin
            state <= HIST_FULL;
            count_done <= 1'b1;
            ending <= 1'b0;
          end
        end
        HIST_FULL: begin
          if (pass_start) begin
            state <= HIST_PASS;
          end
        end
        HIST_PASS: begin
          if (pass_end) begin
            state <= HIST_FULL;
          end
        end
        default: begin
          state <= HIST_FREE;
        end
      endcase
    end
  end

  assign free = (state == HIST_FREE);

  // BEAT STAGE
  // Two beat registers let ready come from a flop: it is granted while at most one beat is
  // held after this cycle.
  assign beat_accept = beat_valid & beat_ready;
  assign beat_stage_advance = !item_stage_valid | item_stage_advance;
  assign held_beats = 2'(beat_stage_valid) + 2'(spare_valid) + 2'(beat_accept) - 2'(beat_stage_valid & beat_stage_advance);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      beat_stage_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= (held_beats <= 2'd1);
      if (!beat_stage_valid | beat_stage_advance) begin
        beat_stage_valid <= spare_valid | beat_accept;
        spare_valid <= spare_valid & beat_accept;
      end else begin
        spare_valid <= spare_valid | beat_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_stage_valid | beat_stage_advance) begin
      beat_color <= spare_valid ? spare_data : beat_data;
    end
    if (beat_accept & (spare_valid | (beat_stage_valid & !beat_stage_advance))) begin
      spare_data <= beat_data;
    end
  end

  // HASH AND MERGE
  // Equal colors of a beat become one item at the first pixel's position
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pixel_color[i] = beat_color[i];
      pixel_red[i] = pixel_color[i][23:16];
      pixel_green[i] = pixel_color[i][15:8];
      pixel_blue[i] = pixel_color[i][7:0];
      pixel_bank[i] = pixel_red[i][1:0] ^ pixel_green[i][1:0] ^ pixel_blue[i][1:0];
      pixel_home[i] = {pixel_red[i][3:0], pixel_red[i][7:4]} ^ {pixel_green[i][5:0], pixel_green[i][7:6]} ^ pixel_blue[i];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        pixel_equal[i][j] = (pixel_color[i] == pixel_color[j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      pixel_first[i] = 1'b1;
      pixel_count[i] = 3'd1;
      for (int j = 0; j < 4; j++) begin
        if ((j < i) & pixel_equal[i][j]) begin
          pixel_first[i] = 1'b0;
        end
        if ((j > i) & pixel_equal[i][j]) begin
          pixel_count[i] = pixel_count[i] + 3'd1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      beat_items[b] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        bank_select[b][i] = pixel_first[i] & (pixel_bank[i] == 2'(b));
        beat_items[b] = beat_items[b] + 3'(bank_select[b][i]);
      end
    end
  end

  // ITEM STAGE
  // Each bank queue takes up to two of the beat's items a cycle, on its own. The beat moves on
  // once every bank has taken its items.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      item_pending[b] = item_select[b] & ~item_done[b];
      first_item[b] = 2'd0;
      second_item[b] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (item_pending[b][i]) begin
          second_item[b] = first_item[b];
          first_item[b] = 2'(i);
        end
      end
      pending_items[b] = (pending_left[b] >= 3'd2) ? 2'd2 : 2'(pending_left[b]);
      if (!item_stage_valid) begin
        push_items[b] = 2'd0;
      end else if ((pending_items[b] == 2'd2) & queue_room_two[b]) begin
        push_items[b] = 2'd2;
      end else if ((pending_items[b] != 2'd0) & queue_room_one[b]) begin
        push_items[b] = 2'd1;
      end else begin
        push_items[b] = 2'd0;
      end
      item_pushed[b] = 4'd0;
      if (push_items[b] != 2'd0) begin
        item_pushed[b] = item_pushed[b] | (4'd1 << first_item[b]);
      end
      if (push_items[b] == 2'd2) begin
        item_pushed[b] = item_pushed[b] | (4'd1 << second_item[b]);
      end
      first_color[b] = item_color[first_item[b]];
      first_row[b] = item_row[first_item[b]];
      first_count[b] = item_count[first_item[b]];
      second_color[b] = item_color[second_item[b]];
      second_row[b] = item_row[second_item[b]];
      second_count[b] = item_count[second_item[b]];
    end
  end

  // A bank is done with the beat when its queue takes all of its items left. The number left
  // is kept in a flop for each bank.
  always_comb begin
    item_stage_advance = 1'b1;
    for (int b = 0; b < 4; b++) begin
      bank_finishing[b] = (pending_left[b] == 3'd0)
                          | ((pending_left[b] == 3'd1) & queue_room_one[b])
                          | ((pending_left[b] == 3'd2) & queue_room_two[b]);
      if (!bank_finishing[b]) begin
        item_stage_advance = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      item_stage_valid <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        item_done[b] <= 4'd0;
        pending_left[b] <= 3'd0;
      end
    end else begin
      if (beat_stage_advance) begin
        item_stage_valid <= beat_stage_valid;
      end
      for (int b = 0; b < 4; b++) begin
        if (beat_stage_advance) begin
          item_done[b] <= 4'd0;
          pending_left[b] <= (overflow_flag | !beat_stage_valid) ? 3'd0 : beat_items[b];
        end else begin
          item_done[b] <= item_done[b] | item_pushed[b];
          pending_left[b] <= pending_left[b] - 3'(push_items[b]);
        end
      end
    end
  end

  // Beats after an overflow carry no items
  always_ff @(posedge clk) begin
    if (beat_stage_advance) begin
      item_color <= beat_color;
      for (int i = 0; i < 4; i++) begin
        item_row[i] <= pixel_home[i];
        item_count[i] <= pixel_count[i];
        item_select[i] <= overflow_flag ? 4'd0 : bank_select[i];
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    plt_bank_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .clear(drop),
      .push_items(push_items[b]),
      .push_color({second_color[b], first_color[b]}),
      .push_row({second_row[b], first_row[b]}),
      .push_count({second_count[b], first_count[b]}),
      .level(queue_level[b]),
      .room_one(queue_room_one[b]),
      .room_two(queue_room_two[b]),
      .head_valid(head_valid[b]),
      .head_color(head_color[b]),
      .head_row(head_row[b]),
      .head_count(head_count[b]),
      .pop(head_take[b])
    );

    plt_histogram_bank u_bank (
      .clk(clk),
      .reset(reset),
      .item_valid(head_valid[b]),
      .item_color(head_color[b]),
      .item_row(head_row[b]),
      .item_count(head_count[b]),
      .item_take(head_take[b]),
      .drop(drop),
      .flush(flush),
      .clear(clear),
      .busy(bank_busy[b]),
      .dirty(bank_dirty[b]),
      .allocate(bank_allocate[b]),
      .bank_full(bank_full[b]),
      .scanning(scanning),
      .scan_group(next_group[3:0]),
      .group_word(bank_group_word[b]),
      .group_any(bank_group_any[b]),
      .scan_read(bank_scan_read[b]),
      .scan_row(scan_address[7:0]),
      .read_color(bank_read_color[b]),
      .read_count(bank_read_count[b])
    );
  end

  // DISTINCT COLORS
  // Allocations are counted a cycle late, and the flush waits for the count to settle. A probe
  // that goes round a full bank has found the 257th color as well.
  assign allocated_sum = 3'(allocated[0]) + 3'(allocated[1]) + 3'(allocated[2]) + 3'(allocated[3]);

  assign overflow_set = ((distinct + 10'(allocated_sum)) > 10'd256) | (full_seen != 4'b0);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      allocated <= 4'b0;
      full_seen <= 4'b0;
      distinct <= 10'd0;
      overflow_flag <= 1'b0;
    end else begin
      allocated <= bank_allocate & {4{!overflow_flag}};
      full_seen <= bank_full & {4{!overflow_flag}};
      distinct <= distinct + 10'(allocated_sum);
      if (overflow_set) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  // Banks and queues are emptied after an overflow and on a release, from a flop of its own
  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
    end else begin
      drop <= release_bins | (!clear & (overflow_flag | overflow_set));
    end
  end

  assign overflow = overflow_flag;

  // PASS SCAN
  // Occupied bins are found a group of 16 at a time. The search picks the next non-empty group,
  // the group word is fetched through the banks a cycle later, and the last stage takes the
  // lowest set bit of the word it holds, one bin a cycle.
  assign scanning = scan_running;
  assign group_any = bank_group_any;

  // Non-empty groups not yet handed on, lowest first
  always_comb begin
    search_chunk = search_left;
    for (int c = 0; c < 4; c++) begin
      search_chunk_any[c] = |search_chunk[c];
      search_chunk_lowest[c] = search_chunk[c] & (~search_chunk[c] + 16'd1);
    end
    search_chunk_first[0] = search_chunk_any[0];
    search_chunk_first[1] = search_chunk_any[1] & !search_chunk_any[0];
    search_chunk_first[2] = search_chunk_any[2] & !(|search_chunk_any[1:0]);
    search_chunk_first[3] = search_chunk_any[3] & !(|search_chunk_any[2:0]);
    for (int c = 0; c < 4; c++) begin
      search_lowest[16 * c +: 16] = search_chunk_lowest[c] & {16{search_chunk_first[c]}};
    end
    search_found = |search_chunk_any;
    search_group = 6'd0;
    for (int g = 0; g < 64; g++) begin
      if (search_lowest[g]) begin
        search_group = 6'(g);
      end
    end
  end

  assign lowest_bit = group_bits & (~group_bits + 16'd1);
  assign bits_left = group_bits & ~lowest_bit;
  assign scan_emit = scan_running & (group_bits != 16'd0);

  // Whether the held group is down to its last bin is kept in a flop, so the hand-over of the
  // next word does not wait for the bit search
  assign group_take = scan_running & word_valid & bits_last;
  assign word_load = scan_running & next_valid & (!word_valid | group_take);
  assign next_load = scan_running & search_found & (!next_valid | word_load);
  assign take_word = bank_group_word[next_group[5:4]];

  always_comb begin
    lowest_index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (lowest_bit[k]) begin
        lowest_index = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      scan_running <= 1'b0;
      next_valid <= 1'b0;
      word_valid <= 1'b0;
      group_bits <= 16'd0;
      bits_last <= 1'b1;
      scan_read <= 1'b0;
      data_pending <= 1'b0;
      bin_valid <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      pass_end <= 1'b0;
      scan_read <= scan_emit;
      data_pending <= scan_read;
      bin_valid <= data_pending;
      if ((state == HIST_FULL) & pass_start) begin
        scan_running <= 1'b1;
        next_valid <= 1'b0;
        word_valid <= 1'b0;
        group_bits <= 16'd0;
        bits_last <= 1'b1;
      end else if (scan_running) begin
        if (next_load) begin
          next_valid <= 1'b1;
        end else if (word_load) begin
          next_valid <= 1'b0;
        end
        if (word_load) begin
          word_valid <= 1'b1;
        end else if (group_take) begin
          word_valid <= 1'b0;
        end
        if (group_take) begin
          group_bits <= word_bits;
          bits_last <= ((word_bits & (word_bits - 16'd1)) == 16'd0);
        end else if (scan_emit) begin
          group_bits <= bits_left;
          bits_last <= ((bits_left & (bits_left - 16'd1)) == 16'd0);
        end
        if (scan_idle) begin
          scan_running <= 1'b0;
          pass_end <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == HIST_FULL) & pass_start) begin
      search_left <= group_any;
    end else if (next_load) begin
      search_left <= search_left & ~search_lowest;
    end
    if (next_load) begin
      next_group <= search_group;
    end
    if (word_load) begin
      word_bits <= take_word;
      word_index <= next_group;
    end
    if (group_take) begin
      group_index <= word_index;
    end
    if (scan_emit) begin
      scan_address <= {group_index, lowest_index};
    end
    if (scan_read) begin
      data_bank <= scan_address[9:8];
    end
    if (data_pending) begin
      bin_color <= bank_read_color[data_bank];
      bin_count <= bank_read_count[data_bank];
    end
  end

  assign scan_idle = !search_found & !next_valid & !word_valid & (group_bits == 16'd0) & !scan_read & !data_pending;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_scan_read[b] = scan_read & (scan_address[9:8] == 2'(b));
    end
  end

endmodule
