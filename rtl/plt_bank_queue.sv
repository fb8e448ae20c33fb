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
  output logic room_one,
  output logic room_two,

  output logic head_valid,
  output logic [23:0] head_color,
  output logic [7:0] head_row,
  output logic [2:0] head_count,
  input  logic pop
);

  localparam int POINTER = $clog2(DEPTH);

  // Even and odd positions sit in two lanes, so each lane takes at most one item a cycle.
  // Entry k is position k, in lane k mod 2.
  logic [23:0] entry_color [DEPTH];
  logic [7:0] entry_row [DEPTH];
  logic [2:0] entry_count [DEPTH];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic load_head;
  logic [POINTER:0] level_next;
  logic [1:0] lane_write;
  logic [1:0] lane_slot;
  logic [1:0][POINTER-2:0] lane_index;
  logic [1:0][23:0] lane_color;
  logic [1:0][7:0] lane_row;
  logic [1:0][2:0] lane_count;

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
      lane_color[lane] = lane_slot[lane] ? push_color[1] : push_color[0];
      lane_row[lane] = lane_slot[lane] ? push_row[1] : push_row[0];
      lane_count[lane] = lane_slot[lane] ? push_count[1] : push_count[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (lane_write[k % 2] & (lane_index[k % 2] == (POINTER - 1)'(k / 2))) begin
        entry_color[k] <= lane_color[k % 2];
        entry_row[k] <= lane_row[k % 2];
        entry_count[k] <= lane_count[k % 2];
      end
    end
  end

  // POINTERS
  // The head item sits in its own register, so the bank starts from a flop
  assign load_head = (level != '0) & (!head_valid | pop);
  assign level_next = level + (POINTER + 1)'(push_items) - (POINTER + 1)'(load_head);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      head <= '0;
      tail <= '0;
      level <= '0;
      head_valid <= 1'b0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      tail <= tail + POINTER'(push_items);
      room_one <= (level_next <= (POINTER + 1)'(DEPTH - 1));
      room_two <= (level_next <= (POINTER + 1)'(DEPTH - 2));
      if (load_head) begin
        head <= head + POINTER'(1);
      end
      level <= level_next;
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
      head_color <= entry_color[head];
      head_row <= entry_row[head];
      head_count <= entry_count[head];
    end
  end

endmodule
