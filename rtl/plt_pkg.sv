// Shared types, sizes and helper functions of the palette encoder.
package plt_pkg;

  // SIZES
  localparam int LANES = 32;
  localparam int ENTRIES = 32;
  localparam logic [5:0] ESCAPE_INDEX = 6'd32;
  localparam logic [31:0] COST_NOT_CODED = 32'hFFFF_FFFF;
  localparam logic [31:0] COST_RESTART = 32'hFFFF_FFFE;

  // RECORD BEAT KINDS
  localparam logic [3:0] BEAT_HEADER = 4'd1;
  localparam logic [3:0] BEAT_PALETTE = 4'd2;
  localparam logic [3:0] BEAT_RUN = 4'd3;
  localparam logic [3:0] BEAT_TRAILER = 4'd4;

  // SETTINGS
  typedef struct packed {
    logic [9:0] cluster_limit;
    logic [9:0] escape_limit;
    logic [5:0] palette_max;
    logic [6:0] pred_size;
    logic [7:0] cost_index;
    logic [7:0] cost_above;
    logic [7:0] cost_escape;
  } settings_t;

  // cluster limit 24, escape limit 48, palette 32, predictor 64, run costs 7, 2 and 24
  localparam settings_t SETTINGS_DEFAULT = {10'd24, 10'd48, 6'd32, 7'd64, 8'd7, 8'd2, 8'd24};

  // CU TAG
  typedef struct packed {
    logic size32;
    logic [5:0] qp;
    logic slice_start;
    logic framing_error;
    logic restart;
    logic overflow;
    logic [15:0] sequence_number;
    logic buffer;
    logic [2:0] rotation;
    settings_t settings;
  } cu_tag_t;

  // PALETTE HAND-OVER
  typedef struct packed {
    logic [5:0] palette_size;
    logic [6:0] pred_in_use;
    logic [5:0] reused_count;
    logic vertical;
    logic [10:0] escape_count;
    logic pred_macro;
    logic [ENTRIES-1:0][4:0] remap;
    logic [ENTRIES-1:0] reused;
    logic [ENTRIES-1:0][5:0] pred_position;
  } palette_info_t;

  // CU-buffer word address of a logical beat, rotated left by three bits per step
  function automatic logic [7:0] rotate_word(input logic [7:0] word, input logic [2:0] rotation);
    logic [15:0] doubled;
    logic [2:0] amount;
    amount = 3'(rotation * 3);
    doubled = {word, word} << amount;
    return doubled[15:8];
  endfunction

endpackage
