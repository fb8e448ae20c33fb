// Stage control of the three CU stages, CU-buffer ownership and the core counters.
module plt_sequencer
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic cu_open,
  input  cu_tag_t open_tag,
  input  logic cu_end,
  input  logic end_framing_error,
  input  logic hist_count_done,
  input  logic hist_overflow,
  output logic hist_release,
  output logic cluster_start,
  input  logic palette_ready,
  output logic index_start,
  input  logic index_done,
  input  logic index_vertical,
  input  logic [10:0] index_escape_count,
  output logic predictor_start,
  output logic predictor_skip,
  input  logic predictor_done,
  input  palette_info_t predictor_info,
  output cu_tag_t stage2_tag,
  output logic stage3_start,
  output cu_tag_t stage3_tag,
  output palette_info_t stage3_info,
  input  logic stage3_done,
  input  logic run_start,
  input  logic [10:0] run_pixels_done,
  output logic [1:0] follow_busy,
  output logic [1:0] follow_ok,
  output logic [1:0] follow_vertical,
  output logic [1:0][2:0] follow_rotation,
  output logic [1:0][10:0] follow_pixels_done,
  input  logic record_sent,
  output logic [15:0] status_records,
  output logic status_busy,
  output logic [15:0] framing_errors,
  output logic [15:0] overflow_cus
);

  typedef enum logic [2:0] {
    STAGE2_EMPTY,
    STAGE2_CLUSTER,
    STAGE2_ASSIGN,
    STAGE2_SKIP,
    STAGE2_DONE
  } stage2_state_t;

  // STAGE 1 SLOT
  logic stage1_valid;
  logic stage1_ended;
  logic stage1_counted;
  cu_tag_t stage1_tag;

  // STAGE 2 SLOT
  stage2_state_t stage2_state;
  logic stage2_index_seen;
  logic stage2_predictor_seen;
  logic stage2_coded;
  palette_info_t stage2_result;

  // STAGE 3 SLOT
  logic stage3_valid;
  logic stage3_running;

  // HAND-OVER
  // A slot is taken over in the cycle the CU holding it moves on.
  logic stage1_complete;
  logic stage1_coded;
  logic stage2_free;
  logic stage3_free;
  logic enter_stage2;
  logic enter_stage3;
  logic index_finished;
  logic predictor_finished;

  assign stage1_complete = stage1_valid && stage1_ended && stage1_counted;
  assign stage1_coded = !stage1_tag.framing_error && !hist_overflow;
  assign stage3_free = !stage3_valid || stage3_done;
  assign enter_stage3 = stage2_state == STAGE2_DONE && stage3_free;
  assign stage2_free = stage2_state == STAGE2_EMPTY || enter_stage3;
  assign enter_stage2 = stage1_complete && stage2_free;
  assign index_finished = stage2_index_seen || index_done;
  assign predictor_finished = stage2_predictor_seen || predictor_done;

  // STAGE 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_ended <= 1'b0;
      stage1_counted <= 1'b0;
    end else begin
      if (cu_end) begin
        stage1_ended <= 1'b1;
      end

      if (hist_count_done) begin
        stage1_counted <= 1'b1;
      end

      if (enter_stage2) begin
        stage1_valid <= 1'b0;
      end

      if (cu_open) begin
        stage1_valid <= 1'b1;
        stage1_ended <= 1'b0;
        stage1_counted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cu_open) begin
      stage1_tag <= open_tag;
    end else if (cu_end) begin
      stage1_tag.framing_error <= end_framing_error;
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_state <= STAGE2_EMPTY;
      stage2_index_seen <= 1'b0;
      stage2_predictor_seen <= 1'b0;
      cluster_start <= 1'b0;
      index_start <= 1'b0;
      predictor_start <= 1'b0;
      predictor_skip <= 1'b0;
      hist_release <= 1'b0;
    end else begin
      cluster_start <= 1'b0;
      index_start <= 1'b0;
      predictor_start <= 1'b0;
      predictor_skip <= 1'b0;
      hist_release <= 1'b0;

      case (stage2_state)
        STAGE2_CLUSTER: begin
          if (palette_ready) begin
            index_start <= 1'b1;
            predictor_start <= 1'b1;
            stage2_state <= STAGE2_ASSIGN;
          end
        end
        STAGE2_ASSIGN: begin
          if (index_done) begin
            stage2_index_seen <= 1'b1;
          end
          if (predictor_done) begin
            stage2_predictor_seen <= 1'b1;
          end
          if (index_finished && predictor_finished) begin
            stage2_state <= STAGE2_DONE;
          end
        end
        STAGE2_SKIP: begin
          if (predictor_done) begin
            stage2_state <= STAGE2_DONE;
          end
        end
        STAGE2_DONE: begin
          if (enter_stage3) begin
            stage2_state <= STAGE2_EMPTY;
          end
        end
        default: begin
        end
      endcase

      // CUs without a palette release the histogram here, the others after pass 2 in clustering.
      if (enter_stage2) begin
        stage2_index_seen <= 1'b0;
        stage2_predictor_seen <= 1'b0;
        if (stage1_coded) begin
          cluster_start <= 1'b1;
          stage2_state <= STAGE2_CLUSTER;
        end else begin
          hist_release <= 1'b1;
          predictor_skip <= 1'b1;
          stage2_state <= STAGE2_SKIP;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter_stage2) begin
      stage2_tag <= stage1_tag;
      stage2_tag.overflow <= hist_overflow;
    end
  end

  // PALETTE INFO
  // The predictor and index outputs hold until their next start, which comes only after this CU
  // has moved to stage 3, so they are taken straight from the units.
  assign stage2_coded = !stage2_tag.overflow && !stage2_tag.framing_error;

  always_comb begin
    stage2_result = predictor_info;
    stage2_result.vertical = stage2_coded && index_vertical;
    stage2_result.escape_count = stage2_coded ? index_escape_count : 11'd0;
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_running <= 1'b0;
      stage3_start <= 1'b0;
    end else begin
      stage3_start <= 1'b0;

      if (stage3_done) begin
        stage3_valid <= 1'b0;
      end

      if (run_start) begin
        stage3_running <= 1'b1;
      end

      if (enter_stage3) begin
        stage3_valid <= 1'b1;
        stage3_running <= 1'b0;
        stage3_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter_stage3) begin
      stage3_tag <= stage2_tag;
      stage3_info <= stage2_result;
    end
  end

  // BUFFER FOLLOW STATE
  // A CU-buffer macro is busy while the CU in stage 3 holds it. An opening beat needs a free
  // histogram, so the CU before it in the same macro has already left stage 2. Run-unit progress
  // reads 0 until the run unit has started on this CU, since it still shows the previous CU before.
  logic [1:0] hold_stage3;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hold_stage3[b] = stage3_valid && stage3_tag.buffer == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      follow_busy <= 2'b00;
      follow_ok <= 2'b00;
      follow_vertical <= 2'b00;
      follow_rotation <= '0;
      follow_pixels_done <= {11'd1024, 11'd1024};
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (hold_stage3[b]) begin
          follow_busy[b] <= 1'b1;
          follow_ok[b] <= stage3_tag.size32 && !stage3_tag.overflow && !stage3_tag.framing_error;
          follow_vertical[b] <= stage3_info.vertical;
          follow_rotation[b] <= stage3_tag.rotation;
          follow_pixels_done[b] <= stage3_running ? run_pixels_done : 11'd0;
        end else begin
          follow_busy[b] <= 1'b0;
          follow_ok[b] <= 1'b0;
          follow_vertical[b] <= 1'b0;
          follow_rotation[b] <= 3'd0;
          follow_pixels_done[b] <= 11'd1024;
        end
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      status_records <= 16'd0;
      status_busy <= 1'b0;
      framing_errors <= 16'd0;
      overflow_cus <= 16'd0;
    end else begin
      status_busy <= stage1_valid || stage2_state != STAGE2_EMPTY || stage3_valid;

      if (record_sent) begin
        status_records <= status_records + 16'd1;
      end

      if (cu_end && end_framing_error) begin
        framing_errors <= framing_errors + 16'd1;
      end

      if (enter_stage2 && hist_overflow) begin
        overflow_cus <= overflow_cus + 16'd1;
      end
    end
  end

endmodule
