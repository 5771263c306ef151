package vps_model_pkg;

  import vps_pkg::*;

  // the larger functions are kept out of line, since every call site of an inlined
  // 640-bit function multiplies the build time of the bench

  // exact values are held in units of 2^-300, which covers every product and
  // sum of binary32 normals; 256 * value is then the integer part above bit 292
  localparam int WIDE_W = 640;
  localparam int ROUND_SHIFT = 292;

  typedef logic signed [WIDE_W-1:0] wide_t;

  typedef struct packed {
    logic               overflow;
    logic               negative;
    logic signed [23:0] q;
  } coordinate_t;

  typedef enum logic [2:0] {
    DECIDE_RECORD,
    DECIDE_REJECT,
    DECIDE_OVERFLOW,
    DECIDE_ZERO_AREA,
    DECIDE_EMPTY_BOX
  } decision_t;

  typedef struct packed {
    logic [VIEWPORTS-1:0]                  record_mask;
    logic [VIEWPORTS-1:0]                  overflow_mask;
    logic [VIEWPORTS-1:0][TILE_REC_W-1:0]  tile_record;
  } outcome_t;

  typedef logic [VIEWPORTS-1:0][STATE_W-1:0] context_state_t;
  typedef logic [2:0][31:0] triple_t;

  // binary32 classes
  function automatic logic float_special(logic [31:0] value);
    return &value[30:23];
  endfunction

  function automatic logic float_zero(logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  // exact terms
  function automatic wide_t exact_product(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    wide_t magnitude;
    logic [47:0] mantissa;
    int shift;
    if (float_zero(a) || float_zero(b)) begin
      return '0;
    end
    mantissa = {24'd0, 1'b1, a[22:0]} * {24'd0, 1'b1, b[22:0]};
    shift = int'(a[30:23]) + int'(b[30:23]);
    magnitude = '0;
    magnitude[47:0] = mantissa;
    magnitude = magnitude << shift;
    return (a[31] ^ b[31]) ? -magnitude : magnitude;
  endfunction

  function automatic wide_t exact_value(logic [31:0] a);
    /*verilator no_inline_task*/
    wide_t magnitude;
    int shift;
    if (float_zero(a)) begin
      return '0;
    end
    shift = int'(a[30:23]) + 150;
    magnitude = '0;
    magnitude[23:0] = {1'b1, a[22:0]};
    magnitude = magnitude << shift;
    return a[31] ? -magnitude : magnitude;
  endfunction

  // q = RNE(256 * (value * scale + offset)) with overflow and its side
  function automatic coordinate_t transform_coordinate(logic [31:0] value, logic [31:0] scale,
                                                       logic [31:0] offset);
    /*verilator no_inline_task*/
    coordinate_t result;
    wide_t sum;
    wide_t rounded;
    logic [ROUND_SHIFT-1:0] fraction;
    logic round_up;
    result = '0;
    if (float_special(value) || float_special(scale)) begin
      result.overflow = 1'b1;
      result.negative = value[31] ^ scale[31];
      return result;
    end
    if (float_special(offset)) begin
      result.overflow = 1'b1;
      result.negative = offset[31];
      return result;
    end
    sum = exact_product(value, scale) + exact_value(offset);
    fraction = sum[ROUND_SHIFT-1:0];
    rounded = sum >>> ROUND_SHIFT;
    round_up = fraction[ROUND_SHIFT-1] && ((|fraction[ROUND_SHIFT-2:0]) || rounded[0]);
    if (round_up) begin
      rounded = rounded + 1;
    end
    result.negative = sum[WIDE_W-1];
    result.overflow = (rounded > 8388607) || (rounded < -8388608);
    result.q = rounded[23:0];
    return result;
  endfunction

  function automatic logic [VIEWPORTS-1:0] selected_viewports(logic [15:0] tag, logic multicast);
    logic [VIEWPORTS-1:0] mask;
    if (multicast) begin
      mask = tag;
    end else begin
      mask = '0;
      mask[tag[3:0]] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic same_side(coordinate_t a, coordinate_t b, coordinate_t c);
    return a.overflow && b.overflow && c.overflow && (a.negative == b.negative) &&
           (b.negative == c.negative);
  endfunction

  // decision and tile record of one viewport
  function automatic decision_t evaluate_viewport(triple_t x, triple_t y,
                                                  logic [STATE_W-1:0] state,
                                                  output logic [TILE_REC_W-1:0] tile_record);
    /*verilator no_inline_task*/
    coordinate_t cx[3];
    coordinate_t cy[3];
    longint vx[3];
    longint vy[3];
    longint slope_a[3];
    longint slope_b[3];
    longint constant[3];
    longint area;
    longint low_x;
    longint high_x;
    longint low_y;
    longint high_y;
    longint box_x_min;
    longint box_x_max;
    longint box_y_min;
    longint box_y_max;
    logic [SLOPE_W-1:0] a_bits;
    logic [SLOPE_W-1:0] b_bits;
    logic [CONST_W-1:0] c_bits;
    logic [15:0] box_bits[4];
    logic any_overflow;
    int j;
    int k;

    tile_record = '0;
    any_overflow = 1'b0;
    for (int i = 0; i < 3; i++) begin
      cx[i] = transform_coordinate(x[i], state[STATE_SCALE_X_LSB +: 32], state[STATE_OFFSET_X_LSB +: 32]);
      cy[i] = transform_coordinate(y[i], state[STATE_SCALE_Y_LSB +: 32], state[STATE_OFFSET_Y_LSB +: 32]);
      any_overflow = any_overflow | cx[i].overflow | cy[i].overflow;
    end

    if (same_side(cx[0], cx[1], cx[2]) || same_side(cy[0], cy[1], cy[2])) begin
      return DECIDE_REJECT;
    end
    if (any_overflow) begin
      return DECIDE_OVERFLOW;
    end

    // edges
    for (int i = 0; i < 3; i++) begin
      vx[i] = longint'(cx[i].q);
      vy[i] = longint'(cy[i].q);
    end
    area = 0;
    for (int i = 0; i < 3; i++) begin
      j = (i + 1) % 3;
      k = (i + 2) % 3;
      slope_a[i] = vy[j] - vy[k];
      slope_b[i] = vx[k] - vx[j];
      constant[i] = vx[j] * vy[k] - vx[k] * vy[j] + 128 * (slope_a[i] + slope_b[i]);
      area = area + constant[i];
      a_bits = slope_a[i][SLOPE_W-1:0];
      b_bits = slope_b[i][SLOPE_W-1:0];
      c_bits = constant[i][CONST_W-1:0];
      tile_record[i*EDGE_W +: EDGE_W] = {c_bits, b_bits, a_bits};
    end

    // box
    low_x = vx[0];
    high_x = vx[0];
    low_y = vy[0];
    high_y = vy[0];
    for (int i = 1; i < 3; i++) begin
      if (vx[i] < low_x) low_x = vx[i];
      if (vx[i] > high_x) high_x = vx[i];
      if (vy[i] < low_y) low_y = vy[i];
      if (vy[i] > high_y) high_y = vy[i];
    end
    box_x_min = low_x >>> 8;
    box_x_max = high_x >>> 8;
    box_y_min = low_y >>> 8;
    box_y_max = high_y >>> 8;
    if (longint'($signed(state[STATE_SCISSOR_LSB +: 16])) > box_x_min) begin
      box_x_min = longint'($signed(state[STATE_SCISSOR_LSB +: 16]));
    end
    if (longint'($signed(state[STATE_SCISSOR_LSB + 16 +: 16])) > box_y_min) begin
      box_y_min = longint'($signed(state[STATE_SCISSOR_LSB + 16 +: 16]));
    end
    if (longint'($signed(state[STATE_SCISSOR_LSB + 32 +: 16])) < box_x_max) begin
      box_x_max = longint'($signed(state[STATE_SCISSOR_LSB + 32 +: 16]));
    end
    if (longint'($signed(state[STATE_SCISSOR_LSB + 48 +: 16])) < box_y_max) begin
      box_y_max = longint'($signed(state[STATE_SCISSOR_LSB + 48 +: 16]));
    end
    box_bits[0] = box_x_min[15:0];
    box_bits[1] = box_y_min[15:0];
    box_bits[2] = box_x_max[15:0];
    box_bits[3] = box_y_max[15:0];
    tile_record[REC_XMIN_LSB +: 64] = {box_bits[3], box_bits[2], box_bits[1], box_bits[0]};

    if (area == 0) begin
      return DECIDE_ZERO_AREA;
    end
    if (box_x_min > box_x_max || box_y_min > box_y_max) begin
      return DECIDE_EMPTY_BOX;
    end
    return DECIDE_RECORD;
  endfunction

  // every selected viewport of a primitive
  function automatic outcome_t evaluate_primitive(triple_t x, triple_t y, logic [15:0] tag,
                                                  logic multicast, context_state_t state);
    /*verilator no_inline_task*/
    outcome_t outcome;
    logic [VIEWPORTS-1:0] selected;
    logic [TILE_REC_W-1:0] tile_record;
    decision_t decision;
    outcome = '0;
    selected = selected_viewports(tag, multicast);
    for (int v = 0; v < VIEWPORTS; v++) begin
      if (selected[v]) begin
        decision = evaluate_viewport(x, y, state[v], tile_record);
        if (decision == DECIDE_RECORD) begin
          outcome.record_mask[v] = 1'b1;
          outcome.tile_record[v] = tile_record;
        end
        if (decision == DECIDE_OVERFLOW) begin
          outcome.overflow_mask[v] = 1'b1;
        end
      end
    end
    return outcome;
  endfunction

  function automatic logic [REC_W-1:0] assemble_record(logic [TILE_REC_W-1:0] tile_record,
                                                       logic [3:0] viewport, logic [2:0] context_index,
                                                       logic [7:0] serial, logic last);
    /*verilator no_inline_task*/
    logic [REC_W-1:0] record;
    record = '0;
    record[TILE_REC_W-1:0] = tile_record;
    record[REC_VIEWPORT_LSB +: 4] = viewport;
    record[REC_CONTEXT_LSB +: 3] = context_index;
    record[REC_SERIAL_LSB +: 8] = serial;
    record[REC_LAST_BIT] = last;
    return record;
  endfunction

  // state word of one viewport from its three sram words
  function automatic logic [STATE_W-1:0] state_from_words(logic [63:0] scale, logic [63:0] offset,
                                                          logic [63:0] scissor);
    return {scissor, offset, scale};
  endfunction

  // conversions for stimulus; results that would be subnormal become zero
  function automatic logic [31:0] float_from_real(real value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    logic [52:0] mantissa;
    logic [24:0] kept;
    logic [28:0] rest;
    int exponent;
    bits = $realtobits(value);
    if (bits[62:52] == 11'd0) begin
      return {bits[63], 31'd0};
    end
    if (bits[62:52] == 11'h7FF) begin
      return {bits[63], 8'hFF, (bits[51:0] != 0) ? 23'h400000 : 23'd0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    mantissa = {1'b1, bits[51:0]};
    kept = {1'b0, mantissa[52:29]};
    rest = mantissa[28:0];
    if (rest[28] && ((|rest[27:0]) || kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    return {bits[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic real real_from_float(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    if (float_zero(value)) begin
      return 0.0;
    end
    if (float_special(value)) begin
      bits = {value[31], 11'h7FF, value[22:0], 29'd0};
      return $bitstoreal(bits);
    end
    bits = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0};
    return $bitstoreal(bits);
  endfunction

  // directed cases with answers worked out by hand
  function automatic int check_coordinate(string name, logic [31:0] value, logic [31:0] scale,
                                          logic [31:0] offset, logic overflow, logic negative,
                                          int q);
    /*verilator no_inline_task*/
    coordinate_t result;
    result = transform_coordinate(value, scale, offset);
    if (result.overflow !== overflow || (overflow && result.negative !== negative) ||
        (!overflow && result.q !== 24'(q))) begin
      $display("BENCH FAIL: model self-test %s: overflow %0b side %0b q %0d, expected %0b %0b %0d",
               name, result.overflow, result.negative, result.q, overflow, negative, q);
      return 1;
    end
    return 0;
  endfunction

  function automatic int model_self_test();
    /*verilator no_inline_task*/
    int failures;
    logic [STATE_W-1:0] state;
    logic [TILE_REC_W-1:0] tile_record;
    decision_t decision;
    triple_t x;
    triple_t y;
    outcome_t outcome;
    context_state_t context_state;
    logic [REC_W-1:0] record;
    failures = 0;

    // 2.0 * 1.0 + 0.5 = 2.5 px
    failures += check_coordinate("plain", 32'h3F800000, 32'h40000000, 32'h3F000000, 0, 0, 640);
    failures += check_coordinate("subnormal x", 32'h00000001, 32'h40000000, 32'h3F000000, 0, 0, 128);
    failures += check_coordinate("subnormal scale", 32'h3F800000, 32'h00400000, 32'h3F800000, 0, 0, 256);
    failures += check_coordinate("subnormal offset", 32'h3F800000, 32'h3F800000, 32'h80000001, 0, 0, 256);
    failures += check_coordinate("negative zero", 32'h80000000, 32'h40000000, 32'h3F000000, 0, 0, 128);
    failures += check_coordinate("negative one", 32'hBF800000, 32'h40000000, 32'h3F000000, 0, 0, -384);
    // ties at 1/512: 128.5 -> 128, 129.5 -> 130, -128.5 -> -128
    failures += check_coordinate("tie even", 32'h00000000, 32'h3F800000, 32'h3F008000, 0, 0, 128);
    failures += check_coordinate("tie odd", 32'h00000000, 32'h3F800000, 32'h3F018000, 0, 0, 130);
    failures += check_coordinate("tie negative", 32'h00000000, 32'h3F800000, 32'hBF008000, 0, 0, -128);
    // 32767.998046875 = (2^23 - 0.5) / 256 rounds up to 2^23, one beyond the range
    failures += check_coordinate("high tie out", 32'h00000000, 32'h3F800000, 32'h46FFFFFF, 1, 0, 0);
    failures += check_coordinate("high in", 32'hB0800000, 32'h3F800000, 32'h46FFFFFF, 0, 0, 8388607);
    // -32768 - 2^-9 ties to -2^23, and a hair below rounds out
    failures += check_coordinate("low tie in", 32'hBF800000, 32'h47000000, 32'hBB000000, 0, 0, -8388608);
    failures += check_coordinate("low out", 32'hBF800000, 32'h47000000, 32'hBB000001, 1, 1, 0);
    // (2^20 + 1) * (2^20 - 1) - 2^40 = -1
    failures += check_coordinate("cancel", 32'h49800008, 32'h497FFFF0, 32'hD3800000, 0, 0, -256);
    failures += check_coordinate("inf x", 32'h7F800000, 32'h3F800000, 32'h00000000, 1, 0, 0);
    failures += check_coordinate("minus inf x", 32'hFF800000, 32'h3F800000, 32'h00000000, 1, 1, 0);
    failures += check_coordinate("nan x", 32'h7FC00000, 32'hBF800000, 32'h00000000, 1, 1, 0);
    failures += check_coordinate("zero times inf", 32'h00000000, 32'hFF800000, 32'h3F800000, 1, 1, 0);
    failures += check_coordinate("nan offset", 32'h3F800000, 32'h3F800000, 32'hFFC00000, 1, 1, 0);
    failures += check_coordinate("huge", 32'h7F000000, 32'h7F000000, 32'h00000000, 1, 0, 0);
    failures += check_coordinate("huge negative", 32'h7F000000, 32'hFF000000, 32'h7F000000, 1, 1, 0);

    // unit triangle at (0,0) (1,0) (0,1) px, scale 1, offset 0, scissor -100..100
    state = '0;
    state[STATE_SCALE_X_LSB +: 32] = 32'h3F800000;
    state[STATE_SCALE_Y_LSB +: 32] = 32'h3F800000;
    state[STATE_SCISSOR_LSB +: 64] = {16'sd100, 16'sd100, -16'sd100, -16'sd100};
    x = {32'h00000000, 32'h3F800000, 32'h00000000};
    y = {32'h3F800000, 32'h00000000, 32'h00000000};
    decision = evaluate_viewport(x, y, state, tile_record);
    if (decision != DECIDE_RECORD ||
        tile_record[0 +: EDGE_W] != {51'sd0, -25'sd256, -25'sd256} ||
        tile_record[EDGE_W +: EDGE_W] != {51'sd32768, 25'sd0, 25'sd256} ||
        tile_record[2*EDGE_W +: EDGE_W] != {51'sd32768, 25'sd256, 25'sd0} ||
        tile_record[REC_XMIN_LSB +: 64] != {16'd1, 16'd1, 16'd0, 16'd0}) begin
      $display("BENCH FAIL: model self-test unit triangle %0d %h", decision, tile_record);
      failures++;
    end
    state[STATE_SCISSOR_LSB +: 16] = 16'sd2;
    decision = evaluate_viewport(x, y, state, tile_record);
    if (decision != DECIDE_EMPTY_BOX) begin
      $display("BENCH FAIL: model self-test empty box %0d", decision);
      failures++;
    end
    state[STATE_SCISSOR_LSB +: 16] = -16'sd100;
    x[2] = 32'h3F800000;
    y[2] = 32'h00000000;
    decision = evaluate_viewport(x, y, state, tile_record);
    if (decision != DECIDE_ZERO_AREA) begin
      $display("BENCH FAIL: model self-test zero area %0d", decision);
      failures++;
    end

    // two vertices beyond the band on the same point stay an overflow
    state[STATE_SCISSOR_LSB +: 64] = {16'sd32767, 16'sd32767, -16'sd32768, -16'sd32768};
    x = {32'h00000000, 32'h471C4000, 32'h47435000};
    y = {32'h00000000, 32'h476A6000, 32'h47435000};
    decision = evaluate_viewport(x, y, state, tile_record);
    if (decision != DECIDE_OVERFLOW) begin
      $display("BENCH FAIL: model self-test saturated pair %0d", decision);
      failures++;
    end
    x = {32'h7F800000, 32'h7F800000, 32'h7F800000};
    decision = evaluate_viewport(x, y, state, tile_record);
    if (decision != DECIDE_REJECT) begin
      $display("BENCH FAIL: model self-test reject %0d", decision);
      failures++;
    end

    // record assembly: viewport 5, context 3, serial 0xA5, last
    record = assemble_record('0, 4'd5, 3'd3, 8'hA5, 1'b1);
    if (record != {1'b1, 8'hA5, 3'd3, 4'd5, 367'd0}) begin
      $display("BENCH FAIL: model self-test record %h", record);
      failures++;
    end

    // index 9 selects only viewport 9, mask 0 selects none
    context_state = '0;
    for (int v = 0; v < VIEWPORTS; v++) begin
      context_state[v] = state;
    end
    x = {32'h00000000, 32'h3F800000, 32'h00000000};
    y = {32'h3F800000, 32'h00000000, 32'h00000000};
    outcome = evaluate_primitive(x, y, 16'hFFF9, 1'b0, context_state);
    if (outcome.record_mask != 16'h0200 || outcome.overflow_mask != 16'h0000) begin
      $display("BENCH FAIL: model self-test index %h", outcome.record_mask);
      failures++;
    end
    outcome = evaluate_primitive(x, y, 16'h0000, 1'b1, context_state);
    if (outcome.record_mask != 16'h0000) begin
      $display("BENCH FAIL: model self-test empty mask %h", outcome.record_mask);
      failures++;
    end

    // conversions
    if (float_from_real(2.5) != 32'h40200000 || float_from_real(-0.75) != 32'hBF400000 ||
        float_from_real(1.0 + 1.0 / 33554432.0) != 32'h3F800000 ||
        float_from_real(1.0 + 3.0 / 33554432.0) != 32'h3F800001 ||
        real_from_float(32'h40200000) != 2.5) begin
      $display("BENCH FAIL: model self-test conversions");
      failures++;
    end
    return failures;
  endfunction

endpackage
