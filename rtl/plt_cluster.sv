// Two clustering passes over the histogram bins, centroid division and the nearest-entry query port.
module plt_cluster
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [9:0] cluster_limit,
  input  logic [5:0] palette_max,
  output logic pass_start,
  input  logic bin_valid,
  input  logic [23:0] bin_color,
  input  logic [9:0] bin_count,
  input  logic pass_end,
  output logic hist_release,
  output logic palette_ready,
  output logic [5:0] palette_size,
  output logic [31:0][23:0] palette_color,
  input  logic index_query_valid,
  input  logic [23:0] index_query_color,
  output logic index_result_valid,
  output logic [9:0] index_result_distance,
  output logic [4:0] index_result_index
);

  // Colors between the table read and the decision, which the table cannot show yet.
  localparam int PAIRS = 5;
  localparam int DECISION = PAIRS + 1;

  typedef enum logic [2:0] {
    IDLE,
    FIRST_PASS,
    FIRST_DIVIDE,
    SECOND_PASS,
    SECOND_DIVIDE,
    READY
  } state_t;

  state_t state;
  logic in_pass;
  logic in_divide;
  logic [9:0] limit;
  logic [5:0] entry_limit;

  // BIN PIPELINE
  logic [DECISION+1:1] stage_valid;
  logic [DECISION+1:1] stage_end;
  logic [23:0] stage_color [1:DECISION+1];
  logic [9:0] stage_count [1:DECISION+1];
  logic query_valid;

  // SEED TABLE
  logic [ENTRIES-1:0][23:0] table_color;
  logic [ENTRIES-1:0] table_valid;
  logic table_clear;
  logic table_write;
  logic [4:0] table_entry;
  logic [23:0] table_data;

  // DISTANCES
  logic tree_valid;
  logic [9:0] tree_distance;
  logic [4:0] tree_index;
  logic [PAIRS:1][9:0] pair_distance;
  logic [PAIRS:1][9:0] pair_distance_late [4:DECISION];
  logic [PAIRS:1][PAIRS:1] pair_closer [4:DECISION];
  logic [PAIRS:1] pair_above [4:DECISION];

  // DECISION
  logic [PAIRS:1] history_open;
  logic [PAIRS:1][4:0] history_index;
  logic [5:0] open_count;
  logic room;
  logic [PAIRS:1] active;
  logic [PAIRS:1] beats_tree;
  logic [PAIRS:1] pair_wins;
  logic tree_wins;
  logic all_above;
  logic open_entry;
  logic [4:0] chosen_index;
  logic [4:0] stage_index;

  // DIVISION
  logic divide_begin;
  logic [5:0] entry_count;
  logic [5:0] read_count;
  logic [5:0] result_count;
  logic [5:0] write_pointer;
  logic read_issue;
  logic divide_done;
  logic keep_result;
  logic read_data_valid;
  logic [2:0][17:0] read_sum;
  logic [10:0] read_count_total;
  logic [ENTRIES-1:0] occupied;
  logic centroid_valid;
  logic [23:0] centroid;

  assign in_pass = state == FIRST_PASS || state == SECOND_PASS;
  assign in_divide = state == FIRST_DIVIDE || state == SECOND_DIVIDE;

  // SETTINGS
  // A palette_max outside 1..32 is clamped so the first color always opens an entry.
  always_ff @(posedge clk) begin
    if (start) begin
      limit <= cluster_limit;
      if (palette_max == 6'd0) begin
        entry_limit <= 6'd1;
      end else if (palette_max > 6'(ENTRIES)) begin
        entry_limit <= 6'(ENTRIES);
      end else begin
        entry_limit <= palette_max;
      end
    end
  end

  // BIN INPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[1] <= 1'b0;
      stage_end[1] <= 1'b0;
      query_valid <= 1'b0;
    end else begin
      stage_valid[1] <= in_pass && bin_valid;
      stage_end[1] <= in_pass && pass_end;
      query_valid <= (in_pass && bin_valid) || (state == READY && index_query_valid);
    end
  end

  always_ff @(posedge clk) begin
    stage_color[1] <= in_pass ? bin_color : index_query_color;
    stage_count[1] <= bin_count;
  end

  // STAGE SHIFT
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[DECISION+1:2] <= '0;
      stage_end[DECISION+1:2] <= '0;
    end else begin
      stage_valid[DECISION+1:2] <= stage_valid[DECISION:1];
      stage_end[DECISION+1:2] <= stage_end[DECISION:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= DECISION + 1; stage++) begin
      stage_color[stage] <= stage_color[stage-1];
      stage_count[stage] <= stage_count[stage-1];
    end
  end

  // DISTANCE ARRAY
  plt_distance_array #(
    .LANES(LANES)
  ) u_array (
    .clk(clk),
    .reset(reset),
    .query_valid(query_valid),
    .query_color(stage_color[1]),
    .table_color(table_color),
    .table_valid(table_valid),
    .result_valid(tree_valid),
    .result_distance(tree_distance),
    .result_index(tree_index)
  );

  assign index_result_valid = tree_valid && state == READY;
  assign index_result_distance = tree_distance;
  assign index_result_index = tree_index;

  // PAIR DISTANCES
  // Each color is compared with the colors up to PAIRS stages ahead of it, any of which may open an
  // entry after this color has read the table.
  for (genvar pair = 1; pair <= PAIRS; pair++) begin : pair_unit
    plt_distance_unit u_distance (
      .clk(clk),
      .query_color(stage_color[1]),
      .entry_color(stage_color[1+pair]),
      .entry_valid(1'b1),
      .distance(pair_distance[pair])
    );
  end

  // PAIR COMPARES
  always_ff @(posedge clk) begin
    pair_distance_late[4] <= pair_distance;
    for (int pair = 1; pair <= PAIRS; pair++) begin
      pair_above[4][pair] <= pair_distance[pair] > limit;
      for (int older = 1; older <= PAIRS; older++) begin
        pair_closer[4][pair][older] <= pair_distance[pair] < pair_distance[older];
      end
    end
    for (int stage = 5; stage <= DECISION; stage++) begin
      pair_distance_late[stage] <= pair_distance_late[stage-1];
      pair_above[stage] <= pair_above[stage-1];
      pair_closer[stage] <= pair_closer[stage-1];
    end
  end

  // DECISION
  // Candidates in opening order: the table entries seen by the tree, then the opened colors ahead
  // from the oldest (pair PAIRS) to the newest (pair 1). A later candidate wins only on a strictly
  // smaller distance, and a new entry opens when every candidate is beyond the limit.
  always_comb begin
    active = history_open;
    tree_wins = 1'b1;
    all_above = tree_distance > limit;
    for (int pair = 1; pair <= PAIRS; pair++) begin
      beats_tree[pair] = pair_distance_late[DECISION][pair] < tree_distance;
      if (active[pair] && beats_tree[pair]) begin
        tree_wins = 1'b0;
      end
      if (active[pair] && !pair_above[DECISION][pair]) begin
        all_above = 1'b0;
      end
    end
    for (int pair = 1; pair <= PAIRS; pair++) begin
      pair_wins[pair] = active[pair] && beats_tree[pair];
      for (int other = 1; other <= PAIRS; other++) begin
        if (other > pair && active[other] && !pair_closer[DECISION][pair][other]) begin
          pair_wins[pair] = 1'b0;
        end
        if (other < pair && active[other] && pair_closer[DECISION][other][pair]) begin
          pair_wins[pair] = 1'b0;
        end
      end
    end
  end

  assign open_entry = stage_valid[DECISION] && state == FIRST_PASS && room && all_above;

  always_comb begin
    chosen_index = tree_wins ? tree_index : 5'd0;
    for (int pair = 1; pair <= PAIRS; pair++) begin
      if (pair_wins[pair]) begin
        chosen_index = chosen_index | history_index[pair];
      end
    end
    if (open_entry) begin
      chosen_index = open_count[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      history_open <= '0;
      open_count <= 6'd0;
      room <= 1'b1;
    end else begin
      history_open <= {history_open[PAIRS-1:1], open_entry};
      if (open_entry) begin
        open_count <= open_count + 6'd1;
        room <= open_count + 6'd1 < entry_limit;
      end
    end
  end

  always_ff @(posedge clk) begin
    history_index <= {history_index[PAIRS-1:1], open_count[4:0]};
    stage_index <= chosen_index;
  end

  // ACCUMULATORS
  plt_accumulator u_accumulator (
    .clk(clk),
    .reset(reset),
    .clear(start || (state == FIRST_DIVIDE && divide_done)),
    .add_valid(stage_valid[DECISION+1]),
    .read_valid(read_issue),
    .entry(in_divide ? read_count[4:0] : stage_index),
    .color(stage_color[DECISION+1]),
    .count(stage_count[DECISION+1]),
    .read_data_valid(read_data_valid),
    .read_sum(read_sum),
    .read_count(read_count_total),
    .occupied(occupied)
  );

  // CENTROID DIVISION
  assign read_issue = in_divide && read_count < entry_count;

  plt_divider u_divider (
    .clk(clk),
    .reset(reset),
    .input_valid(read_data_valid),
    .sum(read_sum),
    .count(read_count_total),
    .output_valid(centroid_valid),
    .centroid(centroid)
  );

  // Entries left without colors are dropped and the rest move down without gaps.
  assign keep_result = centroid_valid && occupied[result_count[4:0]];
  assign divide_done = in_divide && (entry_count == 6'd0 || (centroid_valid && result_count + 6'd1 == entry_count));

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_begin <= 1'b0;
      read_count <= 6'd0;
      result_count <= 6'd0;
      write_pointer <= 6'd0;
    end else if (in_pass && stage_end[DECISION+1]) begin
      divide_begin <= 1'b1;
      read_count <= 6'd0;
      result_count <= 6'd0;
      write_pointer <= 6'd0;
    end else begin
      divide_begin <= 1'b0;
      if (read_issue) begin
        read_count <= read_count + 6'd1;
      end
      if (centroid_valid) begin
        result_count <= result_count + 6'd1;
      end
      if (keep_result) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  // TABLE WRITE
  assign table_clear = divide_begin;
  assign table_write = open_entry || keep_result;
  assign table_entry = open_entry ? open_count[4:0] : write_pointer[4:0];

  always_comb begin
    table_data = open_entry ? stage_color[DECISION] : centroid;
    if (table_clear) begin
      table_data = 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (table_clear || (table_write && table_entry == 5'(entry))) begin
        table_color[entry] <= table_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || table_clear) begin
      table_valid <= '0;
    end else if (table_write) begin
      table_valid[table_entry] <= 1'b1;
    end
  end

  // PASS CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pass_start <= 1'b0;
      hist_release <= 1'b0;
      palette_ready <= 1'b0;
      entry_count <= 6'd0;
    end else begin
      pass_start <= 1'b0;
      hist_release <= state == SECOND_PASS && pass_end;
      palette_ready <= 1'b0;
      if (start) begin
        state <= FIRST_PASS;
        pass_start <= 1'b1;
      end else begin
        case (state)
          FIRST_PASS: begin
            if (stage_end[DECISION+1]) begin
              state <= FIRST_DIVIDE;
              entry_count <= open_count;
            end
          end
          FIRST_DIVIDE: begin
            if (divide_done) begin
              state <= SECOND_PASS;
              pass_start <= 1'b1;
              entry_count <= write_pointer + 6'(keep_result);
            end
          end
          SECOND_PASS: begin
            if (stage_end[DECISION+1]) begin
              state <= SECOND_DIVIDE;
            end
          end
          SECOND_DIVIDE: begin
            if (divide_done) begin
              state <= READY;
              palette_ready <= 1'b1;
              entry_count <= write_pointer + 6'(keep_result);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign palette_size = entry_count;
  assign palette_color = table_color;

endmodule
