// Pixel input: port registers, CU framing and tags, and writes into the CU buffer.
module plt_ingest
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic pix_valid,
  output logic pix_ready,
  input  logic [95:0] pix_data,
  input  logic pix_first,
  input  logic pix_cu_size,
  input  logic [5:0] pix_qp,
  input  logic pix_slice_start,

  input  settings_t settings,
  input  logic settings_valid,

  input  logic hist_free,
  output logic hist_beat_valid,
  output logic [95:0] hist_beat_data,
  input  logic hist_beat_ready,
  output logic hist_cu_end,

  output logic buffer_write,
  output logic buffer_select,
  output logic [7:0] buffer_address,
  output logic [127:0] buffer_data,

  input  logic [1:0] follow_busy,
  input  logic [1:0] follow_ok,
  input  logic [1:0] follow_vertical,
  input  logic [1:0][2:0] follow_rotation,
  input  logic [1:0][10:0] follow_pixels_done,

  output logic cu_open,
  output cu_tag_t open_tag,
  output logic cu_end,
  output logic end_framing_error
);

  localparam int BEAT_BITS = 105;

  // Beat fields as stored: pix_first, pix_cu_size, pix_slice_start, pix_qp, pix_data
  logic pin_valid;
  logic [BEAT_BITS-1:0] pin_beat;
  logic [1:0][BEAT_BITS-1:0] skid_beat;
  settings_t pin_settings;
  settings_t skid_settings;
  logic skid_settings_load;
  logic skid_head;
  logic [1:0] skid_count;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_count_next;
  logic ready_next;

  logic front_valid;
  logic [BEAT_BITS-1:0] front_beat;
  logic front_first;
  logic front_size;
  logic front_slice;
  logic [5:0] front_qp;
  logic [95:0] front_data;
  settings_t front_settings;

  logic synced;
  logic restart_pending;
  logic in_cu;
  logic cu_size;
  logic cu_buffer;
  logic [7:0] beat_count;
  logic framing_error;
  logic [15:0] sequence_count;
  logic follow_mode;
  logic follow_vertical_cu;
  logic [2:0] rotation;
  logic [10:0] word_threshold;

  logic open_buffer;
  logic [10:0] open_threshold;
  logic open_word_free;
  logic [2:0] open_rotation;
  logic word_free;
  logic last_beat;
  logic [7:0] next_count;
  logic [10:0] next_threshold;
  logic out_free;
  logic drop;
  logic accept_open;
  logic accept_beat;
  logic accept;

  logic out_last;
  logic out_error;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      pin_valid <= pix_valid & pix_ready;
      pix_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    pin_beat <= {pix_first, pix_cu_size, pix_slice_start, pix_qp, pix_data};
  end

  // Settings of the transfer cycle, which become the CU's settings if this beat opens one
  always_ff @(posedge clk) begin
    if (pix_ready) begin
      pin_settings <= settings;
    end
  end

  // SKID BUFFER
  // The beat in the pin register is used directly when the buffer is empty. Ready is granted
  // only while at most one beat is held after this cycle, which covers the beat that a
  // registered ready lets in next.
  assign front_valid = (skid_count != 2'd0) | pin_valid;
  assign front_beat = (skid_count != 2'd0) ? skid_beat[skid_head] : pin_beat;
  assign front_first = front_beat[104];
  assign front_size = front_beat[103];
  assign front_slice = front_beat[102];
  assign front_qp = front_beat[101:96];
  assign front_data = front_beat[95:0];
  assign front_settings = (skid_count != 2'd0) ? skid_settings : pin_settings;

  assign skid_pop = (drop | accept) & (skid_count != 2'd0);
  assign skid_push = pin_valid & !((drop | accept) & (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign ready_next = settings_valid & ((3'(skid_count_next) + 3'(pix_valid & pix_ready)) <= 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  // The pin beat is copied into the free entry whether or not it is used at once, which keeps
  // the acceptance logic off this wide enable
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      skid_beat[skid_head ^ skid_count[0]] <= pin_beat;
    end
  end

  // One settings copy serves both entries, because at most one held beat can still open a CU.
  // The copy is kept while a held beat waits to open, since the beat behind it belongs to that CU.
  // Beats are dropped only straight from the pin register, so drops need no term here.
  assign skid_settings_load = pin_valid & ((skid_count == 2'd0) | in_cu);

  always_ff @(posedge clk) begin
    if (skid_settings_load) begin
      skid_settings <= pin_settings;
    end
  end

  // ACCEPTANCE
  // An opening beat needs a free histogram and, when the CU two back still holds this buffer,
  // a 32x32 CU that may follow its run unit. Later beats wait for their own word.
  assign open_buffer = sequence_count[0];
  assign open_threshold = follow_vertical[open_buffer] ? 11'd128 : 11'd32;
  assign open_word_free = !follow_busy[open_buffer]
                          | (follow_ok[open_buffer] & front_size & (follow_pixels_done[open_buffer] >= open_threshold));
  assign open_rotation = follow_busy[open_buffer] ? (follow_rotation[open_buffer] + 3'(follow_vertical[open_buffer])) : 3'd0;

  assign word_free = !follow_mode | !follow_busy[cu_buffer] | (follow_pixels_done[cu_buffer] >= word_threshold);
  assign last_beat = cu_size ? (beat_count == 8'd255) : (beat_count == 8'd63);
  assign out_free = !hist_beat_valid | hist_beat_ready;

  assign drop = front_valid & !in_cu & !synced & !(front_first & front_slice);
  assign accept_open = front_valid & !in_cu & !drop & hist_free & open_word_free & out_free;
  assign accept_beat = front_valid & in_cu & word_free & out_free;
  assign accept = accept_open | accept_beat;

  // Horizontal traverse frees rows of eight words, vertical frees groups of 32 words
  assign next_count = beat_count + 8'd1;
  assign next_threshold = follow_vertical_cu ? {(4'(next_count[7:5]) + 4'd1), 7'd0}
                                             : {(6'(next_count[7:3]) + 6'd1), 5'd0};

  // FRAMING
  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      restart_pending <= 1'b1;
      in_cu <= 1'b0;
      sequence_count <= 16'd0;
      follow_mode <= 1'b0;
    end else begin
      if (accept_open) begin
        synced <= 1'b1;
        restart_pending <= 1'b0;
        in_cu <= 1'b1;
        sequence_count <= sequence_count + 16'd1;
        follow_mode <= follow_busy[open_buffer];
      end else begin
        if (accept_beat & last_beat) begin
          in_cu <= 1'b0;
        end
        if (!follow_busy[cu_buffer]) begin
          follow_mode <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_open) begin
      cu_size <= front_size;
      cu_buffer <= open_buffer;
      beat_count <= 8'd1;
      framing_error <= !front_first;
      follow_vertical_cu <= follow_vertical[open_buffer];
      rotation <= open_rotation;
      word_threshold <= open_threshold;
    end else if (accept_beat) begin
      beat_count <= next_count;
      framing_error <= framing_error | front_first;
      word_threshold <= next_threshold;
    end
  end

  // CU TAG
  always_ff @(posedge clk) begin
    if (reset) begin
      cu_open <= 1'b0;
    end else begin
      cu_open <= accept_open;
    end
  end

  // The tag follows the waiting opening beat and holds from its acceptance to the next CU's
  // opening beat. Fields in package order.
  always_ff @(posedge clk) begin
    if (front_valid & !in_cu) begin
      open_tag <= '{front_size, front_qp, front_slice, !front_first, restart_pending, 1'b0,
                    sequence_count, open_buffer, open_rotation, front_settings};
    end
  end

  // HISTOGRAM AND BUFFER WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_beat_valid <= 1'b0;
      buffer_write <= 1'b0;
      out_last <= 1'b0;
    end else begin
      buffer_write <= accept;
      if (accept) begin
        hist_beat_valid <= 1'b1;
        out_last <= accept_beat & last_beat;
      end else if (hist_beat_ready) begin
        hist_beat_valid <= 1'b0;
        out_last <= 1'b0;
      end
    end
  end

  // Data loads whenever the output register is free, valid only on acceptance
  always_ff @(posedge clk) begin
    if (out_free) begin
      hist_beat_data <= front_data;
    end
    if (accept) begin
      out_error <= framing_error | front_first;
    end
    if (accept_open) begin
      buffer_select <= open_buffer;
      buffer_address <= 8'd0;
    end else if (accept_beat) begin
      buffer_select <= cu_buffer;
      buffer_address <= rotate_word(beat_count, rotation);
    end
  end

  assign buffer_data = {32'd0, hist_beat_data};

  // CU END
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_cu_end <= 1'b0;
      cu_end <= 1'b0;
    end else begin
      hist_cu_end <= hist_beat_valid & hist_beat_ready & out_last;
      cu_end <= hist_beat_valid & hist_beat_ready & out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_beat_valid & hist_beat_ready & out_last) begin
      end_framing_error <= out_error;
    end
  end

endmodule
