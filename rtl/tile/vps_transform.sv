module vps_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [4:0]  stage_enable,
  input  logic [31:0] coord,
  input  logic [31:0] scale,
  input  logic [31:0] offset,
  output logic [23:0] value,
  output logic        overflow,
  output logic        negative
);

  // the sum x * scale + offset is formed exactly in a window whose lsb is
  // anchored at the product lsb (or 49 bits below the offset lsb when the
  // offset is far larger), with one sticky slot below it. only one operand is
  // ever truncated into the sticky slot, and only when the rounding point is
  // at least one window unit above it or the result overflows anyway.

  logic [4:0] stage_clk;

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
    vps_clock_gate u_clock_gate (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable_next(stage_enable[stage]),
      .gated_clk(stage_clk[stage])
    );
  end

  // stage 0: operands of the selected bank, with the scale mantissa as
  // radix-4 booth digits. the digits are cleared when the product is zero or
  // lies wholly in the sticky slot, and both flags are kept for stage 1.
  logic        input_product_zero;
  logic        input_far_above;
  logic        input_product_on;
  logic [26:0] input_scale_bits;
  logic [12:0] input_one;
  logic [12:0] input_two;
  logic [12:0] input_negate;

  assign input_product_zero = coord[30:23] == 8'd0 || scale[30:23] == 8'd0;

  // the offset lsb more than 49 bits above the product lsb: eo + 101 > ex + es
  assign input_far_above = !input_product_zero && {2'b0, offset[30:23]} + 10'd101 > {2'b0, coord[30:23]} + {2'b0, scale[30:23]};
  assign input_product_on = !input_product_zero && !input_far_above;
  assign input_scale_bits = {3'b001, scale[22:0], 1'b0};

  for (genvar digit = 0; digit < 13; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = input_scale_bits[2*digit +: 3];
    assign input_one[digit] = input_product_on && (bits[1] ^ bits[0]);
    assign input_two[digit] = input_product_on && ((bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]));
    assign input_negate[digit] = input_product_on && bits[2];
  end

  logic [31:0] coord_q;
  logic [31:23] scale_q;
  logic [31:0] offset_q;
  logic [12:0] scale_one_q;
  logic [12:0] scale_two_q;
  logic [12:0] scale_negate_q;
  logic        product_zero;
  logic        offset_far_above;

  always_ff @(posedge stage_clk[0]) begin
    coord_q <= coord;
    scale_q <= scale[31:23];
    offset_q <= offset;
    scale_one_q <= input_one;
    scale_two_q <= input_two;
    scale_negate_q <= input_negate;
    product_zero <= input_product_zero;
    offset_far_above <= input_far_above;
  end

  // unpack
  logic [7:0]  coord_exp;
  logic [7:0]  scale_exp;
  logic [7:0]  offset_exp;
  logic        offset_zero;
  logic        coord_special;
  logic        scale_special;
  logic        offset_special;
  logic [23:0] coord_mant;

  assign coord_exp = coord_q[30:23];
  assign scale_exp = scale_q[30:23];
  assign offset_exp = offset_q[30:23];
  assign offset_zero = offset_exp == 8'd0;
  assign coord_special = &coord_exp;
  assign scale_special = &scale_exp;
  assign offset_special = &offset_exp;
  assign coord_mant = {1'b1, coord_q[22:0]};

  // alignment of the offset against the product
  logic [10:0] offset_position;
  logic        offset_far_below;
  logic [10:0] round_position_wide;
  logic [6:0]  offset_shift;
  logic [6:0]  round_position;

  // offset lsb minus product lsb, in bits: eo + 150 - ex - es
  assign offset_position = {3'b0, offset_exp} + 11'd150 - {3'b0, coord_exp} - {3'b0, scale_exp};
  assign offset_far_below = !product_zero && $signed(offset_position) < -11'sd24;

  always_comb begin
    if (product_zero) begin
      offset_shift = 7'd24;
    end else if (offset_far_above) begin
      offset_shift = 7'd73;
    end else begin
      offset_shift = offset_position[6:0] + 7'd24;
    end
  end

  // 2^-8 lies at bit round_position + 2 of the sum padded with 26 zero bits
  always_comb begin
    if (product_zero) begin
      round_position_wide = 11'd167 - {3'b0, offset_exp};
    end else if (offset_far_above) begin
      round_position_wide = 11'd216 - {3'b0, offset_exp};
    end else begin
      round_position_wide = 11'd317 - {3'b0, coord_exp} - {3'b0, scale_exp};
    end
  end

  always_comb begin
    if ($signed(round_position_wide) < 11'sd0) begin
      round_position = 7'd0;
    end else if ($signed(round_position_wide) > 11'sd100) begin
      round_position = 7'd100;
    end else begin
      round_position = round_position_wide[6:0];
    end
  end

  // stage 1: product in carry-save form modulo 2^48, which holds it exactly.
  // a negated row is ~row + 1, with the +1 in a row of negate flags.
  logic [47:0] coord_wide;
  logic [47:0] negate_row;
  logic [47:0] product_rows [14];
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  assign coord_wide = {24'd0, coord_mant};

  always_comb begin
    negate_row = '0;
    for (int digit = 0; digit < 13; digit++) begin
      negate_row[2*digit] = scale_negate_q[digit];
    end
  end

  for (genvar digit = 0; digit < 13; digit++) begin : g_product_row
    logic [47:0] multiple;

    assign multiple = (coord_wide & {48{scale_one_q[digit]}}) | ((coord_wide << 1) & {48{scale_two_q[digit]}});
    assign product_rows[digit] = (multiple ^ {48{scale_negate_q[digit]}}) << (2 * digit);
  end

  assign product_rows[13] = negate_row;

  vps_carry_save #(
    .ROWS(14),
    .WIDTH(48)
  ) u_product (
    .rows(product_rows),
    .sum(product_sum),
    .carry(product_carry)
  );

  logic [47:0] product_sum_q;
  logic [47:0] product_carry_q;
  logic        product_sticky_q;
  logic [23:0] offset_mant_q;
  logic [6:0]  offset_shift_q;
  logic        offset_far_below_q;
  logic [6:0]  round_position_q;
  logic        product_negative_q;
  logic        offset_negative_q;
  logic        special_q;
  logic        special_negative_q;

  always_ff @(posedge stage_clk[1]) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_sticky_q <= offset_far_above;
    offset_mant_q <= offset_zero ? 24'd0 : {1'b1, offset_q[22:0]};
    offset_shift_q <= offset_shift;
    offset_far_below_q <= offset_far_below;
    round_position_q <= round_position;
    product_negative_q <= coord_q[31] ^ scale_q[31];
    offset_negative_q <= offset_q[31];
    special_q <= coord_special | scale_special | offset_special;
    special_negative_q <= (coord_special | scale_special) ? coord_q[31] ^ scale_q[31] : offset_q[31];
  end

  // stage 2: product and aligned offset, and the shift counts of the
  // rounding stage, formed here to keep them off its path
  logic [7:0]  sticky_count;
  logic [7:0]  high_count;

  assign sticky_count = {1'b0, round_position_q} + 8'd1;
  assign high_count = {1'b0, round_position_q} + 8'd28;

  logic [48:0] product_term;
  logic [96:0] offset_wide;
  logic [73:0] offset_term;

  assign product_term = {product_sum_q + product_carry_q, product_sticky_q};
  assign offset_wide = {73'd0, offset_mant_q} << offset_shift_q;

  always_comb begin
    if (offset_far_below_q) begin
      offset_term = {73'd0, |offset_mant_q};
    end else begin
      offset_term = {offset_wide[96:24], |offset_wide[23:0]};
    end
  end

  logic [48:0] product_term_q;
  logic [73:0] offset_term_q;
  logic        product_negative_2q;
  logic        offset_negative_2q;
  logic [7:0]  sticky_count_2q;
  logic [7:0]  high_count_2q;
  logic        special_2q;
  logic        special_negative_2q;

  always_ff @(posedge stage_clk[2]) begin
    product_term_q <= product_term;
    offset_term_q <= offset_term;
    product_negative_2q <= product_negative_q;
    offset_negative_2q <= offset_negative_q;
    sticky_count_2q <= sticky_count;
    high_count_2q <= high_count;
    special_2q <= special_q;
    special_negative_2q <= special_negative_q;
  end

  // stage 3: signed sum in units of the sticky slot
  logic [75:0] product_signed;
  logic [75:0] offset_signed;
  logic [75:0] sum;

  assign product_signed = {27'd0, product_term_q} ^ {76{product_negative_2q}};
  assign offset_signed = {2'd0, offset_term_q} ^ {76{offset_negative_2q}};
  assign sum = product_signed + offset_signed + {75'd0, product_negative_2q} + {75'd0, offset_negative_2q};

  logic [75:0] sum_q;
  logic [7:0]  sticky_count_3q;
  logic [7:0]  high_count_3q;
  logic        special_3q;
  logic        special_negative_3q;

  always_ff @(posedge stage_clk[3]) begin
    sum_q <= sum;
    sticky_count_3q <= sticky_count_2q;
    high_count_3q <= high_count_2q;
    special_3q <= special_2q;
    special_negative_3q <= special_negative_2q;
  end

  // stage 4: round to 2^-8 and range check
  logic [101:0] aligned;
  logic [27:0]  shifted;
  logic [101:0] sticky_mask;
  logic [101:0] high_mask;
  logic [26:0]  truncated;
  logic         guard;
  logic         sticky;
  logic         high_lost;
  logic         round_up;
  logic         in_range;

  assign aligned = {sum_q, 26'd0};
  assign shifted = 28'($signed(aligned) >>> sticky_count_3q);
  assign truncated = shifted[27:1];
  assign guard = shifted[0];

  assign sticky_mask = ~({102{1'b1}} << sticky_count_3q);
  assign sticky = |(aligned & sticky_mask);

  // bits above the 27-bit result must repeat the sign
  assign high_mask = {102{1'b1}} << high_count_3q;
  assign high_lost = |((aligned ^ {102{sum_q[75]}}) & high_mask);

  assign round_up = guard & (sticky | truncated[0]);

  // the range is checked on the truncated value to keep the increment off this
  // path. rounding up moves only 2^23 - 1 out of range and -2^23 - 1 into it.
  assign in_range = ((truncated[26:23] == 4'b1111 || truncated[26:23] == 4'b0000)
                  && !(truncated[26:23] == 4'b0000 && &truncated[22:0] && round_up))
                 || (truncated[26:23] == 4'b1110 && &truncated[22:0] && round_up);

  logic [23:0] truncated_q;
  logic        round_up_q;

  always_ff @(posedge stage_clk[4]) begin
    truncated_q <= truncated[23:0];
    round_up_q <= round_up;
    overflow <= special_3q | high_lost | !in_range;
    negative <= special_3q ? special_negative_3q : sum_q[75];
  end

  // the increment is left to the consumers' stage, which has room for it
  assign value = truncated_q + {23'd0, round_up_q};

endmodule
