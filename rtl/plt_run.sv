// Run coding of one CU's index map in snake order at one pixel a cycle.
module plt_run
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  cu_tag_t tag,
  input  palette_info_t info,
  output logic map_read,
  output logic map_select,
  output logic [7:0] map_address,
  input  logic [31:0] map_data,
  output logic buffer_valid,
  output logic buffer_select,
  output logic [7:0] buffer_address,
  input  logic buffer_grant,
  input  logic [127:0] buffer_read_data,
  output logic [10:0] pixels_done,
  output logic beat_valid,
  output logic [63:0] beat_data,
  input  logic beat_ready,
  output logic done,
  output logic [31:0] cost,
  output logic [15:0] run_count
);

  typedef struct packed {
    logic final_item;
    logic first;
    logic equal_previous;
    logic equal_above;
    logic [5:0] value;
    logic read;
    logic [1:0] lane;
    logic [7:0] word;
  } pixel_t;

  typedef struct packed {
    logic final_item;
    logic token_valid;
    logic token_mode;
    logic [9:0] token_length;
    logic [5:0] token_index;
    logic escape;
    logic read;
    logic [1:0] lane;
    logic [7:0] word;
  } decision_t;

  typedef struct packed {
    logic final_item;
    logic token_valid;
    logic escape;
    logic [26:0] escape_value;
    logic token_mode;
    logic [9:0] token_length;
    logic [5:0] token_index;
  } beat_t;

  // SCAN POSITION
  logic scan_active;
  logic scan_final;
  logic [4:0] line;
  logic [4:0] step;
  logic [4:0] width_last;
  logic [4:0] coordinate;
  logic [4:0] column;
  logic [4:0] row;
  logic [7:0] word;
  logic issue;
  logic [2:0] pixel_count;
  logic f2_valid;
  logic f3_valid;
  logic [2:0] pixel_outstanding;

  assign width_last = tag.size32 ? 5'd31 : 5'd15;
  assign coordinate = line[0] ? (~step & width_last) : step;
  assign column = info.vertical ? line : coordinate;
  assign row = info.vertical ? coordinate : line;
  assign word = tag.size32 ? {row, column[4:2]} : {2'b00, row[3:0], column[3:2]};

  // Items in the two front stages count against the queue, so no stage ahead of it stalls.
  assign pixel_outstanding = pixel_count + 3'(f2_valid) + 3'(f3_valid);
  assign issue = scan_active && pixel_outstanding < 3'd4;

  assign map_read = issue && !scan_final && (info.vertical || step[1:0] == 2'b00);
  assign map_select = tag.buffer;
  assign map_address = word;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_final <= 1'b0;
      line <= 5'd0;
      step <= 5'd0;
    end else if (start) begin
      scan_active <= 1'b1;
      scan_final <= 1'b0;
      line <= 5'd0;
      step <= 5'd0;
    end else if (issue) begin
      if (scan_final) begin
        scan_active <= 1'b0;
      end else if (step == width_last) begin
        step <= 5'd0;
        line <= line + 5'd1;
        scan_final <= line == width_last;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // MAP WORD AND LINE ABOVE
  logic f2_final;
  logic f2_first;
  logic f2_has_above;
  logic [4:0] f2_coordinate;
  logic [1:0] f2_lane;
  logic [7:0] f2_word;
  logic [5:0] value;
  logic [5:0] above;
  logic [5:0] previous_line [32];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    f2_final <= scan_final;
    f2_first <= !scan_final && line == 5'd0 && step == 5'd0;
    f2_has_above <= line != 5'd0;
    f2_coordinate <= coordinate;
    f2_lane <= column[1:0];
    f2_word <= word;
  end

  assign value = map_data[8 * f2_lane +: 6];
  assign above = previous_line[f2_coordinate];

  always_ff @(posedge clk) begin
    if (f2_valid && !f2_final) begin
      previous_line[f2_coordinate] <= value;
    end
  end

  // COMPARES
  logic f3_final;
  logic f3_first;
  logic f3_has_above;
  logic [5:0] f3_value;
  logic [5:0] f3_above;
  logic [1:0] f3_lane;
  logic [7:0] f3_word;
  logic [5:0] previous_value;
  logic escape_here;
  logic escape_word_valid;
  logic [7:0] escape_word_address;
  pixel_t pixel_in;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_final <= f2_final;
    f3_first <= f2_first;
    f3_has_above <= f2_has_above;
    f3_value <= value;
    f3_above <= above;
    f3_lane <= f2_lane;
    f3_word <= rotate_word(f2_word, tag.rotation);
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      previous_value <= f3_value;
    end
  end

  // Every escape leaves its word in the escape register, read or not, so a read is needed only
  // when the word differs from that of the escape before it.
  assign escape_here = f3_valid && !f3_final && f3_value == ESCAPE_INDEX;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      escape_word_valid <= 1'b0;
    end else if (escape_here) begin
      escape_word_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (escape_here) begin
      escape_word_address <= f3_word;
    end
  end

  assign pixel_in.final_item = f3_final;
  assign pixel_in.first = f3_first;
  assign pixel_in.equal_previous = f3_value == previous_value;
  assign pixel_in.equal_above = f3_has_above && f3_value == f3_above;
  assign pixel_in.value = f3_value;
  assign pixel_in.read = escape_here && !(escape_word_valid && escape_word_address == f3_word);
  assign pixel_in.lane = f3_lane;
  assign pixel_in.word = f3_word;

  // PIXEL QUEUE
  pixel_t pixel_queue [4];
  logic [1:0] pixel_write;
  logic [1:0] pixel_read;
  logic decide;
  pixel_t pixel;

  assign pixel = pixel_queue[pixel_read];

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      pixel_queue[pixel_write] <= pixel_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      pixel_write <= 2'd0;
      pixel_read <= 2'd0;
      pixel_count <= 3'd0;
    end else begin
      if (f3_valid) begin
        pixel_write <= pixel_write + 2'd1;
      end
      if (decide) begin
        pixel_read <= pixel_read + 2'd1;
      end
      pixel_count <= pixel_count + 3'(f3_valid) - 3'(decide);
    end
  end

  // RUN DECISION
  // One-cycle loop on the run state. While the index run is alive every pixel of the run equals
  // its first, so comparing with the previous pixel stands in for comparing with the run index.
  logic prefer_above;
  logic index_alive;
  logic above_alive;
  logic [9:0] run_length;
  logic [5:0] run_index;
  logic index_match;
  logic above_match;
  logic extend;
  logic emit;
  logic [1:0] decision_count;
  decision_t decision_in;

  assign decide = pixel_count != 3'd0 && decision_count != 2'd2;
  assign index_match = index_alive && pixel.equal_previous;
  assign above_match = above_alive && pixel.equal_above;
  assign extend = !pixel.first && !pixel.final_item && (index_match || above_match);
  assign emit = !pixel.first && !extend;

  always_ff @(posedge clk) begin
    if (start) begin
      prefer_above <= tag.settings.cost_above <= tag.settings.cost_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      index_alive <= 1'b0;
      above_alive <= 1'b0;
    end else if (decide) begin
      index_alive <= !extend || index_match;
      above_alive <= extend ? above_match : pixel.equal_above;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      if (extend) begin
        run_length <= run_length + 10'd1;
      end else begin
        run_length <= 10'd0;
        run_index <= pixel.value;
      end
    end
  end

  assign decision_in.final_item = pixel.final_item;
  assign decision_in.token_valid = emit;
  assign decision_in.token_mode = above_alive && (!index_alive || prefer_above);
  assign decision_in.token_length = run_length;
  assign decision_in.token_index = run_index;
  assign decision_in.escape = !pixel.final_item && pixel.value == ESCAPE_INDEX;
  assign decision_in.read = pixel.read;
  assign decision_in.lane = pixel.lane;
  assign decision_in.word = pixel.word;

  // RUN COST
  logic cost_valid;
  logic cost_mode;
  logic [9:0] cost_length;
  logic [10:0] length_full;
  logic [3:0] length_log;
  logic [7:0] run_base;
  logic [8:0] run_bits;
  logic run_bits_valid;
  logic [8:0] run_bits_held;
  logic [19:0] run_total;
  logic [18:0] escape_total;
  logic escape_seen;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= decide && emit;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && emit) begin
      cost_mode <= decision_in.token_mode;
      cost_length <= run_length;
    end
  end

  assign length_full = {1'b0, cost_length} + 11'd1;

  always_comb begin
    length_log = 4'd0;
    for (int position = 1; position < 11; position++) begin
      if (length_full[position]) begin
        length_log = 4'(position);
      end
    end
  end

  assign run_base = cost_mode ? tag.settings.cost_above : tag.settings.cost_index;
  assign run_bits = {1'b0, run_base} + {4'd0, length_log, 1'b1};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      run_bits_valid <= 1'b0;
    end else begin
      run_bits_valid <= cost_valid;
    end
  end

  always_ff @(posedge clk) begin
    run_bits_held <= run_bits;
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      escape_seen <= 1'b0;
    end else begin
      escape_seen <= decide && decision_in.escape;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      run_total <= 20'd0;
      escape_total <= 19'd0;
      run_count <= 16'd0;
    end else begin
      if (run_bits_valid) begin
        run_total <= run_total + 20'(run_bits_held);
      end
      if (escape_seen) begin
        escape_total <= escape_total + 19'(tag.settings.cost_escape);
      end
      if (cost_valid) begin
        run_count <= run_count + 16'd1;
      end
    end
  end

  // DECISION QUEUE
  decision_t decision_queue [2];
  logic decision_write;
  logic decision_read;
  decision_t decision;

  assign decision = decision_queue[decision_read];

  always_ff @(posedge clk) begin
    if (decide) begin
      decision_queue[decision_write] <= decision_in;
    end
  end

  // ESCAPE READ
  // The read is asked only when the beat queue has room for every item behind it, so the two
  // stages after the read never stall and the read data is taken in the cycle it arrives.
  logic [2:0] beat_count;
  logic e2_valid;
  logic e3_valid;
  logic [2:0] beat_outstanding;
  logic credit;
  logic advance;

  assign beat_outstanding = beat_count + 3'(e2_valid) + 3'(e3_valid);
  assign credit = decision_count != 2'd0 && beat_outstanding < 3'd4;
  assign advance = credit && (!decision.read || buffer_grant);

  assign buffer_valid = credit && decision.read;
  assign buffer_select = tag.buffer;
  assign buffer_address = decision.word;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      decision_write <= 1'b0;
      decision_read <= 1'b0;
      decision_count <= 2'd0;
    end else begin
      if (decide) begin
        decision_write <= !decision_write;
      end
      if (advance) begin
        decision_read <= !decision_read;
      end
      decision_count <= decision_count + 2'(decide) - 2'(advance);
    end
  end

  // ESCAPE WORD AND TOKEN INDEX
  decision_t e2;
  logic e2_read;
  logic [107:0] escape_word;
  logic [5:0] token_index;
  logic [ENTRIES-1:0][4:0] remap;
  logic [4:0] e2_entry;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      e2_valid <= 1'b0;
      e2_read <= 1'b0;
    end else begin
      e2_valid <= advance;
      e2_read <= advance && decision.read;
    end
  end

  always_ff @(posedge clk) begin
    e2 <= decision;
  end

  always_ff @(posedge clk) begin
    if (e2_read) begin
      escape_word <= buffer_read_data[107:0];
    end
  end

  assign remap = info.remap;
  assign e2_entry = e2.token_index[4:0];

  always_comb begin
    if (!e2.token_valid || e2.token_mode) begin
      token_index = 6'd0;
    end else if (e2.token_index[5]) begin
      token_index = ESCAPE_INDEX;
    end else begin
      token_index = {1'b0, remap[e2_entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      pixels_done <= 11'd0;
    end else if (e2_valid && !e2.final_item) begin
      pixels_done <= pixels_done + 11'd1;
    end
  end

  // BEAT FORMAT
  logic e3_final;
  logic e3_token_valid;
  logic e3_token_mode;
  logic [9:0] e3_token_length;
  logic [5:0] e3_token_index;
  logic e3_escape;
  logic [1:0] e3_lane;
  beat_t beat_in;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_final <= e2.final_item;
    e3_token_valid <= e2.token_valid;
    e3_token_mode <= e2.token_valid && e2.token_mode;
    e3_token_length <= e2.token_valid ? e2.token_length : 10'd0;
    e3_token_index <= token_index;
    e3_escape <= e2.escape;
    e3_lane <= e2.lane;
  end

  assign beat_in.final_item = e3_final;
  assign beat_in.token_valid = e3_token_valid;
  assign beat_in.escape = e3_escape;
  assign beat_in.escape_value = e3_escape ? escape_word[27 * e3_lane +: 27] : 27'd0;
  assign beat_in.token_mode = e3_token_mode;
  assign beat_in.token_length = e3_token_length;
  assign beat_in.token_index = e3_token_index;

  // BEAT QUEUE
  beat_t beat_queue [4];
  logic [1:0] beat_write;
  logic [1:0] beat_read;
  logic beat_push;
  logic beat_pop;
  beat_t beat;

  assign beat_push = e3_valid && (e3_token_valid || e3_escape);
  assign beat_pop = beat_valid && beat_ready;
  assign beat = beat_queue[beat_read];
  assign beat_valid = beat_count != 3'd0;
  assign beat_data = {BEAT_RUN, beat.token_valid, beat.escape, beat.escape_value, 14'd0, beat.token_mode,
                      beat.token_length, beat.token_index};

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_queue[beat_write] <= beat_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 3'd0;
    end else begin
      if (beat_push) begin
        beat_write <= beat_write + 2'd1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count + 3'(beat_push) - 3'(beat_pop);
    end
  end

  // COMPLETION
  // The last token reaches the run total three cycles after its decision, ahead of its beat.
  logic finishing;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      finishing <= beat_pop && beat.final_item;
      done <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      cost <= 32'(run_total) + 32'(escape_total);
    end
  end

endmodule
