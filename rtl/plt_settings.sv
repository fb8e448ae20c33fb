// Core side of the settings and status crossings.
module plt_settings
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic settings_send,
  input  settings_t settings_data,
  output logic settings_ack,
  output settings_t settings,
  output logic settings_valid,
  input  logic status_request,
  output logic status_ack,
  output logic [63:0] status_data,
  input  logic [15:0] status_records,
  input  logic status_busy,
  input  logic [5:0] sent_palette_size,
  input  logic [15:0] framing_errors,
  input  logic [15:0] overflow_cus,
  output logic core_in_reset,
  input  logic core_reset_seen
);

  // REQUESTS
  logic settings_send_sync;
  logic status_request_sync;
  logic reset_seen_sync;
  logic reset_pending;
  logic settings_quiet;
  logic status_quiet;
  logic settings_capture;
  logic status_capture;

  plt_sync u_sync_settings_send (
    .clk(clk),
    .data_in(settings_send),
    .data_out(settings_send_sync)
  );

  plt_sync u_sync_status_request (
    .clk(clk),
    .data_in(status_request),
    .data_out(status_request_sync)
  );

  plt_sync u_sync_reset_seen (
    .clk(clk),
    .data_in(core_reset_seen),
    .data_out(reset_seen_sync)
  );

  // No request is served from a core reset until the register side has seen it. That side withdraws the
  // requests it raised before, so a copy or snapshot is never taken for them, and a snapshot that the reset
  // left unacknowledged holds still while its old acknowledge may still cross.
  // The withdrawal and the answer cross on separate synchronizers and can arrive a cycle apart, so a
  // request is served only once it has been seen low since the answer.
  assign settings_capture = settings_send_sync && !settings_ack && settings_quiet;
  assign status_capture = status_request_sync && !status_ack && status_quiet;

  always_ff @(posedge clk) begin
    if (reset || reset_pending) begin
      settings_quiet <= 1'b0;
      status_quiet <= 1'b0;
    end else begin
      if (!settings_send_sync) begin
        settings_quiet <= 1'b1;
      end
      if (!status_request_sync) begin
        status_quiet <= 1'b1;
      end
    end
  end

  // SETTINGS COPY
  always_ff @(posedge clk) begin
    if (reset) begin
      settings_ack <= 1'b0;
      settings_valid <= 1'b0;
      settings <= SETTINGS_DEFAULT;
    end else if (settings_capture) begin
      settings_ack <= 1'b1;
      settings_valid <= 1'b1;
      settings <= settings_data;
    end else if (!settings_send_sync) begin
      settings_ack <= 1'b0;
    end
  end

  // STATUS SNAPSHOT
  always_ff @(posedge clk) begin
    if (reset) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_capture) begin
      status_data <= {overflow_cus, framing_errors, 9'd0, sent_palette_size, status_busy, status_records};
    end
  end

  // RESET FLAG
  // The flag is a four-phase request that core_reset_seen answers. It is raised only once the previous
  // answer has fallen and held until the answer comes, so that a reset of any length reaches the register
  // side. The reset stays pending until then.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_pending <= 1'b1;
    end else if (core_in_reset && reset_seen_sync) begin
      reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      core_in_reset <= reset || !reset_seen_sync;
    end else begin
      core_in_reset <= reset_pending && !reset_seen_sync;
    end
  end

endmodule
