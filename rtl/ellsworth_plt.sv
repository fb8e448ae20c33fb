// Palette derivation and index-map encoder for 16x16 and 32x32 screen-content CUs.
module ellsworth_plt
  import plt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pix_valid,
  output logic pix_ready,
  input  logic [95:0] pix_data,
  input  logic pix_first,
  input  logic pix_cu_size,
  input  logic [5:0] pix_qp,
  input  logic pix_slice_start,
  output logic ec_valid,
  input  logic ec_ready,
  output logic [63:0] ec_data,
  output logic ec_last,
  output logic cost_valid,
  input  logic cost_ready,
  output logic [31:0] cost_data,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  logic reset;
  logic apb_clk;
  logic apb_reset;

  plt_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_out(reset)
  );

  plt_clock_mux u_apb_clock_mux (
    .clk_functional(pclk),
    .clk_test(clk),
    .select(test_mode),
    .clk_out(apb_clk)
  );

  plt_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .reset_n_in(presetn),
    .reset_out(apb_reset)
  );

  // REGISTERS AND CROSSINGS
  logic settings_send;
  settings_t settings_data;
  logic settings_ack;
  settings_t settings;
  logic settings_valid;
  logic status_request;
  logic status_ack;
  logic [63:0] status_data;
  logic core_in_reset;
  logic core_reset_seen;
  logic [15:0] status_records;
  logic status_busy;
  logic [5:0] sent_palette_size;
  logic [15:0] framing_errors;
  logic [15:0] overflow_cus;

  plt_apb u_apb (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .settings_send(settings_send),
    .settings_data(settings_data),
    .settings_ack(settings_ack),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_data(status_data),
    .core_in_reset(core_in_reset),
    .core_reset_seen(core_reset_seen)
  );

  plt_settings u_settings (
    .clk(clk),
    .reset(reset),
    .settings_send(settings_send),
    .settings_data(settings_data),
    .settings_ack(settings_ack),
    .settings(settings),
    .settings_valid(settings_valid),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_data(status_data),
    .status_records(status_records),
    .status_busy(status_busy),
    .sent_palette_size(sent_palette_size),
    .framing_errors(framing_errors),
    .overflow_cus(overflow_cus),
    .core_in_reset(core_in_reset),
    .core_reset_seen(core_reset_seen)
  );

  // STAGE 1
  logic hist_free;
  logic hist_beat_valid;
  logic [95:0] hist_beat_data;
  logic hist_beat_ready;
  logic hist_cu_end;
  logic ingest_write;
  logic ingest_select;
  logic [7:0] ingest_address;
  logic [127:0] ingest_data;
  logic [1:0] follow_busy;
  logic [1:0] follow_ok;
  logic [1:0] follow_vertical;
  logic [1:0][2:0] follow_rotation;
  logic [1:0][10:0] follow_pixels_done;
  logic cu_open;
  cu_tag_t open_tag;
  logic cu_end;
  logic end_framing_error;
  logic hist_count_done;
  logic hist_overflow;
  logic hist_release;
  logic sequencer_release;
  logic cluster_release;
  logic pass_start;
  logic bin_valid;
  logic [23:0] bin_color;
  logic [9:0] bin_count;
  logic pass_end;

  plt_ingest u_ingest (
    .clk(clk),
    .reset(reset),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_cu_size(pix_cu_size),
    .pix_qp(pix_qp),
    .pix_slice_start(pix_slice_start),
    .settings(settings),
    .settings_valid(settings_valid),
    .hist_free(hist_free),
    .hist_beat_valid(hist_beat_valid),
    .hist_beat_data(hist_beat_data),
    .hist_beat_ready(hist_beat_ready),
    .hist_cu_end(hist_cu_end),
    .buffer_write(ingest_write),
    .buffer_select(ingest_select),
    .buffer_address(ingest_address),
    .buffer_data(ingest_data),
    .follow_busy(follow_busy),
    .follow_ok(follow_ok),
    .follow_vertical(follow_vertical),
    .follow_rotation(follow_rotation),
    .follow_pixels_done(follow_pixels_done),
    .cu_open(cu_open),
    .open_tag(open_tag),
    .cu_end(cu_end),
    .end_framing_error(end_framing_error)
  );

  // Bins are cleared after pass 2, or at once for a CU that skips clustering.
  assign hist_release = cluster_release || sequencer_release;

  plt_histogram u_histogram (
    .clk(clk),
    .reset(reset),
    .beat_valid(hist_beat_valid),
    .beat_data(hist_beat_data),
    .beat_ready(hist_beat_ready),
    .cu_end(hist_cu_end),
    .free(hist_free),
    .count_done(hist_count_done),
    .overflow(hist_overflow),
    .pass_start(pass_start),
    .bin_valid(bin_valid),
    .bin_color(bin_color),
    .bin_count(bin_count),
    .pass_end(pass_end),
    .release_bins(hist_release)
  );

  // STAGE 2
  cu_tag_t stage2_tag;
  logic cluster_start;
  logic palette_ready;
  logic [5:0] palette_size;
  logic [31:0][23:0] palette_color;
  logic index_query_valid;
  logic [23:0] index_query_color;
  logic index_result_valid;
  logic [9:0] index_result_distance;
  logic [4:0] index_result_index;
  logic index_start;
  logic index_done;
  logic index_vertical;
  logic [10:0] index_escape_count;
  logic index_buffer_valid;
  logic index_buffer_write;
  logic index_buffer_select;
  logic [7:0] index_buffer_address;
  logic [127:0] index_buffer_write_data;
  logic [127:0] index_buffer_read_data;
  logic map_write;
  logic map_write_select;
  logic [7:0] map_write_address;
  logic [31:0] map_write_data;
  logic predictor_start;
  logic predictor_skip;
  logic predictor_done;
  palette_info_t predictor_info;

  plt_cluster u_cluster (
    .clk(clk),
    .reset(reset),
    .start(cluster_start),
    .cluster_limit(stage2_tag.settings.cluster_limit),
    .palette_max(stage2_tag.settings.palette_max),
    .pass_start(pass_start),
    .bin_valid(bin_valid),
    .bin_color(bin_color),
    .bin_count(bin_count),
    .pass_end(pass_end),
    .hist_release(cluster_release),
    .palette_ready(palette_ready),
    .palette_size(palette_size),
    .palette_color(palette_color),
    .index_query_valid(index_query_valid),
    .index_query_color(index_query_color),
    .index_result_valid(index_result_valid),
    .index_result_distance(index_result_distance),
    .index_result_index(index_result_index)
  );

  plt_index u_index (
    .clk(clk),
    .reset(reset),
    .start(index_start),
    .tag(stage2_tag),
    .query_valid(index_query_valid),
    .query_color(index_query_color),
    .result_valid(index_result_valid),
    .result_distance(index_result_distance),
    .result_index(index_result_index),
    .buffer_valid(index_buffer_valid),
    .buffer_write(index_buffer_write),
    .buffer_select(index_buffer_select),
    .buffer_address(index_buffer_address),
    .buffer_write_data(index_buffer_write_data),
    .buffer_read_data(index_buffer_read_data),
    .map_write(map_write),
    .map_select(map_write_select),
    .map_address(map_write_address),
    .map_data(map_write_data),
    .done(index_done),
    .vertical(index_vertical),
    .escape_count(index_escape_count)
  );

  // STAGE 3
  logic stage3_start;
  cu_tag_t stage3_tag;
  palette_info_t stage3_info;
  logic stage3_done;
  logic record_sent;
  logic palette_read;
  logic palette_macro;
  logic [5:0] palette_address;
  logic [23:0] palette_read_data;
  logic run_start;
  logic map_read;
  logic map_read_select;
  logic [7:0] map_read_address;
  logic [31:0] map_read_data;
  logic run_buffer_valid;
  logic run_buffer_select;
  logic [7:0] run_buffer_address;
  logic run_buffer_grant;
  logic [127:0] run_buffer_read_data;
  logic [10:0] run_pixels_done;
  logic run_beat_valid;
  logic [63:0] run_beat_data;
  logic run_beat_ready;
  logic run_done;
  logic [31:0] run_cost;
  logic [15:0] run_count;

  plt_predictor u_predictor (
    .clk(clk),
    .reset(reset),
    .start(predictor_start),
    .palette_size(palette_size),
    .palette_color(palette_color),
    .slice_start(stage2_tag.slice_start),
    .pred_size(stage2_tag.settings.pred_size),
    .skip(predictor_skip),
    .done(predictor_done),
    .info(predictor_info),
    .palette_read(palette_read),
    .palette_macro(palette_macro),
    .palette_address(palette_address),
    .palette_read_data(palette_read_data)
  );

  plt_run u_run (
    .clk(clk),
    .reset(reset),
    .start(run_start),
    .tag(stage3_tag),
    .info(stage3_info),
    .map_read(map_read),
    .map_select(map_read_select),
    .map_address(map_read_address),
    .map_data(map_read_data),
    .buffer_valid(run_buffer_valid),
    .buffer_select(run_buffer_select),
    .buffer_address(run_buffer_address),
    .buffer_grant(run_buffer_grant),
    .buffer_read_data(run_buffer_read_data),
    .pixels_done(run_pixels_done),
    .beat_valid(run_beat_valid),
    .beat_data(run_beat_data),
    .beat_ready(run_beat_ready),
    .done(run_done),
    .cost(run_cost),
    .run_count(run_count)
  );

  plt_output u_output (
    .clk(clk),
    .reset(reset),
    .start(stage3_start),
    .tag(stage3_tag),
    .info(stage3_info),
    .palette_read(palette_read),
    .palette_macro(palette_macro),
    .palette_address(palette_address),
    .palette_read_data(palette_read_data),
    .run_start(run_start),
    .run_beat_valid(run_beat_valid),
    .run_beat_data(run_beat_data),
    .run_beat_ready(run_beat_ready),
    .run_done(run_done),
    .run_cost(run_cost),
    .run_count(run_count),
    .ec_valid(ec_valid),
    .ec_ready(ec_ready),
    .ec_data(ec_data),
    .ec_last(ec_last),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data(cost_data),
    .done(stage3_done),
    .record_sent(record_sent),
    .sent_palette_size(sent_palette_size)
  );

  // SHARED MEMORIES
  plt_cu_buffer u_cu_buffer (
    .clk(clk),
    .reset(reset),
    .write_valid(ingest_write),
    .write_select(ingest_select),
    .write_address(ingest_address),
    .write_data(ingest_data),
    .index_valid(index_buffer_valid),
    .index_write(index_buffer_write),
    .index_select(index_buffer_select),
    .index_address(index_buffer_address),
    .index_write_data(index_buffer_write_data),
    .index_read_data(index_buffer_read_data),
    .run_valid(run_buffer_valid),
    .run_select(run_buffer_select),
    .run_address(run_buffer_address),
    .run_grant(run_buffer_grant),
    .run_read_data(run_buffer_read_data)
  );

  plt_index_map u_index_map (
    .clk(clk),
    .reset(reset),
    .write_valid(map_write),
    .write_select(map_write_select),
    .write_address(map_write_address),
    .write_data(map_write_data),
    .read_valid(map_read),
    .read_select(map_read_select),
    .read_address(map_read_address),
    .read_data(map_read_data)
  );

  // SEQUENCER
  plt_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .cu_open(cu_open),
    .open_tag(open_tag),
    .cu_end(cu_end),
    .end_framing_error(end_framing_error),
    .hist_count_done(hist_count_done),
    .hist_overflow(hist_overflow),
    .hist_release(sequencer_release),
    .cluster_start(cluster_start),
    .palette_ready(palette_ready),
    .index_start(index_start),
    .index_done(index_done),
    .index_vertical(index_vertical),
    .index_escape_count(index_escape_count),
    .predictor_start(predictor_start),
    .predictor_skip(predictor_skip),
    .predictor_done(predictor_done),
    .predictor_info(predictor_info),
    .stage2_tag(stage2_tag),
    .stage3_start(stage3_start),
    .stage3_tag(stage3_tag),
    .stage3_info(stage3_info),
    .stage3_done(stage3_done),
    .run_start(run_start),
    .run_pixels_done(run_pixels_done),
    .follow_busy(follow_busy),
    .follow_ok(follow_ok),
    .follow_vertical(follow_vertical),
    .follow_rotation(follow_rotation),
    .follow_pixels_done(follow_pixels_done),
    .record_sent(record_sent),
    .status_records(status_records),
    .status_busy(status_busy),
    .framing_errors(framing_errors),
    .overflow_cus(overflow_cus)
  );

endmodule
