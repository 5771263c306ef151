module vps_edge_setup
  import vps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  flush,

  // snapped vertex, and the vertex one cycle ahead for the clock gates
  input  logic                  vertex_valid_next,
  input  logic [1:0]            vertex_index_next,
  input  logic                  vertex_valid,
  input  logic [1:0]            vertex_index,
  input  logic [FIX_W-1:0]      vertex_x,
  input  logic [FIX_W-1:0]      vertex_y,

  // edges 0 to 2 in record layout
  output logic [3*EDGE_W-1:0]   edges,
  output logic                  zero_area,
  output logic                  done_next,
  output logic                  done
);

  // the edges of a triangle run in the order 2, 0, 1: edge 2 (v0, v1) starts
  // with vertex 1, edge 0 (v1, v2) with vertex 2 and edge 1 (v2, v0) one cycle
  // later, so the next triangle's vertex 1 never meets edge 1

  logic load_first;
  logic load_second;
  logic closing_q;
  logic operand_load;

  assign load_first = vertex_valid && vertex_index == 2'd1;
  assign load_second = vertex_valid && vertex_index == 2'd2;
  assign operand_load = load_first || load_second || closing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_q <= 1'b0;
    end else begin
      closing_q <= load_second && !flush;
    end
  end

  // clock gates
  logic vertex0_enable;
  logic operand_enable;
  logic product_enable;
  logic [2:0] result_enable;
  logic vertex0_clk;
  logic operand_clk;
  logic product_clk;
  logic [2:0] result_clk;
  logic operand_valid_q;
  logic [1:0] operand_edge_q;
  logic product_valid_q;
  logic [1:0] product_edge_q;

  assign vertex0_enable = vertex_valid_next && vertex_index_next == 2'd0;
  assign operand_enable = (vertex_valid_next && (vertex_index_next == 2'd1 || vertex_index_next == 2'd2)) || load_second;
  assign product_enable = operand_load;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_result_enable
    assign result_enable[edge_index] = operand_valid_q && operand_edge_q == 2'(edge_index);
  end

  vps_clock_gate u_vertex0_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(vertex0_enable),
    .gated_clk(vertex0_clk)
  );

  vps_clock_gate u_operand_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(operand_enable),
    .gated_clk(operand_clk)
  );

  vps_clock_gate u_product_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(product_enable),
    .gated_clk(product_clk)
  );

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_result_gate
    vps_clock_gate u_result_gate (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable_next(result_enable[edge_index]),
      .gated_clk(result_clk[edge_index])
    );
  end

  // vertex 0 and the two operands of the next edge
  logic [FIX_W-1:0] vertex0_x_q;
  logic [FIX_W-1:0] vertex0_y_q;
  logic [FIX_W-1:0] j_x_q;
  logic [FIX_W-1:0] j_y_q;
  logic [FIX_W-1:0] k_x_q;
  logic [FIX_W-1:0] k_y_q;

  always_ff @(posedge vertex0_clk) begin
    vertex0_x_q <= vertex_x;
    vertex0_y_q <= vertex_y;
  end

  // vertex k of one edge is vertex j of the next
  always_ff @(posedge operand_clk) begin
    j_x_q <= load_first ? vertex0_x_q : k_x_q;
    j_y_q <= load_first ? vertex0_y_q : k_y_q;
    k_x_q <= closing_q ? vertex0_x_q : vertex_x;
    k_y_q <= closing_q ? vertex0_y_q : vertex_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      done <= 1'b0;
    end else begin
      operand_valid_q <= operand_load && !flush;
      product_valid_q <= operand_valid_q && !flush;
      done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      operand_edge_q <= 2'd2;
    end else if (load_second) begin
      operand_edge_q <= 2'd0;
    end else begin
      operand_edge_q <= 2'd1;
    end
    product_edge_q <= operand_edge_q;
  end

  assign done_next = product_valid_q && product_edge_q == 2'd1 && !flush;

  // multiply stage: y is split into a signed high half and an unsigned low half
  logic [SLOPE_W-1:0] slope_a;
  logic [SLOPE_W-1:0] slope_b;
  logic [SLOPE_W:0]   slope_sum;
  logic [35:0]        jk_high;
  logic [35:0]        jk_low;
  logic [35:0]        kj_high;
  logic [35:0]        kj_low;

  assign slope_a = {j_y_q[FIX_W-1], j_y_q} - {k_y_q[FIX_W-1], k_y_q};
  assign slope_b = {k_x_q[FIX_W-1], k_x_q} - {j_x_q[FIX_W-1], j_x_q};
  assign slope_sum = {slope_a[SLOPE_W-1], slope_a} + {slope_b[SLOPE_W-1], slope_b};
  assign jk_high = 36'($signed(j_x_q) * $signed(k_y_q[23:12]));
  assign jk_low = 36'($signed(j_x_q) * $signed({1'b0, k_y_q[11:0]}));
  assign kj_high = 36'($signed(k_x_q) * $signed(j_y_q[23:12]));
  assign kj_low = 36'($signed(k_x_q) * $signed({1'b0, j_y_q[11:0]}));

  logic [SLOPE_W-1:0] slope_a_q;
  logic [SLOPE_W-1:0] slope_b_q;
  logic [SLOPE_W:0]   slope_sum_q;
  logic [35:0]        jk_high_q;
  logic [35:0]        jk_low_q;
  logic [35:0]        kj_high_q;
  logic [35:0]        kj_low_q;

  always_ff @(posedge product_clk) begin
    slope_a_q <= slope_a;
    slope_b_q <= slope_b;
    slope_sum_q <= slope_sum;
    jk_high_q <= jk_high;
    jk_low_q <= jk_low;
    kj_high_q <= kj_high;
    kj_low_q <= kj_low;
  end

  // constant term: xj * yk - xk * yj + 128 * (a + b), modulo 2^51
  logic [CONST_W-1:0] constant_c;

  assign constant_c = {{3{jk_high_q[35]}}, jk_high_q, 12'd0}
                    - {{3{kj_high_q[35]}}, kj_high_q, 12'd0}
                    + {{15{jk_low_q[35]}}, jk_low_q}
                    - {{15{kj_low_q[35]}}, kj_low_q}
                    + {{18{slope_sum_q[SLOPE_W]}}, slope_sum_q, 7'd0};

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_result
    logic [EDGE_W-1:0] edge_q;

    always_ff @(posedge result_clk[edge_index]) begin
      edge_q <= {constant_c, slope_b_q, slope_a_q};
    end

    assign edges[edge_index*EDGE_W +: EDGE_W] = edge_q;
  end

  // zero area: c0 + c1 + c2 == 0, tested without a carry chain
  logic [CONST_W-1:0] c0;
  logic [CONST_W-1:0] c1;
  logic [CONST_W-1:0] c2;
  logic [CONST_W-1:0] partial_sum;
  logic [CONST_W-1:0] partial_carry;

  assign c0 = edges[0*EDGE_W+2*SLOPE_W +: CONST_W];
  assign c1 = edges[1*EDGE_W+2*SLOPE_W +: CONST_W];
  assign c2 = edges[2*EDGE_W+2*SLOPE_W +: CONST_W];
  assign partial_sum = c0 ^ c1 ^ c2;
  assign partial_carry = {(c0[CONST_W-2:0] & c1[CONST_W-2:0]) | (c0[CONST_W-2:0] & c2[CONST_W-2:0]) | (c1[CONST_W-2:0] & c2[CONST_W-2:0]), 1'b0};
  assign zero_area = (partial_sum ^ partial_carry) == {(partial_sum[CONST_W-2:0] | partial_carry[CONST_W-2:0]), 1'b0};

endmodule
