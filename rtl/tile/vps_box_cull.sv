module vps_box_cull
  import vps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // snapped vertex in whole pixels (floor), and its valid one cycle ahead
  input  logic                  vertex_valid_next,
  input  logic                  vertex_valid,
  input  logic [1:0]            vertex_index,
  input  logic                  vertex_bank,
  input  logic signed [15:0]    pixel_x,
  input  logic signed [15:0]    pixel_y,
  input  logic                  x_overflow,
  input  logic                  x_negative,
  input  logic                  y_overflow,
  input  logic                  y_negative,

  // scissor of the triangle's bank
  output logic                  scissor_bank,
  input  logic [BOX_W-1:0]      scissor,

  // decision, in the cycle in which the last edge is done
  input  logic                  zero_area,
  output logic [1:0]            kind,
  output logic [BOX_W-1:0]      box
);

  logic accumulate_clk;
  logic box_clk;

  vps_clock_gate u_accumulate_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(vertex_valid_next),
    .gated_clk(accumulate_clk)
  );

  vps_clock_gate u_box_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(vertex_valid && vertex_index == 2'd2),
    .gated_clk(box_clk)
  );

  // whole-pixel extent and overflow sides over the vertices so far
  logic               start;
  logic signed [15:0] min_x_q;
  logic signed [15:0] max_x_q;
  logic signed [15:0] min_y_q;
  logic signed [15:0] max_y_q;
  logic               all_x_positive_q;
  logic               all_x_negative_q;
  logic               all_y_positive_q;
  logic               all_y_negative_q;
  logic               any_overflow_q;
  logic               bank_q;

  assign start = vertex_index == 2'd0;

  always_ff @(posedge accumulate_clk) begin
    min_x_q <= (start || pixel_x < min_x_q) ? pixel_x : min_x_q;
    max_x_q <= (start || pixel_x > max_x_q) ? pixel_x : max_x_q;
    min_y_q <= (start || pixel_y < min_y_q) ? pixel_y : min_y_q;
    max_y_q <= (start || pixel_y > max_y_q) ? pixel_y : max_y_q;
    all_x_positive_q <= (start || all_x_positive_q) && x_overflow && !x_negative;
    all_x_negative_q <= (start || all_x_negative_q) && x_overflow && x_negative;
    all_y_positive_q <= (start || all_y_positive_q) && y_overflow && !y_negative;
    all_y_negative_q <= (start || all_y_negative_q) && y_overflow && y_negative;
    any_overflow_q <= (!start && any_overflow_q) || x_overflow || y_overflow;
    bank_q <= vertex_bank;
  end

  // scissor, in the cycle after vertex 2
  logic signed [15:0] scissor_min_x;
  logic signed [15:0] scissor_min_y;
  logic signed [15:0] scissor_max_x;
  logic signed [15:0] scissor_max_y;
  logic signed [15:0] box_min_x;
  logic signed [15:0] box_min_y;
  logic signed [15:0] box_max_x;
  logic signed [15:0] box_max_y;
  logic               reject;

  assign scissor_bank = bank_q;
  assign scissor_min_x = scissor[15:0];
  assign scissor_min_y = scissor[31:16];
  assign scissor_max_x = scissor[47:32];
  assign scissor_max_y = scissor[63:48];
  assign box_min_x = min_x_q > scissor_min_x ? min_x_q : scissor_min_x;
  assign box_min_y = min_y_q > scissor_min_y ? min_y_q : scissor_min_y;
  assign box_max_x = max_x_q < scissor_max_x ? max_x_q : scissor_max_x;
  assign box_max_y = max_y_q < scissor_max_y ? max_y_q : scissor_max_y;
  assign reject = all_x_positive_q || all_x_negative_q || all_y_positive_q || all_y_negative_q;

  // max(a, b) > min(c, d) holds exactly when one of a and b exceeds one of c
  // and d, so the emptiness test is four compares in parallel for each axis
  logic empty_x;
  logic empty_y;

  assign empty_x = min_x_q > max_x_q || min_x_q > scissor_max_x || scissor_min_x > max_x_q || scissor_min_x > scissor_max_x;
  assign empty_y = min_y_q > max_y_q || min_y_q > scissor_max_y || scissor_min_y > max_y_q || scissor_min_y > scissor_max_y;

  logic reject_q;
  logic clip_q;
  logic empty_q;

  always_ff @(posedge box_clk) begin
    box <= {box_max_y, box_max_x, box_min_y, box_min_x};
    reject_q <= reject;
    clip_q <= any_overflow_q && !reject;
    empty_q <= empty_x || empty_y;
  end

  // the area test is ranked below every overflow, since it is meaningless on
  // overflowed coordinates
  always_comb begin
    if (reject_q) begin
      kind = TOKEN_DROP;
    end else if (clip_q) begin
      kind = TOKEN_CLIP;
    end else if (zero_area || empty_q) begin
      kind = TOKEN_DROP;
    end else begin
      kind = TOKEN_RECORD;
    end
  end

endmodule
