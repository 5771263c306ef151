module vps_merge_north
  import vps_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_in,
  input  logic                  test_mode,

  // rows 0 to 3
  input  logic [3:0][SLOT_W-1:0] row_slot0,
  input  logic [3:0][SLOT_W-1:0] row_slot1,
  input  logic [1:0]            emit_any,

  // side pipeline from the arbiter
  input  logic [11:0]           side0_in,
  input  logic [11:0]           side1_in,

  // spine stage 1
  output logic [1:0]            rows_emit,
  output logic [1:0]            stage_valid,
  output logic [SLOT_W-1:0]     stage_slot0,
  output logic [SLOT_W-1:0]     stage_slot1,
  output logic [11:0]           side0,
  output logic [11:0]           side1
);

  logic rst_n;

  // reset tree branch, kept apart from its twins in the other units
  (* keep *) always_ff @(posedge clk) begin
    rst_n <= reset_in;
  end

  // rows_emit mirrors the grant registers at the rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_emit <= 2'b00;
      stage_valid <= 2'b00;
      side0 <= 12'd0;
      side1 <= 12'd0;
    end else begin
      rows_emit <= emit_any;
      stage_valid <= rows_emit;
      side0 <= side0_in;
      side1 <= side1_in;
    end
  end

  // each slot is clocked while it loads a record and once more to return to zero
  logic [1:0] slot_clk;

  for (genvar k = 0; k < 2; k++) begin : g_gate
    vps_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable_next(emit_any[k] | rows_emit[k]),
      .gated_clk(slot_clk[k])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    stage_slot0 <= row_slot0[0] | row_slot0[1] | row_slot0[2] | row_slot0[3];
  end

  always_ff @(posedge slot_clk[1]) begin
    stage_slot1 <= row_slot1[0] | row_slot1[1] | row_slot1[2] | row_slot1[3];
  end

endmodule
