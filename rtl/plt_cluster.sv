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

  // A bin reads the table in stage 1 and the distance array answers five stages later. The colors
  // in stages 2 to DECISION decide after that read, so their entries are checked pair by pair.
  localparam int ARRAY_LATENCY = 5;
  localparam int COMPARE = 1 + ARRAY_LATENCY;
  localparam int DECISION = COMPARE + 1;
  localparam int PAIRS = DECISION - 1;
  localparam int PAIR_STAGE = 4;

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
  logic [23:0] stage_color [1:DECISION];
  logic [9:0] stage_count [1:DECISION];
  logic query_valid;

  // SEED TABLE
  logic [ENTRIES-1:0][23:0] table_color;
  logic [ENTRIES-1:0] table_valid;
  logic table_clear;
  logic [ENTRIES-1:0] table_write;
  logic [23:0] table_data;

  // DISTANCES
  logic tree_valid;
  logic [9:0] tree_distance;
  logic [4:0] tree_index;
  logic [PAIRS:1][9:0] pair_distance;
  logic [PAIRS:1][9:0] pair_distance_late [PAIR_STAGE:COMPARE];
  logic [PAIRS:1][PAIRS:1] pair_closer_next;
  logic [PAIRS:1][PAIRS:1] pair_closer [PAIR_STAGE:DECISION];
  logic [PAIRS:1] pair_above_next;
  logic [PAIRS:1] pair_above [PAIR_STAGE:DECISION];
  logic [PAIRS:1] beats_tree_next;
  logic [PAIRS:1] beats_tree;
  logic tree_above;
  logic [4:0] tree_choice;

  // DECISION
  logic [PAIRS:1] history_open;
  logic [PAIRS:1][4:0] history_index;
  logic [5:0] open_count;
  logic room;
  logic [PAIRS:1] active;
  logic [PAIRS:1] decision_above;
  logic [PAIRS:1][PAIRS:1] decision_closer;
  logic [PAIRS:1][4:0] pair_choice;
  logic [PAIRS:1] pair_wins;
  logic tree_wins;
  logic all_above;
  logic open_entry;
  logic [4:0] chosen_index;
  logic [4:0] stage_index;

  // WEIGHTED COLOR
  logic [2:0][12:0] partial_low;
  logic [2:0][12:0] partial_high;
  logic [2:0][17:0] stage_product;
  logic [9:0] stage_weight;

  // DIVISION
  logic divide_begin;
  logic [5:0] entry_count;
  logic [4:0] read_entry;
  logic read_pending;
  logic [5:0] divide_entries;
  logic [5:0] result_count;
  logic [5:0] write_pointer;
  logic divide_done;
  logic keep_result;
  logic read_data_valid;
  logic [2:0][17:0] read_sum;
  logic [10:0] read_total;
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
    if (in_pass && bin_valid) begin
      stage_count[1] <= bin_count;
    end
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

  // A count is read only while its stage is valid, so it moves only with a valid bin.
  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= DECISION; stage++) begin
      stage_color[stage] <= stage_color[stage-1];
      if (stage_valid[stage-1]) begin
        stage_count[stage] <= stage_count[stage-1];
      end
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
  // The pair distances arrive in stage PAIR_STAGE - 1 and are compared there.
  for (genvar pair = 1; pair <= PAIRS; pair++) begin : pair_compare
    assign pair_above_next[pair] = pair_distance[pair] > limit;
    for (genvar other = 1; other <= PAIRS; other++) begin : against
      if (other > pair) begin : older
        assign pair_closer_next[pair][other] = pair_distance[pair] < pair_distance[other];
      end else begin : unused
        assign pair_closer_next[pair][other] = 1'b0;
      end
    end
  end

  // Pair results move with their bin, and a stage without a valid bin keeps its old ones.
  always_ff @(posedge clk) begin
    if (stage_valid[PAIR_STAGE-1]) begin
      pair_distance_late[PAIR_STAGE] <= pair_distance;
      pair_above[PAIR_STAGE] <= pair_above_next;
      pair_closer[PAIR_STAGE] <= pair_closer_next;
    end
    for (int stage = PAIR_STAGE + 1; stage <= COMPARE; stage++) begin
      if (stage_valid[stage-1]) begin
        pair_distance_late[stage] <= pair_distance_late[stage-1];
      end
    end
    for (int stage = PAIR_STAGE + 1; stage <= DECISION; stage++) begin
      if (stage_valid[stage-1]) begin
        pair_above[stage] <= pair_above[stage-1];
        pair_closer[stage] <= pair_closer[stage-1];
      end
    end
  end

  // TREE COMPARES
  // The nearest table entry is set against the limit and the colors ahead one stage before the
  // decision, so the decision itself only combines the opened bits.
  for (genvar pair = 1; pair <= PAIRS; pair++) begin : tree_compare
    assign beats_tree_next[pair] = pair_distance_late[COMPARE][pair] < tree_distance;
  end

  always_ff @(posedge clk) begin
    beats_tree <= beats_tree_next;
    tree_above <= tree_distance > limit;
    tree_choice <= tree_index;
  end

  // DECISION
  // Candidates in opening order: the table entries seen by the tree, then the opened colors ahead
  // from the oldest (pair PAIRS) to the newest (pair 1). A later candidate wins only on a strictly
  // smaller distance, and a new entry opens when every candidate is beyond the limit.
  assign active = history_open;
  assign decision_above = pair_above[DECISION];
  assign decision_closer = pair_closer[DECISION];

  for (genvar pair = 1; pair <= PAIRS; pair++) begin : candidate
    logic [PAIRS:1] holds;

    for (genvar other = 1; other <= PAIRS; other++) begin : against
      if (other > pair) begin : older
        assign holds[other] = !active[other] || decision_closer[pair][other];
      end else if (other < pair) begin : newer
        assign holds[other] = !(active[other] && decision_closer[other][pair]);
      end else begin : itself
        assign holds[other] = 1'b1;
      end
    end

    assign pair_wins[pair] = active[pair] && beats_tree[pair] && &holds;
    assign pair_choice[pair] = pair_wins[pair] ? history_index[pair] : 5'd0;
  end

  assign tree_wins = !(|(active & beats_tree));
  assign all_above = tree_above && &(~active | decision_above);

  assign open_entry = stage_valid[DECISION] && state == FIRST_PASS && room && all_above;

  always_comb begin
    chosen_index = tree_wins ? tree_choice : 5'd0;
    for (int pair = 1; pair <= PAIRS; pair++) begin
      chosen_index = chosen_index | pair_choice[pair];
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

  // WEIGHTED COLOR
  // Each color is multiplied by its count once, in two halves of the count, beside the decision.
  always_ff @(posedge clk) begin
    if (stage_valid[COMPARE]) begin
      for (int component = 0; component < 3; component++) begin
        partial_low[component] <= stage_color[COMPARE][8*component +: 8] * stage_count[COMPARE][4:0];
        partial_high[component] <= stage_color[COMPARE][8*component +: 8] * stage_count[COMPARE][9:5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[DECISION]) begin
      for (int component = 0; component < 3; component++) begin
        stage_product[component] <= 18'(partial_low[component]) + (18'(partial_high[component]) << 5);
      end
      stage_weight <= stage_count[DECISION];
    end
  end

  // ACCUMULATORS
  plt_accumulator u_accumulator (
    .clk(clk),
    .reset(reset),
    .clear(start || (state == FIRST_DIVIDE && divide_done)),
    .add_valid(stage_valid[DECISION+1]),
    .read_valid(read_pending),
    .entry(read_pending ? read_entry : stage_index),
    .product(stage_product),
    .count(stage_weight),
    .read_data_valid(read_data_valid),
    .read_sum(read_sum),
    .read_count(read_total),
    .occupied(occupied)
  );

  // CENTROID DIVISION
  // The first division covers every opened entry, the second every first-pass centroid.
  assign divide_entries = state == FIRST_PASS ? open_count : entry_count;

  plt_divider u_divider (
    .clk(clk),
    .reset(reset),
    .input_valid(read_data_valid),
    .sum(read_sum),
    .count(read_total),
    .output_valid(centroid_valid),
    .centroid(centroid)
  );

  // Entries left without colors are dropped and the rest move down without gaps.
  assign keep_result = centroid_valid && occupied[result_count[4:0]];
  assign divide_done = in_divide && (entry_count == 6'd0 || (centroid_valid && result_count + 6'd1 == entry_count));

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_begin <= 1'b0;
      read_pending <= 1'b0;
      read_entry <= 5'd0;
      result_count <= 6'd0;
      write_pointer <= 6'd0;
    end else if (in_pass && stage_end[DECISION+1]) begin
      divide_begin <= 1'b1;
      read_pending <= divide_entries != 6'd0;
      read_entry <= 5'd0;
      result_count <= 6'd0;
      write_pointer <= 6'd0;
    end else begin
      divide_begin <= 1'b0;
      if (read_pending) begin
        read_entry <= read_entry + 5'd1;
        read_pending <= 6'(read_entry) + 6'd1 != entry_count;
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
  // Seeds are written only in the first pass and centroids only in a division, so the pass state
  // picks the data and the late open decision only gates the enables.
  assign table_clear = divide_begin;

  always_comb begin
    if (in_pass) begin
      table_data = stage_color[DECISION];
    end else if (table_clear) begin
      table_data = 24'd0;
    end else begin
      table_data = centroid;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : table_entry
    assign table_write[entry] = (open_entry && open_count[4:0] == 5'(entry)) || (keep_result && write_pointer[4:0] == 5'(entry));
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (table_clear || table_write[entry]) begin
        table_color[entry] <= table_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || table_clear) begin
      table_valid <= '0;
    end else begin
      table_valid <= table_valid | table_write;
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
