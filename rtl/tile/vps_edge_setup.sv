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

  // radix-4 booth digits of a signed y, each as a magnitude of one or two and
  // a negate flag. a digit of bits 111 negates a zero row, which adds nothing.
  typedef struct packed {
    logic [11:0] negate;
    logic [11:0] two;
    logic [11:0] one;
  } digits_t;

  function automatic digits_t booth_digits(logic [FIX_W-1:0] y);
    logic [FIX_W:0] bits;
    bits = {y, 1'b0};
    for (int digit = 0; digit < 12; digit++) begin
      booth_digits.one[digit] = bits[2*digit+1] ^ bits[2*digit];
      booth_digits.two[digit] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit])
                             || (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
      booth_digits.negate[digit] = bits[2*digit+2];
    end
  endfunction

  // vertex k of one edge is vertex j of the next. the digits of y are encoded
  // here, where the operand mux leaves room, to shorten the multiply stage.
  logic [FIX_W-1:0] j_y_next;
  logic [FIX_W-1:0] k_y_next;
  digits_t          j_y_digits_q;
  digits_t          k_y_digits_q;

  assign j_y_next = load_first ? vertex0_y_q : k_y_q;
  assign k_y_next = closing_q ? vertex0_y_q : vertex_y;

  always_ff @(posedge operand_clk) begin
    j_x_q <= load_first ? vertex0_x_q : k_x_q;
    j_y_q <= j_y_next;
    k_x_q <= closing_q ? vertex0_x_q : vertex_x;
    k_y_q <= k_y_next;
    j_y_digits_q <= booth_digits(j_y_next);
    k_y_digits_q <= booth_digits(k_y_next);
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

  // multiply stage: xj * yk - xk * yj + 128 * (a + b) modulo 2^51, left in
  // carry-save form by two adder trees with a row for each booth digit. a
  // negated row is ~row + 1, and its +1 sits in a row of negate flags. -xk * yj
  // is formed as ~xk * yj + yj, and a and b enter as
  // 128 * (yj + ~yk + xk + ~xj) + 256, the 256 as bit 7 of both flag rows.
  logic [CONST_W-1:0] j_x_wide;
  logic [CONST_W-1:0] k_x_inverse;
  logic [CONST_W-1:0] jk_negate_row;
  logic [CONST_W-1:0] kj_negate_row;
  logic [CONST_W-1:0] jk_rows [15];
  logic [CONST_W-1:0] kj_rows [16];

  assign j_x_wide = CONST_W'($signed(j_x_q));
  assign k_x_inverse = CONST_W'($signed(~k_x_q));

  always_comb begin
    jk_negate_row = CONST_W'(128);
    kj_negate_row = CONST_W'(128);
    for (int digit = 0; digit < 12; digit++) begin
      jk_negate_row[2*digit] = k_y_digits_q.negate[digit];
      kj_negate_row[2*digit] = j_y_digits_q.negate[digit];
    end
  end

  for (genvar digit = 0; digit < 12; digit++) begin : g_row
    logic [CONST_W-1:0] jk_multiple;
    logic [CONST_W-1:0] kj_multiple;

    assign jk_multiple = (j_x_wide & {CONST_W{k_y_digits_q.one[digit]}})
                       | ((j_x_wide << 1) & {CONST_W{k_y_digits_q.two[digit]}});
    assign kj_multiple = (k_x_inverse & {CONST_W{j_y_digits_q.one[digit]}})
                       | ((k_x_inverse << 1) & {CONST_W{j_y_digits_q.two[digit]}});
    assign jk_rows[digit] = (jk_multiple ^ {CONST_W{k_y_digits_q.negate[digit]}}) << (2 * digit);
    assign kj_rows[digit] = (kj_multiple ^ {CONST_W{j_y_digits_q.negate[digit]}}) << (2 * digit);
  end

  assign jk_rows[12] = jk_negate_row;
  assign jk_rows[13] = CONST_W'($signed(j_y_q)) << 7;
  assign jk_rows[14] = CONST_W'($signed(~k_y_q)) << 7;
  assign kj_rows[12] = kj_negate_row;
  assign kj_rows[13] = CONST_W'($signed(j_y_q));
  assign kj_rows[14] = CONST_W'($signed(k_x_q)) << 7;
  assign kj_rows[15] = CONST_W'($signed(~j_x_q)) << 7;

  logic [CONST_W-1:0] jk_sum;
  logic [CONST_W-1:0] jk_carry;
  logic [CONST_W-1:0] kj_sum;
  logic [CONST_W-1:0] kj_carry;

  vps_carry_save #(
    .ROWS(15),
    .WIDTH(CONST_W)
  ) u_jk (
    .rows(jk_rows),
    .sum(jk_sum),
    .carry(jk_carry)
  );

  vps_carry_save #(
    .ROWS(16),
    .WIDTH(CONST_W)
  ) u_kj (
    .rows(kj_rows),
    .sum(kj_sum),
    .carry(kj_carry)
  );

  logic [SLOPE_W-1:0] slope_a;
  logic [SLOPE_W-1:0] slope_b;

  assign slope_a = {j_y_q[FIX_W-1], j_y_q} - {k_y_q[FIX_W-1], k_y_q};
  assign slope_b = {k_x_q[FIX_W-1], k_x_q} - {j_x_q[FIX_W-1], j_x_q};

  logic [SLOPE_W-1:0] slope_a_q;
  logic [SLOPE_W-1:0] slope_b_q;
  logic [CONST_W-1:0] constant_rows_q [4];

  always_ff @(posedge product_clk) begin
    slope_a_q <= slope_a;
    slope_b_q <= slope_b;
    constant_rows_q[0] <= jk_sum;
    constant_rows_q[1] <= jk_carry;
    constant_rows_q[2] <= kj_sum;
    constant_rows_q[3] <= kj_carry;
  end

  // constant term
  logic [CONST_W-1:0] constant_sum;
  logic [CONST_W-1:0] constant_carry;
  logic [CONST_W-1:0] constant_c;

  vps_carry_save #(
    .ROWS(4),
    .WIDTH(CONST_W)
  ) u_constant (
    .rows(constant_rows_q),
    .sum(constant_sum),
    .carry(constant_carry)
  );

  assign constant_c = constant_sum + constant_carry;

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
