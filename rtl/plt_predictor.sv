// Palette predictor: reuse match, palette order and the next predictor in a pair of 64x28 macros.
module plt_predictor
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [5:0] palette_size,
  input  logic [31:0][23:0] palette_color,
  input  logic slice_start,
  input  logic [6:0] pred_size,
  input  logic skip,
  output logic done,
  output palette_info_t info,
  input  logic palette_read,
  input  logic palette_macro,
  input  logic [5:0] palette_address,
  output logic [23:0] palette_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    MATCH,
    PLACE,
    FILL,
    FINISH
  } state_t;

  state_t state;
  logic current;                    // macro holding the predictor and the last palette
  logic [6:0] in_use;
  logic [5:0] entries;
  logic [6:0] size_limit;
  logic [31:0] entry_mask;
  logic [6:0] info_in_use;

  logic [1:0][27:0] macro_data;
  logic [23:0] current_data;
  logic [1:0] stage3_take;
  logic read_grant;
  logic write_grant;
  logic read_request;
  logic read_fire;
  logic write_request;
  logic write_fire;
  logic [5:0] write_address;
  logic [23:0] write_color;

  logic [6:0] read_pointer;
  logic fetch_valid;
  logic [5:0] fetch_pointer;

  assign current_data = current ? macro_data[1][23:0] : macro_data[0][23:0];

  // STAGE 3 PRIORITY
  // A stage-3 read takes its macro for the cycle, and the stage-2 access to it waits.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      stage3_take[macro] = palette_read && palette_macro == macro[0];
    end
  end

  assign read_grant = !stage3_take[current];
  assign write_grant = !stage3_take[!current];
  assign read_fire = read_request && read_grant;
  assign write_fire = write_request && write_grant;

  // MATCH PIPELINE
  logic [23:0] entry;
  logic entry_valid;
  logic [5:0] entry_pointer;
  logic [31:0] equal;
  logic equal_valid;
  logic [5:0] equal_pointer;
  logic [31:0] candidates;
  logic [31:0] prefix;
  logic [31:0] pick;
  logic picked;
  logic pick_valid;
  logic [31:0] pick_entry;
  logic [5:0] pick_pointer;
  logic [31:0] matched;
  logic [5:0] reused_count;
  logic [31:0][4:0] remap;
  logic [31:0][5:0] position;
  logic [31:0] reused_palette;
  logic [63:0] reused_entry;
  logic match_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      equal_valid <= 1'b0;
    end else begin
      entry_valid <= fetch_valid && state == MATCH;
      equal_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      entry <= current_data;
      entry_pointer <= fetch_pointer;
    end
    equal_pointer <= entry_pointer;
    for (int index = 0; index < 32; index++) begin
      equal[index] <= entry_valid && entry_mask[index] && entry == palette_color[index];
    end
  end

  // Lowest unmatched palette entry equal to this predictor entry. Only the matched flags close a loop
  // here, so the palette order is recorded a cycle later.
  always_comb begin
    candidates = equal & ~matched;
    prefix = candidates;
    for (int level = 0; level < 5; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
    pick = candidates & ~(prefix << 1);
    picked = prefix[31];
  end

  always_ff @(posedge clk) begin
    if (reset || start || skip) begin
      matched <= 32'd0;
      pick_valid <= 1'b0;
    end else begin
      matched <= matched | pick;
      pick_valid <= picked;
    end
  end

  always_ff @(posedge clk) begin
    pick_pointer <= equal_pointer;
    pick_entry <= pick;
  end

  assign match_end = read_pointer == in_use && !fetch_valid && !entry_valid && !equal_valid && !pick_valid;

  // PLACE
  // Palette entries are looked up into a two-entry write queue. The lookup sees only the queue count
  // of the cycle before, so the stage-3 grant reaches only the queue pointers.
  logic [31:0] place_select;           // one-hot entry to look up
  logic [5:0] place_remaining;
  logic [5:0] next_index;
  logic place_matched;
  logic place_load;
  logic place_end;
  logic place_record;
  logic [31:0] place_entry;
  logic [4:0] place_index;
  logic [4:0] selected_remap;
  logic [23:0] selected_color;
  logic [1:0] queue_count;
  logic queue_head;
  logic queue_tail;
  logic [1:0][5:0] queue_address;
  logic [1:0][23:0] queue_color;
  logic queue_write;

  assign place_matched = |(matched & place_select);
  assign place_load = state == PLACE && place_remaining != 6'd0 && queue_count != 2'd2;
  assign place_end = place_remaining == 6'd0 && queue_count == 2'd0;
  assign queue_write = state == PLACE && write_fire;

  always_comb begin
    selected_remap = 5'd0;
    selected_color = 24'd0;
    for (int index = 0; index < 32; index++) begin
      selected_remap = selected_remap | (place_select[index] ? remap[index] : 5'd0);
      selected_color = selected_color | (place_select[index] ? palette_color[index] : 24'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      place_record <= 1'b0;
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      place_record <= place_load && !place_matched;
      queue_count <= queue_count + 2'(place_load) - 2'(queue_write);
      if (place_load) begin
        queue_tail <= !queue_tail;
      end
      if (queue_write) begin
        queue_head <= !queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_load) begin
      queue_address[queue_tail] <= place_matched ? 6'(selected_remap) : next_index;
      queue_color[queue_tail] <= selected_color;
      place_entry <= place_select;
      place_index <= next_index[4:0];
    end
  end

  // FILL
  logic [23:0] hold;
  logic hold_valid;
  logic source_valid;
  logic [23:0] source_color;
  logic fill_wanted;
  logic consumed;
  logic fill_open;
  logic skip_entry;
  logic [6:0] fill_count;
  logic fill_end;

  assign source_valid = hold_valid || (fetch_valid && state == FILL);
  assign source_color = hold_valid ? hold : current_data;
  assign fill_wanted = source_valid && fill_count != size_limit;
  assign consumed = source_valid && (!fill_wanted || write_grant);
  assign fill_open = state == FILL && read_pointer != in_use && fill_count != size_limit && (!source_valid || consumed);
  assign skip_entry = fill_open && reused_entry[read_pointer[5:0]];
  assign fill_end = (read_pointer == in_use || fill_count == size_limit) && !fetch_valid && !hold_valid;

  // STAGE 2 REQUESTS
  always_comb begin
    read_request = 1'b0;
    write_request = 1'b0;
    write_address = fill_count[5:0];
    write_color = source_color;
    case (state)
      MATCH: begin
        read_request = read_pointer != in_use;
      end
      PLACE: begin
        write_request = queue_count != 2'd0;
        write_address = queue_address[queue_head];
        write_color = queue_color[queue_head];
      end
      FILL: begin
        read_request = fill_open && !reused_entry[read_pointer[5:0]];
        write_request = fill_wanted;
      end
      default: begin
        read_request = 1'b0;
      end
    endcase
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      current <= 1'b0;
      in_use <= 7'd0;
      info_in_use <= 7'd0;
      entries <= 6'd0;
      fetch_valid <= 1'b0;
      hold_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      fetch_valid <= read_fire;
      done <= state == FINISH || skip;
      if (start) begin
        state <= MATCH;
        entries <= palette_size;
        info_in_use <= slice_start ? 7'd0 : in_use;
        if (slice_start) begin
          in_use <= 7'd0;
        end
      end else if (skip) begin
        entries <= 6'd0;
        info_in_use <= slice_start ? 7'd0 : in_use;
        if (slice_start) begin
          in_use <= 7'd0;
        end
      end else begin
        case (state)
          MATCH: begin
            if (match_end) begin
              state <= PLACE;
            end
          end
          PLACE: begin
            if (place_end) begin
              state <= FILL;
            end
          end
          FILL: begin
            if (fetch_valid && !consumed) begin
              hold_valid <= 1'b1;
            end else if (consumed) begin
              hold_valid <= 1'b0;
            end
            if (fill_end) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            state <= IDLE;
            in_use <= fill_count;
            current <= !current;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    fetch_pointer <= read_pointer[5:0];
    if (start) begin
      size_limit <= pred_size;
      place_select <= 32'd1;
      place_remaining <= palette_size;
      read_pointer <= 7'd0;
      for (int index = 0; index < 32; index++) begin
        entry_mask[index] <= 6'(index) < palette_size;
      end
    end else if (state == MATCH && match_end) begin
      next_index <= reused_count;
    end else if (place_load) begin
      place_select <= place_select << 1;
      place_remaining <= place_remaining - 6'd1;
      if (!place_matched) begin
        next_index <= next_index + 6'd1;
      end
    end else if (state == PLACE && place_end) begin
      read_pointer <= 7'd0;
      fill_count <= 7'(entries);
    end
    if (read_fire || skip_entry) begin
      read_pointer <= read_pointer + 7'd1;
    end
    if (write_fire && state == FILL) begin
      fill_count <= fill_count + 7'd1;
    end
    if (fetch_valid && state == FILL && !consumed) begin
      hold <= current_data;
    end
  end

  // PALETTE ORDER
  always_ff @(posedge clk) begin
    if (reset || start || skip) begin
      reused_count <= 6'd0;
      remap <= '0;
      position <= '0;
      reused_palette <= 32'd0;
      reused_entry <= 64'd0;
    end else if (pick_valid) begin
      for (int index = 0; index < 32; index++) begin
        if (pick_entry[index]) begin
          remap[index] <= reused_count[4:0];
        end
      end
      position[reused_count[4:0]] <= pick_pointer;
      reused_palette[reused_count[4:0]] <= 1'b1;
      reused_entry[pick_pointer] <= 1'b1;
      reused_count <= reused_count + 6'd1;
    end else if (place_record) begin
      for (int index = 0; index < 32; index++) begin
        if (place_entry[index]) begin
          remap[index] <= place_index;
        end
      end
    end
  end

  // MACROS
  logic [1:0] enable;
  logic [1:0] write;
  logic [1:0][5:0] address;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (macro[0] == current) begin
        enable[macro] = stage3_take[macro] || read_fire;
        write[macro] = 1'b0;
        address[macro] = stage3_take[macro] ? palette_address : read_pointer[5:0];
      end else begin
        enable[macro] = stage3_take[macro] || write_fire;
        write[macro] = write_fire;
        address[macro] = stage3_take[macro] ? palette_address : write_address;
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    plt_sram_64x28 u_sram (
      .clk(clk),
      .enable(enable[macro]),
      .write(write[macro]),
      .address(address[macro]),
      .write_data({4'd0, write_color}),
      .read_data(macro_data[macro])
    );
  end

  // STAGE 3 READ DATA
  logic stage3_returning;
  logic stage3_macro;
  logic [23:0] stage3_hold;
  logic [23:0] stage3_data;

  assign stage3_data = stage3_macro ? macro_data[1][23:0] : macro_data[0][23:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_returning <= 1'b0;
      stage3_macro <= 1'b0;
    end else begin
      stage3_returning <= palette_read;
      if (palette_read) begin
        stage3_macro <= palette_macro;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_returning) begin
      stage3_hold <= stage3_data;
    end
  end

  assign palette_read_data = stage3_returning ? stage3_data : stage3_hold;

  // INFO
  always_comb begin
    info.palette_size = entries;
    info.pred_in_use = info_in_use;
    info.reused_count = reused_count;
    info.vertical = 1'b0;
    info.escape_count = 11'd0;
    info.pred_macro = current;
    info.remap = remap;
    info.reused = reused_palette;
    info.pred_position = position;
  end

endmodule
