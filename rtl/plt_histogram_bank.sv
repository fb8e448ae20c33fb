// Counting engine of one histogram bank: write-back cache, row probing and the bank macro.
module plt_histogram_bank
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic item_valid,
  input  logic [23:0] item_color,
  input  logic [7:0] item_row,
  input  logic [2:0] item_count,
  output logic item_take,

  input  logic drop,
  input  logic flush,
  input  logic clear,
  output logic busy,
  output logic dirty,
  output logic allocate,
  output logic bank_full,

  input  logic scanning,
  input  logic [3:0] scan_group,
  output logic [15:0] group_word,
  output logic [15:0] group_any,
  input  logic scan_read,
  input  logic [7:0] scan_row,
  output logic [23:0] read_color,
  output logic [9:0] read_count
);

  localparam int WAYS = 4;

  function automatic logic [9:0] saturate_add(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] sum;
    sum = 11'(a) + 11'(b);
    return sum[10] ? 10'h3FF : sum[9:0];
  endfunction

  // LOOK REGISTER AND THE ITEM BEHIND IT
  logic look_valid;
  logic [23:0] look_color;
  logic [7:0] look_row;
  logic [2:0] look_count;
  logic look_taken;
  logic next_valid;
  logic [23:0] next_color;
  logic [7:0] next_row;
  logic [2:0] next_count;
  logic next_taken;
  logic incoming_taken;

  // MATCH RECORDS
  // Each waiting item keeps which ways hold its color and its row, and whether the probe has
  // its color; the look item also keeps whether the write-back register does. They are updated
  // with every change of the cache, so the decision starts from flops instead of 24-bit
  // compares.
  logic [WAYS-1:0] look_hit;
  logic [WAYS-1:0] look_row_hit;
  logic look_back_hit;
  logic look_back_row_hit;
  logic look_probe_match;
  logic [WAYS-1:0] next_hit;
  logic [WAYS-1:0] next_row_hit;
  logic next_probe_match;
  logic [WAYS-1:0] incoming_hit;
  logic [WAYS-1:0] incoming_row_hit;
  logic incoming_probe_match;
  logic [WAYS-1:0] look_hit_next;
  logic [WAYS-1:0] look_row_hit_next;
  logic [WAYS-1:0] next_hit_next;
  logic [WAYS-1:0] next_row_hit_next;
  logic next_probe_match_next;
  logic [WAYS-1:0] incoming_hit_next;
  logic [WAYS-1:0] incoming_row_hit_next;
  logic incoming_probe_match_next;
  logic install_event;
  logic [7:0] install_row;
  logic probe_start;

  // CACHE
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0][23:0] way_color;
  logic [WAYS-1:0][7:0] way_row;
  logic [WAYS-1:0][9:0] way_count;
  logic [WAYS-1:0][1:0] way_age;
  logic reserve_valid;
  logic [1:0] reserve_way;

  // PROBE
  // One flag per probe state, at most one set: look up the row, decide on it, read it, check
  // the color read
  logic probe_looking;
  logic probe_deciding;
  logic probe_reading;
  logic probe_checking;
  logic probe_idle;
  logic [23:0] probe_color;
  logic [7:0] probe_row;
  logic [7:0] probe_row_after;
  logic [7:0] probe_home;
  logic [9:0] probe_count;
  logic probe_taken;
  logic probe_cached;
  logic probe_wrapped;
  logic found;
  logic [7:0] found_row;
  logic [9:0] found_count;

  // WRITE-BACK REGISTER
  logic back_valid;
  logic [23:0] back_color;
  logic [7:0] back_row;
  logic [9:0] back_count;

  // OCCUPIED ROWS
  logic [255:0] occupied;
  logic probe_lookup;
  logic [7:0] probe_lookup_row;
  logic scan_mode;
  logic [3:0] group_select;
  logic [15:0] item_group_onehot;
  logic [15:0] item_bit_onehot;
  logic [15:0] item_group_word;
  logic lookup_taken;
  logic [15:0] group_onehot;
  logic [15:0] bit_onehot;
  logic probe_lookup_taken;

  // MACRO
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [33:0] sram_write_data;
  logic [33:0] sram_read_data;

  logic from_probe;
  logic install;
  logic [7:0] decide_row;
  logic hit;
  logic [1:0] hit_way;
  logic back_hit;
  logic look_row_cached;
  logic probe_row_cached;
  logic allocated;
  logic [7:0] allocated_row;
  logic probe_matches_look;
  logic probe_free;
  logic merge_open;
  logic [WAYS-1:0] way_valid_next;
  logic reserve_valid_next;
  logic [1:0] reserve_way_next;
  logic [WAYS-1:0][1:0] way_age_next;
  logic [WAYS-1:0] way_free_next;
  logic [1:0] oldest_way_next;
  logic [1:0] second_way_next;
  logic have_free;
  logic [1:0] victim_way;
  logic [1:0] claim_way;

  logic queue_look;
  logic queue_hit;
  logic queue_merge;
  logic queue_miss;
  logic queue_allocate;
  logic queue_step;
  logic queue_read;
  logic probe_decide;
  logic probe_allocate;
  logic probe_step;
  logic probe_read;
  logic look_consume;
  logic fetch;
  logic read_now;
  logic claim;
  logic flush_evict;
  logic [1:0] flush_way;
  logic evict;
  logic evict_direct;
  logic evict_to_back;
  logic [1:0] evict_way;
  logic touch;
  logic [1:0] touch_way;

  // OCCUPANCY LOOK-UPS
  // The queue head has a look-up of its own on its way into the look register. The second one
  // serves the probe and the pass scan, which never overlap. While a row is read the probe
  // looks up the row after it, so a color that is not there decides on that row in the cycle of
  // the compare. The row to look up is kept in a flop of its own. Both select from decoded row
  // fields with AND-OR trees.
  assign probe_idle = !(probe_looking | probe_deciding | probe_reading | probe_checking);
  assign probe_lookup = probe_looking | probe_reading;
  assign group_select = scan_mode ? scan_group : probe_lookup_row[7:4];

  // A local copy of the scan flag, a cycle late, which is before the scan takes its first group
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_mode <= 1'b0;
    end else begin
      scan_mode <= scanning;
    end
  end

  always_comb begin
    item_group_word = 16'd0;
    group_word = 16'd0;
    lookup_taken = 1'b0;
    probe_lookup_taken = 1'b0;
    for (int g = 0; g < 16; g++) begin
      item_group_onehot[g] = (item_row[7:4] == 4'(g));
      item_bit_onehot[g] = (item_row[3:0] == 4'(g));
      group_onehot[g] = (group_select == 4'(g));
      bit_onehot[g] = (probe_lookup_row[3:0] == 4'(g));
    end
    for (int g = 0; g < 16; g++) begin
      item_group_word = item_group_word | (occupied[16 * g +: 16] & {16{item_group_onehot[g]}});
      group_word = group_word | (occupied[16 * g +: 16] & {16{group_onehot[g]}});
    end
    for (int g = 0; g < 16; g++) begin
      lookup_taken = lookup_taken | (item_group_word[g] & item_bit_onehot[g]);
      probe_lookup_taken = probe_lookup_taken | (group_word[g] & bit_onehot[g]);
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |occupied[16 * g +: 16];
    end
  end

  // DECISION INPUTS
  // The probe decides on its own row while deciding and after a compare that failed; in every
  // other cycle the look register does.
  assign from_probe = probe_deciding | (probe_checking & !found);
  assign install = probe_checking & found;
  assign decide_row = from_probe ? probe_row : look_row;

  // The ways do not change while the probe looks up a row and decides on it, and the
  // write-back register has written its row by then, so the row compare is registered with the
  // look-up
  always_comb begin
    hit_way = 2'd0;
    probe_row_cached = 1'b0;
    for (int e = 0; e < WAYS; e++) begin
      if (look_hit[e]) begin
        hit_way = 2'(e);
      end
      if (way_valid[e] & (way_row[e] == probe_lookup_row)) begin
        probe_row_cached = 1'b1;
      end
    end
  end

  assign hit = |look_hit;
  assign back_hit = look_back_hit;
  assign look_row_cached = (|look_row_hit) | look_back_row_hit;
  assign probe_matches_look = look_probe_match;
  assign probe_free = probe_idle | install;
  assign merge_open = probe_looking | probe_reading | (probe_checking & !found);

  // WAY CHOICE
  // A free way first, else the least recently used valid way. The choice for the next cycle is
  // made from this cycle's updates and kept in flops, since the claimed way steers the wide
  // cache writes.
  always_comb begin
    way_valid_next = way_valid;
    reserve_valid_next = reserve_valid;
    reserve_way_next = reserve_way;
    if (install | probe_allocate) begin
      way_valid_next[reserve_way] = 1'b1;
      reserve_valid_next = 1'b0;
    end
    if (flush_evict) begin
      way_valid_next[flush_way] = 1'b0;
    end
    if (queue_allocate) begin
      way_valid_next[claim_way] = 1'b1;
    end
    if (queue_step | queue_read) begin
      way_valid_next[claim_way] = 1'b0;
      reserve_valid_next = 1'b1;
      reserve_way_next = claim_way;
    end
    if (drop) begin
      way_valid_next = '0;
      reserve_valid_next = 1'b0;
    end
  end

  // Ages stay a permutation of 0 to 3, 0 for the way used last
  always_comb begin
    way_age_next = way_age;
    if (touch) begin
      for (int e = 0; e < WAYS; e++) begin
        if (way_age[e] < way_age[touch_way]) begin
          way_age_next[e] = way_age[e] + 2'd1;
        end
      end
      way_age_next[touch_way] = 2'd0;
    end
  end

  // A victim is needed only when at most one way is not valid, and that way is the reserved
  // one. The oldest valid way then has age 3, or age 2 when the reserved way has age 3.
  always_comb begin
    oldest_way_next = 2'd0;
    second_way_next = 2'd0;
    for (int e = 0; e < WAYS; e++) begin
      way_free_next[e] = !way_valid_next[e] & !(reserve_valid_next & (reserve_way_next == 2'(e)));
      if (way_age_next[e] == 2'd3) begin
        oldest_way_next = 2'(e);
      end
      if (way_age_next[e] == 2'd2) begin
        second_way_next = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      have_free <= 1'b1;
      claim_way <= 2'd0;
      victim_way <= 2'd0;
    end else begin
      have_free <= |way_free_next;
      victim_way <= way_valid_next[oldest_way_next] ? oldest_way_next : second_way_next;
      claim_way <= way_valid_next[oldest_way_next] ? oldest_way_next : second_way_next;
      for (int e = WAYS - 1; e >= 0; e--) begin
        if (way_free_next[e]) begin
          claim_way <= 2'(e);
        end
      end
    end
  end

  // QUEUE ITEM DECISION
  // A miss waits for the probe of the item ahead, so rows are taken in queue order. The
  // write-back register owns the port when it is full, so a read also waits for it.
  assign queue_look = !from_probe & look_valid;
  assign queue_hit = queue_look & hit;
  assign queue_merge = queue_look & !hit & merge_open & probe_matches_look;
  assign queue_miss = queue_look & !hit & !back_hit & probe_free & !(install & probe_matches_look);
  assign queue_allocate = queue_miss & !look_taken;
  assign queue_step = queue_miss & look_taken & look_row_cached;
  assign queue_read = queue_miss & look_taken & !look_row_cached & !back_valid;

  // PROBE DECISION
  // Rows held in the cache belong to other colors and are stepped over without a read.
  assign bank_full = from_probe & probe_wrapped;
  assign probe_decide = from_probe & !bank_full;
  assign probe_allocate = probe_decide & !probe_taken;
  assign probe_step = probe_decide & probe_taken & probe_cached;
  assign probe_read = probe_decide & probe_taken & !probe_cached & !back_valid;

  assign look_consume = queue_hit | queue_merge | queue_allocate | queue_step | queue_read;
  assign allocate = queue_allocate | probe_allocate;
  assign read_now = queue_read | probe_read;
  assign claim = queue_allocate | queue_step | queue_read;

  // LOOK REGISTER
  // A queue item is taken whenever the register behind the look register is free, so the take
  // never waits for this cycle's decision. Rows taken this cycle and last cycle are not yet in
  // the occupied flops, so they are folded into the look-up results.
  assign fetch = item_valid & !next_valid;
  assign item_take = fetch;
  assign incoming_taken = lookup_taken | (allocate & (decide_row == item_row)) | (allocated & (allocated_row == item_row));

  always_ff @(posedge clk) begin
    if (reset | drop) begin
      look_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (look_consume | !look_valid) begin
      look_valid <= next_valid | fetch;
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_valid | fetch;
    end
  end

  always_ff @(posedge clk) begin
    if ((look_consume | !look_valid) & next_valid) begin
      look_color <= next_color;
      look_row <= next_row;
      look_count <= next_count;
      look_taken <= next_taken | (allocate & (decide_row == next_row));
      look_hit <= next_hit_next;
      look_row_hit <= next_row_hit_next;
      look_back_hit <= evict_to_back & next_hit[evict_way];
      look_back_row_hit <= evict_to_back & next_row_hit[evict_way];
      look_probe_match <= next_probe_match_next;
    end else if ((look_consume | !look_valid) & fetch) begin
      look_color <= item_color;
      look_row <= item_row;
      look_count <= item_count;
      look_taken <= incoming_taken;
      look_hit <= incoming_hit_next;
      look_row_hit <= incoming_row_hit_next;
      look_back_hit <= evict_to_back & incoming_hit[evict_way];
      look_back_row_hit <= evict_to_back & incoming_row_hit[evict_way];
      look_probe_match <= incoming_probe_match_next;
    end else begin
      look_taken <= look_taken | (allocate & (decide_row == look_row));
      look_hit <= look_hit_next;
      look_row_hit <= look_row_hit_next;
      look_back_hit <= 1'b0;
      look_back_row_hit <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      next_color <= item_color;
      next_row <= item_row;
      next_count <= item_count;
      next_taken <= incoming_taken;
      next_hit <= incoming_hit_next;
      next_row_hit <= incoming_row_hit_next;
      next_probe_match <= incoming_probe_match_next;
    end else begin
      next_taken <= next_taken | (allocate & (decide_row == next_row));
      next_hit <= next_hit_next;
      next_row_hit <= next_row_hit_next;
      next_probe_match <= next_probe_match_next;
    end
  end

  // MATCH RECORD UPDATE
  // A way filled by the probe or by an allocation, or emptied by an eviction, changes the
  // records. The probe takes the look color when it starts.
  assign install_event = install | probe_allocate;
  assign install_row = install ? found_row : probe_row;
  assign probe_start = queue_step | queue_read;

  always_comb begin
    for (int e = 0; e < WAYS; e++) begin
      incoming_hit[e] = way_valid[e] & (way_color[e] == item_color);
      incoming_row_hit[e] = way_valid[e] & (way_row[e] == item_row);
    end
    incoming_probe_match = (probe_color == item_color);
    for (int e = 0; e < WAYS; e++) begin
      if (install_event & (reserve_way == 2'(e))) begin
        next_hit_next[e] = next_probe_match;
        next_row_hit_next[e] = (next_row == install_row);
        incoming_hit_next[e] = incoming_probe_match;
        incoming_row_hit_next[e] = (item_row == install_row);
      end else if (queue_allocate & (claim_way == 2'(e))) begin
        next_hit_next[e] = (next_color == look_color);
        next_row_hit_next[e] = (next_row == look_row);
        incoming_hit_next[e] = (item_color == look_color);
        incoming_row_hit_next[e] = (item_row == look_row);
      end else if (evict & (evict_way == 2'(e))) begin
        next_hit_next[e] = 1'b0;
        next_row_hit_next[e] = 1'b0;
        incoming_hit_next[e] = 1'b0;
        incoming_row_hit_next[e] = 1'b0;
      end else begin
        next_hit_next[e] = next_hit[e];
        next_row_hit_next[e] = next_row_hit[e];
        incoming_hit_next[e] = incoming_hit[e];
        incoming_row_hit_next[e] = incoming_row_hit[e];
      end
    end
    // A look item that stays sees no claim and no eviction, since both consume it or need the
    // queue empty, so only the probe's fill can change its record
    for (int e = 0; e < WAYS; e++) begin
      if (install_event & (reserve_way == 2'(e))) begin
        look_hit_next[e] = look_probe_match;
        look_row_hit_next[e] = (look_row == install_row);
      end else begin
        look_hit_next[e] = look_hit[e];
        look_row_hit_next[e] = look_row_hit[e];
      end
    end
    next_probe_match_next = probe_start ? (next_color == look_color) : next_probe_match;
    incoming_probe_match_next = probe_start ? (item_color == look_color) : incoming_probe_match;
  end

  // WRITE-BACK
  always_comb begin
    flush_way = 2'd0;
    for (int e = WAYS - 1; e >= 0; e--) begin
      if (way_valid[e]) begin
        flush_way = 2'(e);
      end
    end
  end

  assign flush_evict = flush & probe_idle & !look_valid & !next_valid & (|way_valid);
  assign evict = (claim & !have_free) | flush_evict;
  assign evict_way = flush_evict ? flush_way : victim_way;

  // An allocation leaves the port free, so its victim is written at once when the write-back
  // register is empty. A miss right behind it then finds the port free for its read.
  assign evict_direct = queue_allocate & !have_free & !back_valid;
  assign evict_to_back = evict & !evict_direct;

  always_ff @(posedge clk) begin
    if (reset | drop) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= evict_to_back;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_to_back) begin
      back_color <= way_color[evict_way];
      back_row <= way_row[evict_way];
      back_count <= way_count[evict_way];
    end
  end

  // CACHE UPDATE
  assign touch = queue_hit | claim;
  assign touch_way = queue_hit ? hit_way : claim_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      way_valid <= '0;
      reserve_valid <= 1'b0;
    end else begin
      way_valid <= way_valid_next;
      reserve_valid <= reserve_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    reserve_way <= reserve_way_next;
  end

  // A finished probe fills the reserved way, an allocation from the queue fills the claimed way
  always_ff @(posedge clk) begin
    for (int e = 0; e < WAYS; e++) begin
      if ((install | probe_allocate) & (reserve_way == 2'(e))) begin
        way_color[e] <= probe_color;
        way_row[e] <= install ? found_row : probe_row;
        way_count[e] <= saturate_add(found_count, probe_count);
      end else if (queue_allocate & (claim_way == 2'(e))) begin
        way_color[e] <= look_color;
        way_row[e] <= look_row;
        way_count[e] <= 10'(look_count);
      end else if (queue_hit & look_hit[e]) begin
        way_count[e] <= saturate_add(way_count[e], 10'(look_count));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < WAYS; e++) begin
        way_age[e] <= 2'(e);
      end
    end else begin
      way_age <= way_age_next;
    end
  end

  // PROBE
  always_ff @(posedge clk) begin
    if (reset | drop) begin
      probe_looking <= 1'b0;
      probe_deciding <= 1'b0;
      probe_reading <= 1'b0;
      probe_checking <= 1'b0;
    end else begin
      probe_looking <= queue_step | probe_step;
      probe_deciding <= probe_looking | (from_probe & !probe_allocate & !probe_step & !probe_read);
      probe_reading <= queue_read | probe_read;
      probe_checking <= probe_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_step | queue_read) begin
      probe_color <= look_color;
      probe_home <= look_row;
      probe_count <= 10'(look_count);
    end
    if (queue_merge) begin
      probe_count <= saturate_add(probe_count, 10'(look_count));
    end
    if (probe_step | probe_reading) begin
      probe_row <= probe_row_after;
      probe_row_after <= probe_row_after + 8'd1;
    end
    if (queue_step) begin
      probe_row <= look_row + 8'd1;
      probe_row_after <= look_row + 8'd2;
    end
    if (queue_read) begin
      probe_row <= look_row;
      probe_row_after <= look_row + 8'd1;
    end
    if (probe_step | probe_read) begin
      probe_lookup_row <= probe_row_after;
    end
    if (queue_step | queue_read) begin
      probe_lookup_row <= look_row + 8'd1;
    end
    if (probe_lookup) begin
      probe_taken <= probe_lookup_taken;
      probe_cached <= probe_row_cached;
      probe_wrapped <= (probe_lookup_row == probe_home);
    end
  end

  // The count read is kept only on a match, so a probe that ends in an empty row adds nothing
  always_ff @(posedge clk) begin
    if (queue_step | queue_read) begin
      found_count <= 10'd0;
    end
    if (probe_reading) begin
      found <= (read_color == probe_color);
      found_row <= probe_row;
      found_count <= (read_color == probe_color) ? read_count : 10'd0;
    end
  end

  // OCCUPIED ROWS
  // Set a cycle after the allocation, off the decision path
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      allocated_row <= decide_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      occupied <= '0;
    end else if (allocated) begin
      occupied[allocated_row] <= 1'b1;
    end
  end

  // MACRO PORT
  // The address and data selects use only flops: a look item with a free row can only
  // allocate, and its victim is the least recently used way
  assign sram_enable = back_valid | read_now | evict_direct | scan_read;
  assign sram_write = (back_valid | evict_direct) & !scan_read;

  always_comb begin
    if (scan_read) begin
      sram_address = scan_row;
    end else if (back_valid) begin
      sram_address = back_row;
    end else if (from_probe) begin
      sram_address = probe_row;
    end else if (look_taken) begin
      sram_address = look_row;
    end else begin
      sram_address = way_row[victim_way];
    end
  end

  assign sram_write_data = back_valid ? {back_count, back_color} : {way_count[victim_way], way_color[victim_way]};

  plt_sram_256x34 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  assign read_color = sram_read_data[23:0];
  assign read_count = sram_read_data[33:24];
  assign busy = look_valid | next_valid | !probe_idle;
  assign dirty = (|way_valid) | back_valid;

endmodule
