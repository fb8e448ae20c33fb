// Stage-3 control, CU record assembly and the ec_ and cost_ port registers.
module plt_output
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  cu_tag_t tag,
  input  palette_info_t info,
  output logic palette_read,
  output logic palette_macro,
  output logic [5:0] palette_address,
  input  logic [23:0] palette_read_data,
  output logic run_start,
  input  logic run_beat_valid,
  input  logic [63:0] run_beat_data,
  output logic run_beat_ready,
  input  logic run_done,
  input  logic [31:0] run_cost,
  input  logic [15:0] run_count,
  output logic ec_valid,
  input  logic ec_ready,
  output logic [63:0] ec_data,
  output logic ec_last,
  output logic cost_valid,
  input  logic cost_ready,
  output logic [31:0] cost_data,
  output logic done,
  output logic record_sent,
  output logic [5:0] sent_palette_size
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PALETTE,
    RUN,
    TOTAL,
    TRAILER,
    FINISH
  } state_t;

  state_t state;

  // HEADER FIELDS
  logic palette_coded;
  logic [5:0] palette_size;
  logic [63:0] header_beat;

  assign palette_coded = !tag.framing_error && !tag.overflow;
  assign palette_size = palette_coded ? info.palette_size : 6'd0;

  assign header_beat[63:60] = BEAT_HEADER;
  assign header_beat[59:53] = 7'd0;
  assign header_beat[52:37] = tag.sequence_number;
  assign header_beat[36:26] = palette_coded ? info.escape_count : 11'd0;
  assign header_beat[25:19] = info.pred_in_use;
  assign header_beat[18:13] = palette_size;
  assign header_beat[12] = palette_coded && info.vertical;
  assign header_beat[11] = tag.overflow;
  assign header_beat[10] = tag.framing_error;
  assign header_beat[9] = tag.restart;
  assign header_beat[8] = palette_coded;
  assign header_beat[7] = tag.slice_start;
  assign header_beat[6:1] = tag.qp;
  assign header_beat[0] = tag.size32;

  // RECORD QUEUE
  logic [64:0] record_queue [4];
  logic [2:0] record_write;
  logic [2:0] record_read;
  logic record_filled;
  logic [2:0] free_entries;
  logic record_space;
  logic push;
  logic push_last;
  logic [63:0] push_data;
  logic [64:0] record_head;
  logic pop;
  logic ec_load;
  logic palette_stage1;
  logic palette_stage2;

  // Free entries count the palette reads in flight as taken, and are kept in a register of
  // their own so that the queue space and the palette read come straight from flops.
  assign record_filled = record_write != record_read;
  assign record_space = free_entries != 3'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      record_queue[record_write[1:0]] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write <= 3'd0;
      record_read <= 3'd0;
      free_entries <= 3'd4;
    end else begin
      if (push) begin
        record_write <= record_write + 3'd1;
      end
      if (pop) begin
        record_read <= record_read + 3'd1;
      end
      free_entries <= free_entries - 3'(push && !palette_stage2) - 3'(palette_read) + 3'(pop);
    end
  end

  // EC PORT REGISTER
  // ec_ready enables the port register directly, so a beat can move every cycle.
  assign ec_load = !ec_valid || ec_ready;
  assign pop = ec_load && record_filled;

  assign record_head = record_queue[record_read[1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      ec_valid <= 1'b0;
      ec_last <= 1'b0;
    end else if (ec_load) begin
      ec_valid <= record_filled;
      ec_last <= record_filled && record_head[64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ec_data <= record_head[63:0];
    end
  end

  // PALETTE READ
  // Read data is registered before it is queued.
  logic [5:0] palette_next;
  logic [4:0] palette_index1;
  logic [4:0] palette_index2;
  logic [23:0] palette_color;
  logic [63:0] palette_beat;
  logic palette_reused;
  logic [ENTRIES-1:0] reused_flags;
  logic [ENTRIES-1:0][5:0] pred_positions;

  assign palette_read = state == PALETTE && record_space;
  assign palette_macro = info.pred_macro;
  assign palette_address = palette_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      palette_stage1 <= 1'b0;
      palette_stage2 <= 1'b0;
    end else begin
      palette_stage1 <= palette_read;
      palette_stage2 <= palette_stage1;
    end
  end

  always_ff @(posedge clk) begin
    palette_index1 <= palette_next[4:0];
    palette_index2 <= palette_index1;
  end

  always_ff @(posedge clk) begin
    if (palette_stage1) begin
      palette_color <= palette_read_data;
    end
  end

  assign reused_flags = info.reused;
  assign pred_positions = info.pred_position;
  assign palette_reused = reused_flags[palette_index2];
  assign palette_beat[63:60] = BEAT_PALETTE;
  assign palette_beat[59:36] = 24'd0;
  assign palette_beat[35:31] = palette_index2;
  assign palette_beat[30:25] = palette_reused ? pred_positions[palette_index2] : 6'd0;
  assign palette_beat[24] = palette_reused;
  assign palette_beat[23:0] = palette_color;

  // TRAILER FIELDS
  logic [9:0] palette_bits;
  logic [5:0] new_entries;
  logic [31:0] record_cost;
  logic [15:0] record_runs;
  logic [63:0] trailer_beat;

  assign new_entries = palette_size - info.reused_count;

  assign trailer_beat[63:60] = BEAT_TRAILER;
  assign trailer_beat[59:48] = 12'd0;
  assign trailer_beat[47:32] = record_runs;
  assign trailer_beat[31:0] = record_cost;

  // RECORD SEQUENCE
  // The run unit starts with the header and fills its queues while the palette beats go out.
  assign run_beat_ready = state == RUN && !palette_stage1 && !palette_stage2 && record_space;

  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_data = header_beat;
    if (palette_stage2) begin
      push = 1'b1;
      push_data = palette_beat;
    end else if (state == HEADER) begin
      push = record_space;
    end else if (state == RUN) begin
      push = run_beat_valid && run_beat_ready;
      push_data = run_beat_data;
    end else if (state == TRAILER) begin
      push = record_space;
      push_last = 1'b1;
      push_data = trailer_beat;
    end
  end

  logic record_done;
  logic cost_done;
  logic cost_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      run_start <= 1'b0;
      done <= 1'b0;
    end else begin
      run_start <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (record_space) begin
            if (palette_coded) begin
              state <= PALETTE;
              run_start <= 1'b1;
            end else begin
              state <= TRAILER;
            end
          end
        end
        PALETTE: begin
          if (palette_read && palette_next == palette_size - 6'd1) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (run_done) begin
            state <= TOTAL;
          end
        end
        TOTAL: begin
          state <= TRAILER;
        end
        TRAILER: begin
          if (record_space) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (record_done && cost_done) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      palette_next <= 6'd0;
    end else if (palette_read) begin
      palette_next <= palette_next + 6'd1;
    end
  end

  // A coded CU costs less than 2^20 (at most 1,025 runs, 1,024 escapes and 838 palette bits),
  // so the total is formed on 20 bits.
  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      palette_bits <= 10'(info.pred_in_use) + {new_entries, 4'd0} + {1'b0, new_entries, 3'd0} + 10'd6;
      record_cost <= COST_NOT_CODED;
      record_runs <= 16'd0;
    end else if (state == TOTAL) begin
      record_cost <= 32'(20'(palette_bits) + run_cost[19:0]);
      record_runs <= run_count;
    end
  end

  // COST PORT REGISTER
  // cost_ready enables the port register directly. The restart marker goes out once after reset.
  logic restart_pending;
  logic cost_load;
  logic cost_owned;

  assign cost_load = !cost_valid || cost_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_pending <= 1'b1;
      cost_pending <= 1'b0;
      cost_valid <= 1'b0;
      cost_owned <= 1'b0;
      cost_data <= COST_RESTART;
    end else begin
      if (state == TRAILER && record_space) begin
        cost_pending <= 1'b1;
      end
      if (cost_load) begin
        if (restart_pending) begin
          restart_pending <= 1'b0;
          cost_valid <= 1'b1;
          cost_owned <= 1'b0;
          cost_data <= COST_RESTART;
        end else if (cost_pending) begin
          cost_pending <= 1'b0;
          cost_valid <= 1'b1;
          cost_owned <= 1'b1;
          cost_data <= record_cost;
        end else begin
          cost_valid <= 1'b0;
          cost_owned <= 1'b0;
        end
      end
    end
  end

  // ACCEPTANCE
  always_ff @(posedge clk) begin
    if (reset) begin
      record_done <= 1'b0;
      cost_done <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= ec_valid && ec_ready && ec_last;
      if (state == IDLE) begin
        record_done <= 1'b0;
        cost_done <= 1'b0;
      end else begin
        if (ec_valid && ec_ready && ec_last) begin
          record_done <= 1'b1;
        end
        if (cost_valid && cost_ready && cost_owned) begin
          cost_done <= 1'b1;
        end
      end
    end
  end

  // LAST RECORD SENT
  // Written with record_sent, not at the trailer transfer, so that a status snapshot pairs it with the
  // record count of the same cycle. The tag still holds that record's CU, since stage 3 moves on after done.
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_palette_size <= 6'd0;
    end else if (record_sent) begin
      sent_palette_size <= palette_size;
    end
  end

endmodule
