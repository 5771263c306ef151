module vps_replay
  import vps_pkg::*;
(
  input  logic        clk,
  input  logic        reset_in,
  input  logic        test_mode,

  // write from the input unit
  input  logic        write_next_valid,
  input  logic [3:0]  write_next_entry,
  input  logic [1:0]  write_next_slot,
  input  logic [31:0] write_x,
  input  logic [31:0] write_y,
  input  logic [15:0] write_tag,
  input  logic        write_multicast,
  input  logic [2:0]  write_ctx,

  // bank chosen at first issue
  input  logic        bank_write,
  input  logic [3:0]  bank_entry,
  input  logic        bank_value,

  // retirement
  input  logic        retire,
  input  logic        clip_retire,
  output logic [4:0]  head_seq,

  // vertex read port, with the entry as a registered one-hot
  input  logic [REPLAY_DEPTH-1:0] vertex_select,
  input  logic [1:0]  vertex_slot,
  output logic [31:0] vertex_x,
  output logic [31:0] vertex_y,

  // field read ports for the entry that stays and the one after it
  input  logic [REPLAY_DEPTH-1:0] field_select,
  output logic [15:0] field_tag,
  output logic        field_multicast,
  output logic [2:0]  field_ctx,
  output logic        field_bank,
  input  logic [REPLAY_DEPTH-1:0] field_next_select,
  output logic [15:0] field_next_tag,
  output logic        field_next_multicast,
  output logic [2:0]  field_next_ctx,
  output logic        field_next_bank
);

  logic rst_n;

  // reset tree branch, kept apart from its twins in the other units
  (* keep *) always_ff @(posedge clk) begin
    rst_n <= reset_in;
  end

  logic [31:0]             x_q [REPLAY_DEPTH][3];
  logic [31:0]             y_q [REPLAY_DEPTH][3];
  logic [15:0]             tag_q [REPLAY_DEPTH];
  logic                    multicast_q [REPLAY_DEPTH];
  logic [2:0]              ctx_q [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] bank_q;
  logic [3*REPLAY_DEPTH-1:0] vertex_clk;

  // one clock gate per vertex slot, opened for the cycle of its write
  for (genvar e = 0; e < REPLAY_DEPTH; e++) begin : g_entry
    for (genvar s = 0; s < 3; s++) begin : g_slot
      logic [31:0] x_value;
      logic [31:0] y_value;

      vps_clock_gate u_gate (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .enable_next(write_next_valid && write_next_entry == 4'(e) && write_next_slot == 2'(s)),
        .gated_clk(vertex_clk[3*e+s])
      );

      always_ff @(posedge vertex_clk[3*e+s]) begin
        x_value <= write_x;
        y_value <= write_y;
      end

      assign x_q[e][s] = x_value;
      assign y_q[e][s] = y_value;
    end

    logic [15:0] tag_value;
    logic        multicast_value;
    logic [2:0]  ctx_value;

    always_ff @(posedge vertex_clk[3*e]) begin
      tag_value <= write_tag;
      multicast_value <= write_multicast;
      ctx_value <= write_ctx;
    end

    assign tag_q[e] = tag_value;
    assign multicast_q[e] = multicast_value;
    assign ctx_q[e] = ctx_value;
  end

  always_ff @(posedge clk) begin
    if (bank_write) begin
      bank_q[bank_entry] <= bank_value;
    end
  end

  // head pointer
  logic [4:0] head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 5'd0;
    end else begin
      head_q <= head_q + {4'd0, retire} + {4'd0, clip_retire};
    end
  end

  assign head_seq = head_q;

  // read ports as one-hot and-or trees. the vertex port selects the entry
  // first and the slot last, since the entry one-hot comes from a register and
  // the slot is decoded in the same cycle.
  logic [2:0]  slot_select;
  logic [31:0] slot_x [3];
  logic [31:0] slot_y [3];

  always_comb begin
    if (vertex_slot == 2'd1) begin
      slot_select = 3'b010;
    end else if (vertex_slot == 2'd2) begin
      slot_select = 3'b100;
    end else begin
      slot_select = 3'b001;
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_x[s] = '0;
      slot_y[s] = '0;
      for (int e = 0; e < REPLAY_DEPTH; e++) begin
        slot_x[s] = slot_x[s] | ({32{vertex_select[e]}} & x_q[e][s]);
        slot_y[s] = slot_y[s] | ({32{vertex_select[e]}} & y_q[e][s]);
      end
    end
    vertex_x = '0;
    vertex_y = '0;
    for (int s = 0; s < 3; s++) begin
      vertex_x = vertex_x | ({32{slot_select[s]}} & slot_x[s]);
      vertex_y = vertex_y | ({32{slot_select[s]}} & slot_y[s]);
    end
  end

  always_comb begin
    field_tag = '0;
    field_multicast = 1'b0;
    field_ctx = '0;
    field_bank = 1'b0;
    field_next_tag = '0;
    field_next_multicast = 1'b0;
    field_next_ctx = '0;
    field_next_bank = 1'b0;
    for (int e = 0; e < REPLAY_DEPTH; e++) begin
      field_tag = field_tag | ({16{field_select[e]}} & tag_q[e]);
      field_multicast = field_multicast | (field_select[e] & multicast_q[e]);
      field_ctx = field_ctx | ({3{field_select[e]}} & ctx_q[e]);
      field_bank = field_bank | (field_select[e] & bank_q[e]);
      field_next_tag = field_next_tag | ({16{field_next_select[e]}} & tag_q[e]);
      field_next_multicast = field_next_multicast | (field_next_select[e] & multicast_q[e]);
      field_next_ctx = field_next_ctx | ({3{field_next_select[e]}} & ctx_q[e]);
      field_next_bank = field_next_bank | (field_next_select[e] & bank_q[e]);
    end
  end

endmodule
