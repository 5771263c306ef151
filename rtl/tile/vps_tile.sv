module vps_tile
  import vps_pkg::*;
#(
  // only 2 is built: unit 0 transforms x and unit 1 transforms y of each
  // vertex in the same cycle
  parameter int TRANSFORM_UNITS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  // broadcast vertex bus
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_bank,
  input  logic [31:0]                in_x,
  input  logic [31:0]                in_y,
  input  logic                       flush,

  // state load bus
  input  logic                       cfg_valid,
  input  logic                       cfg_bank,
  input  logic [STATE_W-1:0]         cfg_data,

  // status tokens and records
  output logic                       out_token_valid,
  output logic [1:0]                 out_token,
  output logic                       out_token_epoch,
  output logic                       out_hold,
  output logic [TILE_REC_W-1:0]      out_data,
  input  logic                       out_pop
);

  // queue depth. a triangle is counted from its vertex 0 in the input register
  // until its record is popped, which is 12 cycles to the token plus up to 10
  // cycles to the pop plus one, or 23 cycles. a triangle every 3 cycles then
  // keeps at most 8 counted, and 9 would need 25 cycles. out_hold rises at a
  // count of DEPTH - 2, and since a vertex 0 arrives at most every third
  // cycle, none is at the pins in the cycle before the rise, so the two
  // triangles allowed after it fit exactly. 8 counted must stay below
  // DEPTH - 2, so DEPTH is 11.
  localparam int QUEUE_DEPTH = 11;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // input registers
  logic               in_valid_q;
  logic               in_first_q;
  logic               in_bank_q;
  logic [31:0]        in_x_q;
  logic [31:0]        in_y_q;
  logic               flush_q;
  logic [STATE_W-1:0] cfg_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      flush_q <= flush;
    end
  end

  always_ff @(posedge clk) begin
    in_first_q <= in_first;
    in_bank_q <= in_bank;
    in_x_q <= in_x;
    in_y_q <= in_y;
    cfg_data_q <= cfg_data;
  end

  // state banks. the strobe is registered by each bank's clock gate, so the
  // bank takes the registered data one cycle after the pins.
  logic [BANKS-1:0] bank_write_next;
  logic             transform_bank;
  logic             scissor_bank;
  logic [31:0]      scale_x;
  logic [31:0]      scale_y;
  logic [31:0]      offset_x;
  logic [31:0]      offset_y;
  logic [BOX_W-1:0] scissor;

  assign bank_write_next[0] = cfg_valid && !cfg_bank;
  assign bank_write_next[1] = cfg_valid && cfg_bank;

  vps_state_banks u_state_banks (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_next(bank_write_next),
    .write_data(cfg_data_q),
    .transform_bank(transform_bank),
    .scale_x(scale_x),
    .scale_y(scale_y),
    .offset_x(offset_x),
    .offset_y(offset_y),
    .scissor_bank(scissor_bank),
    .scissor(scissor)
  );

  // vertex numbering, a triangle keeps the bank of its vertex 0
  logic [1:0] last_index_q;
  logic       triangle_bank_q;
  logic [1:0] vertex_index;
  logic       vertex_valid;
  logic       vertex_first;

  always_comb begin
    if (in_first_q) begin
      vertex_index = 2'd0;
    end else if (last_index_q == 2'd3) begin
      vertex_index = 2'd3;
    end else begin
      vertex_index = last_index_q + 2'd1;
    end
  end

  assign transform_bank = in_first_q ? in_bank_q : triangle_bank_q;
  assign vertex_valid = in_valid_q && vertex_index != 2'd3;
  assign vertex_first = vertex_valid && vertex_index == 2'd0;

  // a vertex that arrives with the flush belongs to the new epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index_q <= 2'd3;
    end else if (in_valid_q) begin
      last_index_q <= vertex_index;
    end else if (flush_q) begin
      last_index_q <= 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q && in_first_q) begin
      triangle_bank_q <= in_bank_q;
    end
  end

  // transform pipeline tags
  logic [5:1] stage_valid_q;
  logic [1:0] stage_index_q [1:5];
  logic       stage_bank_q [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q[1] <= vertex_valid;
      stage_valid_q[5:2] <= flush_q ? 4'b0000 : stage_valid_q[4:1];
    end
  end

  always_ff @(posedge clk) begin
    stage_index_q[1] <= vertex_index;
    stage_bank_q[1] <= transform_bank;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_index_q[stage] <= stage_index_q[stage-1];
      stage_bank_q[stage] <= stage_bank_q[stage-1];
    end
  end

  // transform units
  logic [4:0]       transform_enable;
  logic [FIX_W-1:0] snapped_x;
  logic [FIX_W-1:0] snapped_y;
  logic             x_overflow;
  logic             y_overflow;
  logic             x_negative;
  logic             y_negative;

  assign transform_enable = {stage_valid_q[3:1], vertex_valid, in_valid};

  if (TRANSFORM_UNITS == 2) begin : g_transform
    vps_transform u_transform_x (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .stage_enable(transform_enable),
      .coord(in_x_q),
      .scale(scale_x),
      .offset(offset_x),
      .value(snapped_x),
      .overflow(x_overflow),
      .negative(x_negative)
    );

    vps_transform u_transform_y (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .stage_enable(transform_enable),
      .coord(in_y_q),
      .scale(scale_y),
      .offset(offset_y),
      .value(snapped_y),
      .overflow(y_overflow),
      .negative(y_negative)
    );
  end else begin : g_transform_units_unsupported
    // other values stop elaboration here, since this module does not exist
    vps_transform_units_must_be_2 u_unsupported ();
  end

  // edges
  logic [3*EDGE_W-1:0] edges;
  logic                zero_area;
  logic                done_next;
  logic                done;

  vps_edge_setup u_edge_setup (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flush(flush_q),
    .vertex_valid_next(stage_valid_q[4]),
    .vertex_index_next(stage_index_q[4]),
    .vertex_valid(stage_valid_q[5]),
    .vertex_index(stage_index_q[5]),
    .vertex_x(snapped_x),
    .vertex_y(snapped_y),
    .edges(edges),
    .zero_area(zero_area),
    .done_next(done_next),
    .done(done)
  );

  // bounding box and decision
  logic [1:0]       kind;
  logic [BOX_W-1:0] box;

  vps_box_cull u_box_cull (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .vertex_valid_next(stage_valid_q[4]),
    .vertex_valid(stage_valid_q[5]),
    .vertex_index(stage_index_q[5]),
    .vertex_bank(stage_bank_q[5]),
    .pixel_x(snapped_x[FIX_W-1:8]),
    .pixel_y(snapped_y[FIX_W-1:8]),
    .x_overflow(x_overflow),
    .x_negative(x_negative),
    .y_overflow(y_overflow),
    .y_negative(y_negative),
    .scissor_bank(scissor_bank),
    .scissor(scissor),
    .zero_area(zero_area),
    .kind(kind),
    .box(box)
  );

  // record queue
  logic               record;
  logic [COUNT_W-1:0] queue_count;

  assign record = done && kind == TOKEN_RECORD;

  vps_record_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_record_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flush(flush_q),
    .offer_next(done_next),
    .offer(done),
    .write(record),
    .write_data({box, edges}),
    .pop(out_pop),
    .head(out_data),
    .count(queue_count)
  );

  // tokens and epoch
  logic epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
      out_token_valid <= 1'b0;
    end else begin
      epoch_q <= epoch_q ^ flush_q;
      out_token_valid <= done && !flush_q;
    end
  end

  always_ff @(posedge clk) begin
    out_token <= kind;
    out_token_epoch <= epoch_q;
  end

  // triangles in flight, from vertex 0 in the input register to the token
  logic [COUNT_W-1:0] in_flight_q;
  logic [COUNT_W:0]   held_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else if (flush_q) begin
      in_flight_q <= COUNT_W'(vertex_first);
    end else if (vertex_first && !done) begin
      in_flight_q <= in_flight_q + 1'b1;
    end else if (done && !vertex_first) begin
      in_flight_q <= in_flight_q - 1'b1;
    end
  end

  assign held_count = {1'b0, in_flight_q} + {1'b0, queue_count} + (COUNT_W+1)'(vertex_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_hold <= 1'b0;
    end else begin
      out_hold <= held_count >= (COUNT_W+1)'(QUEUE_DEPTH - 2);
    end
  end

endmodule
