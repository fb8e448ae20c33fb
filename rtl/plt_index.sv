// Index assignment of one CU: nearest entry or escape per pixel, escape write-back, transition counts.
module plt_index
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  cu_tag_t tag,
  output logic query_valid,
  output logic [23:0] query_color,
  input  logic result_valid,
  input  logic [9:0] result_distance,
  input  logic [4:0] result_index,
  output logic buffer_valid,
  output logic buffer_write,
  output logic buffer_select,
  output logic [7:0] buffer_address,
  output logic [127:0] buffer_write_data,
  input  logic [127:0] buffer_read_data,
  output logic map_write,
  output logic map_select,
  output logic [7:0] map_address,
  output logic [31:0] map_data,
  output logic done,
  output logic vertical,
  output logic [10:0] escape_count
);

  // Pixels between query and result, enough for a distance latency of up to 16 cycles
  localparam int QUEUE_DEPTH = 16;

  // CU SETTINGS
  logic size32;
  logic [2:0] rotation;
  logic [9:0] escape_limit;
  logic [14:0] scale;
  logic [3:0] qp_per;
  logic [14:0] scale_next;
  logic [2:0] qp_rem;

  assign qp_rem = 3'(tag.qp % 6);

  always_comb begin
    case (qp_rem)
      3'd0: scale_next = 15'd26214;
      3'd1: scale_next = 15'd23302;
      3'd2: scale_next = 15'd20560;
      3'd3: scale_next = 15'd18396;
      3'd4: scale_next = 15'd16384;
      default: scale_next = 15'd14564;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_select <= 1'b0;
    end else if (start) begin
      buffer_select <= tag.buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      size32 <= tag.size32;
      rotation <= tag.rotation;
      escape_limit <= tag.settings.escape_limit;
      scale <= scale_next;
      qp_per <= 4'(tag.qp / 6);
    end
  end

  assign map_select = buffer_select;

  // WORD READ SCHEDULE
  // A word is read every fourth cycle, and its four pixels leave one a cycle just as the next word
  // arrives. Write-backs take the three other cycles.
  logic active;
  logic [1:0] phase;
  logic [8:0] read_word;
  logic read_slot;
  logic [8:0] word_total;
  logic write_slot;
  logic pending_valid;
  logic [7:0] pending_word;
  logic [107:0] pending_data;
  logic finishing;

  assign word_total = size32 ? 9'd256 : 9'd64;
  assign read_slot = active && phase == 2'd0 && read_word != word_total;
  assign write_slot = pending_valid && !read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= 2'd0;
      read_word <= 9'd0;
    end else begin
      phase <= phase + 2'd1;
      if (read_slot) begin
        read_word <= read_word + 9'd1;
      end
    end
  end

  // CU-BUFFER PORT
  logic read_returning;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_valid <= read_slot || write_slot;
      buffer_write <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      buffer_address <= rotate_word(read_word[7:0], rotation);
    end else if (write_slot) begin
      buffer_address <= rotate_word(pending_word, rotation);
    end
  end

  assign buffer_write_data = {20'd0, pending_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= buffer_valid && !buffer_write;
    end
  end

  // PIXEL QUERIES
  logic [95:0] pixels;
  logic [1:0] pixel_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      query_valid <= 1'b0;
    end else if (read_returning) begin
      query_valid <= 1'b1;
    end else if (pixel_slot == 2'd3) begin
      query_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      pixels <= buffer_read_data[95:0];
      pixel_slot <= 2'd0;
    end else if (query_valid) begin
      pixels <= {24'd0, pixels[95:24]};
      pixel_slot <= pixel_slot + 2'd1;
    end
  end

  assign query_color = pixels[23:0];

  // PIXEL QUEUE
  logic [QUEUE_DEPTH-1:0][23:0] queue;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_write;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_read;

  always_ff @(posedge clk) begin
    if (query_valid) begin
      queue[queue_write] <= query_color;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (query_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (result_valid) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // RESULT CAPTURE
  logic valid_1;
  logic [9:0] distance_1;
  logic [4:0] index_1;
  logic [23:0] color_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      distance_1 <= result_distance;
      index_1 <= result_index;
      color_1 <= queue[queue_read];
    end
  end

  // ESCAPE DECISION
  logic valid_2;
  logic escape_2;
  logic [5:0] index_2;
  logic escape_next;

  assign escape_next = distance_1 > escape_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    escape_2 <= escape_next;
    index_2 <= escape_next ? ESCAPE_INDEX : {1'b0, index_1};
  end

  // QUANTIZER ALIGNMENT
  // The quantizer is four cycles deep from color_1, so the decision waits three more cycles.
  logic [2:0] valid_delay;
  logic [2:0] escape_delay;
  logic [2:0][5:0] index_delay;
  logic valid_5;
  logic escape_5;
  logic [5:0] index_5;
  logic [26:0] quantized;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= 3'd0;
    end else begin
      valid_delay <= {valid_delay[1:0], valid_2};
    end
  end

  always_ff @(posedge clk) begin
    escape_delay <= {escape_delay[1:0], escape_2};
    index_delay <= {index_delay[1:0], index_2};
  end

  assign valid_5 = valid_delay[2];
  assign escape_5 = escape_delay[2];
  assign index_5 = index_delay[2];

  plt_quantizer u_quantizer (
    .clk(clk),
    .color(color_1),
    .scale(scale),
    .qp_per(qp_per),
    .value(quantized)
  );

  // PACKING
  logic [26:0] escape_value;
  logic [80:0] escape_shift;
  logic [23:0] map_shift;
  logic [1:0] result_slot;
  logic [7:0] result_word;
  logic word_complete;
  logic last_word;

  assign escape_value = escape_5 ? quantized : 27'd0;
  assign word_complete = valid_5 && result_slot == 2'd3;
  assign last_word = size32 ? result_word == 8'd255 : result_word == 8'd63;

  always_ff @(posedge clk) begin
    if (valid_5) begin
      escape_shift <= {escape_value, escape_shift[80:27]};
      map_shift <= {2'b00, index_5, map_shift[23:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      result_slot <= 2'd0;
      result_word <= 8'd0;
    end else if (valid_5) begin
      result_slot <= result_slot + 2'd1;
      if (result_slot == 2'd3) begin
        result_word <= result_word + 8'd1;
      end
    end
  end

  // INDEX MAP WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      map_write <= 1'b0;
    end else begin
      map_write <= word_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      map_address <= result_word;
      map_data <= {2'b00, index_5, map_shift};
    end
  end

  // ESCAPE WRITE-BACK
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (word_complete) begin
      pending_valid <= 1'b1;
    end else if (write_slot) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      pending_word <= result_word;
      pending_data <= {escape_value, escape_shift};
    end
  end

  // TRANSITIONS
  logic [31:0][5:0] row_history;
  logic [9:0] result_pixel;
  logic first_column;
  logic first_row;
  logic [5:0] above;
  logic horizontal_change;
  logic vertical_change;
  logic [9:0] horizontal_count;
  logic [9:0] vertical_count;

  assign first_column = size32 ? result_pixel[4:0] == 5'd0 : result_pixel[3:0] == 4'd0;
  assign first_row = size32 ? result_pixel[9:5] == 5'd0 : result_pixel[9:4] == 6'd0;
  assign above = size32 ? row_history[31] : row_history[15];

  always_ff @(posedge clk) begin
    if (valid_5) begin
      row_history <= {row_history[30:0], index_5};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      result_pixel <= 10'd0;
    end else if (valid_5) begin
      result_pixel <= result_pixel + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      horizontal_change <= 1'b0;
      vertical_change <= 1'b0;
    end else begin
      horizontal_change <= valid_5 && !first_column && index_5 != row_history[0];
      vertical_change <= valid_5 && !first_row && index_5 != above;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      horizontal_count <= 10'd0;
      vertical_count <= 10'd0;
    end else begin
      horizontal_count <= horizontal_count + 10'(horizontal_change);
      vertical_count <= vertical_count + 10'(vertical_change);
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (reset || start) begin
      escape_count <= 11'd0;
    end else if (valid_5 && escape_5) begin
      escape_count <= escape_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finishing <= 1'b0;
    end else if (word_complete && last_word) begin
      finishing <= 1'b1;
    end else if (done) begin
      finishing <= 1'b0;
    end
  end

  // The last write-back has left the port once both the pending word and the port are empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= finishing && !done && !pending_valid && !buffer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical <= 1'b0;
    end else if (start) begin
      vertical <= 1'b0;
    end else if (finishing && !done && !pending_valid && !buffer_valid) begin
      vertical <= vertical_count < horizontal_count;
    end
  end

endmodule
