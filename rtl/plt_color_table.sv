// Colors of the histogram bins in flops, searched by two lookup ports at once.
module plt_color_table (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  input  logic [1:0] search_valid,
  input  logic [1:0][23:0] search_color,
  output logic [1:0] hit,
  output logic [1:0][7:0] hit_entry,

  input  logic [1:0] write_valid,
  input  logic [1:0][7:0] write_entry,
  input  logic [1:0][23:0] write_color
);

  localparam int ENTRIES = 256;
  localparam int GROUPS = 16;
  localparam int COPIES = 8;
  localparam int COPY_ENTRIES = ENTRIES / COPIES;

  function automatic logic [3:0] encode_one_hot(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      index = index | ({4{bits[k]}} & 4'(k));
    end
    return index;
  endfunction

  // ENTRIES
  logic [23:0] entry_color [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_load;

  // WRITE LANES
  logic [1:0] lane_write;
  logic [1:0][6:0] lane_row;
  logic [1:0][23:0] lane_color;
  logic [1:0] port_lane_one;

  // LOOKUP
  logic [1:0] look_valid;
  logic [1:0][COPIES-1:0][23:0] look_color;
  logic [COPIES-1:0] copy_open;
  logic [1:0][ENTRIES-1:0] match;
  logic [1:0][GROUPS-1:0] group_match;
  logic [1:0][GROUPS-1:0][3:0] group_offset;
  logic [1:0][GROUPS-1:0] group_hit;
  logic [1:0][GROUPS-1:0][3:0] hit_offset;
  logic [1:0][3:0] entry_low;

  // WRITE LANES
  // Two entries written together are n and n + 1, one even and one odd, so each entry takes its
  // color from the lane of its parity and needs no select of its own.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_lane_one[p] = write_entry[p][0];
    end
    for (int k = 0; k < 2; k++) begin
      lane_write[k] = 1'b0;
      lane_row[k] = write_entry[1][7:1];
      lane_color[k] = write_color[1];
      if (write_valid[1] & (port_lane_one[1] == 1'(k))) begin
        lane_write[k] = 1'b1;
      end
      if (write_valid[0] & (port_lane_one[0] == 1'(k))) begin
        lane_write[k] = 1'b1;
        lane_row[k] = write_entry[0][7:1];
        lane_color[k] = write_color[0];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_load[e] = lane_write[e % 2] & (lane_row[e % 2] == 7'(e / 2));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_load[e]) begin
        entry_color[e] <= lane_color[e % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | entry_load;
    end
  end

  // LOOKUP REGISTERS
  // Each port's color is held in one copy for every 32 entries, so that the compares are driven from
  // nearby flops rather than from one flop across the table. A copy loads only once its first entry
  // is valid or being written, which also keeps synthesis from merging the copies.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      look_valid <= 2'b0;
    end else begin
      look_valid <= search_valid;
    end
  end

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      copy_open[c] = entry_valid[COPY_ENTRIES * c] | entry_load[COPY_ENTRIES * c];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < COPIES; c++) begin
        if (search_valid[p] & copy_open[c]) begin
          look_color[p][c] <= search_color[p];
        end
      end
    end
  end

  // COMPARE
  // A color is in at most one valid entry, so the match of each group is encoded with OR trees. The
  // group results are registered, and the group encode finishes in the next cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[p][e] = entry_valid[e] & (entry_color[e] == look_color[p][e / COPY_ENTRIES]);
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_match[p][g] = |match[p][16 * g +: 16];
        group_offset[p][g] = encode_one_hot(match[p][16 * g +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (look_valid[p]) begin
        group_hit[p] <= group_match[p];
        hit_offset[p] <= group_offset[p];
      end
    end
  end

  // ENCODE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      entry_low[p] = 4'd0;
      for (int g = 0; g < GROUPS; g++) begin
        entry_low[p] = entry_low[p] | ({4{group_hit[p][g]}} & hit_offset[p][g]);
      end
      hit[p] = |group_hit[p];
      hit_entry[p] = {encode_one_hot(group_hit[p]), entry_low[p]};
    end
  end

endmodule
