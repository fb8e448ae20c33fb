// Register bus slave holding the settings, with the bus side of the settings and status crossings.
module plt_apb
  import plt_pkg::*;
(
  input  logic apb_clk,
  input  logic apb_reset,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  output logic settings_send,
  output settings_t settings_data,
  input  logic settings_ack,
  output logic status_request,
  input  logic status_ack,
  input  logic [63:0] status_data,
  input  logic core_in_reset,
  output logic core_reset_seen
);

  // ADDRESS MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CLUSTER_LIMIT = 12'h004;
  localparam logic [11:0] ADDRESS_ESCAPE_LIMIT = 12'h008;
  localparam logic [11:0] ADDRESS_PALETTE_MAX = 12'h00C;
  localparam logic [11:0] ADDRESS_PRED_SIZE = 12'h010;
  localparam logic [11:0] ADDRESS_RUN_COST = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h504C_5401;

  // CORE SIGNALS
  logic settings_ack_sync;
  logic status_ack_sync;
  logic core_in_reset_sync;

  plt_sync u_sync_settings_ack (
    .clk(apb_clk),
    .data_in(settings_ack),
    .data_out(settings_ack_sync)
  );

  plt_sync u_sync_status_ack (
    .clk(apb_clk),
    .data_in(status_ack),
    .data_out(status_ack_sync)
  );

  plt_sync u_sync_core_in_reset (
    .clk(apb_clk),
    .data_in(core_in_reset),
    .data_out(core_in_reset_sync)
  );

  // The answer rises in the cycle that cancels a waiting status read and withdraws a waiting copy, so the
  // core sees those requests fall no later than the answer. Its reset breaks the loop through both
  // synchronizers at power-up.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_in_reset_sync;
    end
  end

  // TRANSFER
  // A transfer starts in its setup cycle, or in its access cycle when the setup cycle fell in reset.
  settings_t registers;
  logic transfer_active;
  logic transfer_start;
  logic transfer_end;
  logic status_read;
  logic status_pending;
  logic status_errors;

  // The answer is held off in the first reset cycle too, so no transfer completes in reset.
  logic answer_ready;

  assign apb_ready = answer_ready && !apb_reset;
  assign transfer_start = apb_sel && !transfer_active;
  assign transfer_end = apb_sel && apb_enable && apb_ready;

  // DECODE
  logic limit_legal;
  logic palette_max_legal;
  logic pred_size_legal;
  logic run_cost_legal;
  logic access_error;
  logic settings_write;
  logic [31:0] read_value;

  assign limit_legal = apb_wdata <= 32'd765;
  assign palette_max_legal = apb_wdata >= 32'd1 && apb_wdata <= 32'd32
                             && apb_wdata <= 32'(registers.pred_size);
  assign pred_size_legal = apb_wdata <= 32'd64 && apb_wdata >= 32'(registers.palette_max);
  assign run_cost_legal = apb_wdata[31:24] == 8'd0;
  assign status_read = !apb_write && (apb_addr == ADDRESS_STATUS || apb_addr == ADDRESS_ERRORS);

  always_comb begin
    access_error = 1'b0;
    read_value = 32'd0;
    case (apb_addr)
      ADDRESS_ID: begin
        access_error = apb_write;
        read_value = ID_VALUE;
      end
      ADDRESS_CLUSTER_LIMIT: begin
        access_error = apb_write && !limit_legal;
        read_value = 32'(registers.cluster_limit);
      end
      ADDRESS_ESCAPE_LIMIT: begin
        access_error = apb_write && !limit_legal;
        read_value = 32'(registers.escape_limit);
      end
      ADDRESS_PALETTE_MAX: begin
        access_error = apb_write && !palette_max_legal;
        read_value = 32'(registers.palette_max);
      end
      ADDRESS_PRED_SIZE: begin
        access_error = apb_write && !pred_size_legal;
        read_value = 32'(registers.pred_size);
      end
      ADDRESS_RUN_COST: begin
        access_error = apb_write && !run_cost_legal;
        read_value = {8'd0, registers.cost_escape, registers.cost_above, registers.cost_index};
      end
      ADDRESS_STATUS: begin
        access_error = apb_write;
      end
      ADDRESS_ERRORS: begin
        access_error = apb_write;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  assign settings_write = transfer_start && apb_write && !access_error;

  // REGISTERS
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      registers <= SETTINGS_DEFAULT;
    end else if (settings_write) begin
      case (apb_addr)
        ADDRESS_CLUSTER_LIMIT: begin
          registers.cluster_limit <= apb_wdata[9:0];
        end
        ADDRESS_ESCAPE_LIMIT: begin
          registers.escape_limit <= apb_wdata[9:0];
        end
        ADDRESS_PALETTE_MAX: begin
          registers.palette_max <= apb_wdata[5:0];
        end
        ADDRESS_PRED_SIZE: begin
          registers.pred_size <= apb_wdata[6:0];
        end
        ADDRESS_RUN_COST: begin
          registers.cost_index <= apb_wdata[7:0];
          registers.cost_above <= apb_wdata[15:8];
          registers.cost_escape <= apb_wdata[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // RESPONSE
  // Ordinary accesses answer in their first access cycle, status reads after the core acknowledges.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      transfer_active <= 1'b0;
      answer_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
      status_pending <= 1'b0;
      status_request <= 1'b0;
      status_errors <= 1'b0;
    end else begin
      if (transfer_end) begin
        transfer_active <= 1'b0;
        answer_ready <= 1'b0;
      end

      if (transfer_start) begin
        transfer_active <= 1'b1;
        if (status_read && !core_in_reset_sync) begin
          status_pending <= 1'b1;
          status_errors <= apb_addr == ADDRESS_ERRORS;
        end else begin
          answer_ready <= 1'b1;
          apb_slverr <= access_error || status_read;
          apb_rdata <= status_read || apb_write ? 32'd0 : read_value;
        end
      end

      if (status_pending) begin
        if (core_in_reset_sync) begin
          status_pending <= 1'b0;
          status_request <= 1'b0;
          answer_ready <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata <= 32'd0;
        end else if (status_request && status_ack_sync) begin
          status_pending <= 1'b0;
          status_request <= 1'b0;
          answer_ready <= 1'b1;
          apb_slverr <= 1'b0;
          apb_rdata <= status_errors ? status_data[63:32] : status_data[31:0];
        end else if (!status_request && !status_ack_sync) begin
          status_request <= 1'b1;
        end
      end
    end
  end

  // SETTINGS CROSSING
  // A copy sent before the register side saw a core reset is withdrawn and sent again once the core is out
  // of reset, because the core takes no copy until it has seen this side answer the reset. The copy that
  // the core takes after a reset therefore holds every write made before that reset ended.
  logic settings_dirty;
  logic settings_load;

  assign settings_load = !settings_send && !settings_ack_sync && !core_in_reset_sync && settings_dirty;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      settings_send <= 1'b0;
      settings_dirty <= 1'b1;
    end else begin
      if (settings_load) begin
        settings_send <= 1'b1;
        settings_dirty <= 1'b0;
      end

      if (settings_send && (settings_ack_sync || core_in_reset_sync)) begin
        settings_send <= 1'b0;
      end

      if (settings_write || core_in_reset_sync) begin
        settings_dirty <= 1'b1;
      end
    end
  end

  // The copy has no reset, so a reset in mid-transfer never changes it while the core may sample it.
  always_ff @(posedge apb_clk) begin
    if (settings_load) begin
      settings_data <= registers;
    end
  end

endmodule
