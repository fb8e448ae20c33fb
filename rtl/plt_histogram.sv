// Color histogram of one CU, with bins in order of first appearance and the pass port for clustering.
module plt_histogram (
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

  localparam int BANKS = 4;

  typedef enum logic [1:0] {
    HIST_FREE,
    HIST_COUNT,
    HIST_FULL,
    HIST_PASS
  } hist_state_t;

  hist_state_t state;
  logic ending;
  logic release_seen;
  logic clear;
  logic counting_idle;

  // BEAT STAGE
  logic beat_stage_valid;
  logic [3:0][23:0] beat_color;
  logic beat_stage_advance;
  logic beat_accept;
  logic spare_valid;
  logic [95:0] spare_data;
  logic [1:0] held_beats;

  logic [3:0] pixel_equal [4];
  logic [3:0] pixel_first;
  logic [2:0] pixel_count [4];
  logic [1:0] pixel_slot [4];
  logic [2:0] beat_items;
  logic [3:0][23:0] slot_color;
  logic [3:0][2:0] slot_count;

  // ITEM STAGE
  logic item_valid;
  logic item_second;
  logic [2:0] item_total;
  logic [3:0][23:0] item_color;
  logic [3:0][2:0] item_count;
  logic item_done;
  logic [1:0] port_valid;
  logic [1:0][23:0] port_color;
  logic [1:0][2:0] port_count;

  // LOOKUP STAGE
  logic [1:0] look_valid;
  logic [1:0][23:0] look_color;
  logic [1:0][2:0] look_count;
  logic [1:0][1:0] look_same_decide;
  logic [1:0][1:0] look_same_write;

  // DECIDE STAGE
  logic [1:0] decide_valid;
  logic [1:0][23:0] decide_color;
  logic [1:0][2:0] decide_count;
  logic [1:0][1:0] same_decide;
  logic [1:0][1:0] same_write;
  logic [1:0] table_hit;
  logic [1:0][7:0] table_entry;
  logic [1:0] known;
  logic [1:0][7:0] known_entry;
  logic [1:0] miss;
  logic [1:0][7:0] decide_entry;
  logic [9:0] distinct_after;
  logic [8:0] distinct;
  logic overflow_flag;
  logic overflow_set;
  logic keep;

  // WRITE STAGE
  logic [1:0] write_valid;
  logic [1:0] write_new;
  logic [1:0][7:0] write_entry;
  logic [1:0][23:0] write_color;
  logic [1:0][2:0] write_count;
  logic [1:0] retired_valid;
  logic [1:0][7:0] retired_entry;
  logic [1:0][23:0] retired_color;
  logic [1:0][2:0] retired_count;
  logic [1:0][23:0] landing_color;
  logic [1:0][2:0] landing_count;
  logic bank_phase;

  // BANKS
  logic [BANKS-1:0] bank_update;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_touched;
  logic [BANKS-1:0][23:0] bank_color;
  logic [BANKS-1:0][9:0] bank_count;

  // PASS
  logic pass_begin;
  logic pass_running;
  logic pass_read;
  logic [7:0] pass_entry;
  logic [7:0] pass_read_entry;
  logic pass_last;
  logic [2:0] pass_flight;
  logic pass_data_valid;
  logic [3:0] pass_tail;
  logic [23:0] bin_color_next;
  logic [BANKS-1:0][9:0] touched_count;
  logic [11:0] sum_count;

  // STATE
  // The release is registered before it fans out to every entry and bank row
  always_ff @(posedge clk) begin
    if (reset) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= release_bins;
    end
  end

  assign clear = release_seen;
  assign counting_idle = !beat_stage_valid & !spare_valid & !item_valid & (look_valid == 2'b0) & (decide_valid == 2'b0) & (write_valid == 2'b0) & (bank_busy == '0);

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
  assign beat_stage_advance = !item_valid | item_done;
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

  // MERGE
  // Equal colors of a beat become one item at the first pixel's position, and the items are
  // packed into slots in pixel order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        pixel_equal[i][j] = (beat_color[i] == beat_color[j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      pixel_first[i] = 1'b1;
      pixel_count[i] = 3'd1;
      pixel_slot[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if ((j < i) & pixel_equal[i][j]) begin
          pixel_first[i] = 1'b0;
        end
        if ((j > i) & pixel_equal[i][j]) begin
          pixel_count[i] = pixel_count[i] + 3'd1;
        end
      end
    end
    for (int i = 1; i < 4; i++) begin
      pixel_slot[i] = pixel_slot[i-1] + 2'(pixel_first[i-1]);
    end
    beat_items = 3'(pixel_first[0]) + 3'(pixel_first[1]) + 3'(pixel_first[2]) + 3'(pixel_first[3]);
    for (int k = 0; k < 4; k++) begin
      slot_color[k] = 24'd0;
      slot_count[k] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        if (pixel_first[i] & (pixel_slot[i] == 2'(k))) begin
          slot_color[k] = slot_color[k] | beat_color[i];
          slot_count[k] = slot_count[k] | pixel_count[i];
        end
      end
    end
  end

  // ITEM STAGE
  // The lookup takes two items a cycle in slot order, so a beat of three or four items holds the
  // stage for a second cycle. Beats after an overflow carry no items.
  assign item_done = item_valid & (item_second | (item_total <= 3'd2));

  always_comb begin
    if (item_second) begin
      port_valid[0] = item_valid & (item_total >= 3'd3);
      port_valid[1] = item_valid & (item_total == 3'd4);
      port_color = {item_color[3], item_color[2]};
      port_count = {item_count[3], item_count[2]};
    end else begin
      port_valid[0] = item_valid & (item_total >= 3'd1);
      port_valid[1] = item_valid & (item_total >= 3'd2);
      port_color = {item_color[1], item_color[0]};
      port_count = {item_count[1], item_count[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      item_valid <= 1'b0;
      item_second <= 1'b0;
      item_total <= 3'd0;
    end else if (beat_stage_advance) begin
      item_valid <= beat_stage_valid;
      item_second <= 1'b0;
      item_total <= overflow_flag ? 3'd0 : beat_items;
    end else begin
      item_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_stage_advance & beat_stage_valid) begin
      item_color <= slot_color;
      item_count <= slot_count;
    end
  end

  // LOOKUP STAGE
  // Entries decided or being written are not yet in the table, so each item is also compared with
  // the items of both later stages.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      look_valid <= 2'b0;
    end else begin
      look_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (port_valid[p]) begin
        look_color[p] <= port_color[p];
        look_count[p] <= port_count[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        look_same_decide[p][q] = decide_valid[q] & (look_color[p] == decide_color[q]);
        look_same_write[p][q] = write_valid[q] & (look_color[p] == write_color[q]);
      end
    end
  end

  plt_color_table u_table (
    .clk(clk),
    .reset(reset),
    .clear(clear),
    .search_valid(port_valid),
    .search_color(port_color),
    .hit(table_hit),
    .hit_entry(table_entry),
    .write_valid(write_valid & write_new),
    .write_entry(write_entry),
    .write_color(write_color)
  );

  // DECIDE STAGE
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      decide_valid <= 2'b0;
    end else begin
      decide_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (look_valid[p]) begin
        decide_color[p] <= look_color[p];
        decide_count[p] <= look_count[p];
        same_decide[p] <= look_same_decide[p];
        same_write[p] <= look_same_write[p];
      end
    end
  end

  // An item equal to one decided a cycle ahead takes that item's entry, now in the write stage, and
  // one equal to an item that was being written takes the entry it retired with. A miss takes the
  // next entry, port 0 first.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      known[p] = 1'b1;
      if (table_hit[p]) begin
        known_entry[p] = table_entry[p];
      end else if (same_decide[p][0]) begin
        known_entry[p] = write_entry[0];
      end else if (same_decide[p][1]) begin
        known_entry[p] = write_entry[1];
      end else if (same_write[p][0]) begin
        known_entry[p] = retired_entry[0];
      end else if (same_write[p][1]) begin
        known_entry[p] = retired_entry[1];
      end else begin
        known[p] = 1'b0;
        known_entry[p] = table_entry[p];
      end
      miss[p] = decide_valid[p] & !known[p];
    end
    decide_entry[0] = known[0] ? known_entry[0] : distinct[7:0];
    decide_entry[1] = known[1] ? known_entry[1] : distinct[7:0] + 8'(miss[0]);
    distinct_after = 10'(distinct) + 10'(miss[0]) + 10'(miss[1]);
  end

  // DISTINCT COLORS
  assign overflow_set = (distinct_after > 10'd256);
  assign keep = !overflow_flag & !overflow_set;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      distinct <= 9'd0;
      overflow_flag <= 1'b0;
    end else begin
      if (keep) begin
        distinct <= distinct_after[8:0];
      end
      if (overflow_set) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  assign overflow = overflow_flag;

  // WRITE STAGE
  // New entries are written to the table. Each item is handed to bank 2p + phase of its port p,
  // with the phase changing every cycle, so each bank takes an item every other cycle at most.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      write_valid <= 2'b0;
      retired_valid <= 2'b0;
      bank_phase <= 1'b0;
    end else begin
      write_valid <= decide_valid & {2{keep}};
      retired_valid <= write_valid;
      bank_phase <= !bank_phase;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (decide_valid[p]) begin
        write_new[p] <= miss[p];
        write_entry[p] <= decide_entry[p];
        write_color[p] <= decide_color[p];
        write_count[p] <= decide_count[p];
      end
      if (write_valid[p]) begin
        retired_entry[p] <= write_entry[p];
        retired_color[p] <= write_color[p];
        retired_count[p] <= write_count[p];
      end
      if (retired_valid[p]) begin
        landing_color[p] <= retired_color[p];
        landing_count[p] <= retired_count[p];
      end
    end
  end

  // BANKS
  // A bank writes its item's row three cycles after the item leaves the decide stage, when the
  // port's color and count are in the landing registers.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_update[b] = decide_valid[b / 2] & keep & (bank_phase == 1'(b % 2));

    plt_histogram_bank u_bank (
      .clk(clk),
      .reset(reset),
      .clear(clear),
      .update_valid(bank_update[b]),
      .update_entry(decide_entry[b / 2]),
      .write_color(landing_color[b / 2]),
      .write_count(landing_count[b / 2]),
      .busy(bank_busy[b]),
      .pass_read(pass_read),
      .pass_entry(pass_read_entry),
      .read_touched(bank_touched[b]),
      .read_color(bank_color[b]),
      .read_count(bank_count[b])
    );
  end

  // PASS
  // Entry e is read from all four banks in one cycle, entry 0 in the cycle of pass_start. The bin
  // is the color of a bank that holds the entry and the sum of the partial counts, saturated. It is
  // formed from the macro outputs in the cycle they arrive, so a bank read is two cycles from its
  // bin, and the pass ends the cycle after its last bin.
  assign pass_begin = (state == HIST_FULL) & pass_start;
  assign pass_read = (pass_begin & (distinct != 9'd0)) | pass_running;
  assign pass_read_entry = pass_running ? pass_entry : 8'd0;
  assign pass_last = (9'(pass_read_entry) + 9'd1 == distinct);
  assign pass_data_valid = pass_flight[2];

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      pass_running <= 1'b0;
      pass_flight <= 3'b0;
      pass_tail <= 4'b0;
      bin_valid <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      pass_running <= pass_read & !pass_last;
      pass_flight <= {pass_flight[1:0], pass_read};
      bin_valid <= pass_data_valid;
      pass_tail <= {pass_tail[2:0], (pass_read & pass_last) | (pass_begin & (distinct == 9'd0))};
      pass_end <= pass_tail[3];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_read) begin
      pass_entry <= pass_read_entry + 8'd1;
    end
  end

  always_comb begin
    bin_color_next = 24'd0;
    for (int b = 0; b < BANKS; b++) begin
      touched_count[b] = 10'd0;
      if (bank_touched[b]) begin
        bin_color_next = bin_color_next | bank_color[b];
        touched_count[b] = bank_count[b];
      end
    end
  end

  assign sum_count = 12'(touched_count[0]) + 12'(touched_count[1]) + 12'(touched_count[2]) + 12'(touched_count[3]);

  always_ff @(posedge clk) begin
    if (pass_data_valid) begin
      bin_color <= bin_color_next;
      bin_count <= (sum_count > 12'd1023) ? 10'h3FF : sum_count[9:0];
    end
  end

endmodule
