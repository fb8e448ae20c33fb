// Item queue of one histogram bank that takes up to two items a cycle.
module plt_bank_queue
  import plt_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  input  logic [1:0] push_items,
  input  logic [1:0][23:0] push_color,
  input  logic [1:0][7:0] push_row,
  input  logic [1:0][2:0] push_count,
  output logic [$clog2(DEPTH):0] level,

  output logic head_valid,
  output logic [23:0] head_color,
  output logic [7:0] head_row,
  output logic [2:0] head_count,
  input  logic pop
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int LANE_DEPTH = DEPTH / 2;

  // Even and odd positions sit in two lanes, so each lane takes at most one item a cycle
  logic [1:0][LANE_DEPTH-1:0][23:0] entry_color;
  logic [1:0][LANE_DEPTH-1:0][7:0] entry_row;
  logic [1:0][LANE_DEPTH-1:0][2:0] entry_count;
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic load_head;
  logic [1:0] lane_write;
  logic [1:0] lane_slot;
  logic [1:0][POINTER-2:0] lane_index;

  // LANE WRITE
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (tail[0] == 1'(lane)) begin
        lane_slot[lane] = 1'b0;
        lane_write[lane] = (push_items != 2'd0);
        lane_index[lane] = tail[POINTER-1:1];
      end else begin
        lane_slot[lane] = 1'b1;
        lane_write[lane] = (push_items == 2'd2);
        lane_index[lane] = tail[POINTER-1:1] + (POINTER - 1)'(tail[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < LANE_DEPTH; k++) begin
        if (lane_write[lane] & (lane_index[lane] == (POINTER - 1)'(k))) begin
          entry_color[lane][k] <= push_color[lane_slot[lane]];
          entry_row[lane][k] <= push_row[lane_slot[lane]];
          entry_count[lane][k] <= push_count[lane_slot[lane]];
        end
      end
    end
  end

  // POINTERS
  // The head item sits in its own register, so the bank starts from a flop
  assign load_head = (level != '0) & (!head_valid | pop);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      head <= '0;
      tail <= '0;
      level <= '0;
      head_valid <= 1'b0;
    end else begin
      tail <= tail + POINTER'(push_items);
      if (load_head) begin
        head <= head + POINTER'(1);
      end
      level <= level + (POINTER + 1)'(push_items) - (POINTER + 1)'(load_head);
      if (load_head) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (load_head) begin
      head_color <= entry_color[head[0]][head[POINTER-1:1]];
      head_row <= entry_row[head[0]][head[POINTER-1:1]];
      head_count <= entry_count[head[0]][head[POINTER-1:1]];
    end
  end

endmodule
