module vps_merge_south
  import vps_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_in,
  input  logic                   test_mode,

  // spine stage 1
  input  logic [1:0]             north_emit,
  input  logic [1:0]             north_valid,
  input  logic [SLOT_W-1:0]      north_slot0,
  input  logic [SLOT_W-1:0]      north_slot1,
  input  logic [11:0]            side0_in,
  input  logic [11:0]            side1_in,

  // rows 4 to 7
  input  logic [3:0][SLOT_W-1:0] row_slot0,
  input  logic [3:0][SLOT_W-1:0] row_slot1,
  input  logic [1:0]             emit_any,

  // spine stage 2
  output logic [1:0]             stage_valid_next,
  output logic [1:0]             stage_valid,
  output logic [SLOT_W-1:0]      stage_slot0,
  output logic [SLOT_W-1:0]      stage_slot1,
  output logic [11:0]            side0,
  output logic [11:0]            side1
);

  logic rst_n;

  // reset tree branch, kept apart from its twins in the other units
  (* keep *) always_ff @(posedge clk) begin
    rst_n <= reset_in;
  end

  logic [1:0] rows_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_emit <= 2'b00;
      stage_valid <= 2'b00;
      side0 <= 12'd0;
      side1 <= 12'd0;
    end else begin
      rows_emit <= emit_any;
      stage_valid <= stage_valid_next;
      side0 <= side0_in;
      side1 <= side1_in;
    end
  end

  assign stage_valid_next = north_valid | rows_emit;

  logic [1:0] slot_clk;

  for (genvar k = 0; k < 2; k++) begin : g_gate
    vps_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable_next(north_emit[k] | emit_any[k] | stage_valid_next[k]),
      .gated_clk(slot_clk[k])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    stage_slot0 <= north_slot0 | row_slot0[0] | row_slot0[1] | row_slot0[2] | row_slot0[3];
  end

  always_ff @(posedge slot_clk[1]) begin
    stage_slot1 <= north_slot1 | row_slot1[0] | row_slot1[1] | row_slot1[2] | row_slot1[3];
  end

endmodule
