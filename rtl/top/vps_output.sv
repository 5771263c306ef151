module vps_output
  import vps_pkg::*;
(
  input  logic              clk,
  input  logic              reset_in,
  input  logic              test_mode,

  // spine stage 2
  input  logic [1:0]        stage_valid_next,
  input  logic [1:0]        stage_valid,
  input  logic [SLOT_W-1:0] stage_slot0,
  input  logic [SLOT_W-1:0] stage_slot1,
  input  logic [11:0]       side0,
  input  logic [11:0]       side1,

  // rasterizer pins
  output logic [1:0]        rec_valid,
  output logic [REC_W-1:0]  rec_data0,
  output logic [REC_W-1:0]  rec_data1,
  input  logic [1:0]        rec_credit,
  output logic [1:0]        credit_return
);

  logic rst_n;

  // reset tree branch, kept apart from its twins in the other units
  (* keep *) always_ff @(posedge clk) begin
    rst_n <= reset_in;
  end

  logic [1:0] valid_next;

  assign valid_next = rst_n ? stage_valid : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 2'b00;
      credit_return <= 2'b00;
    end else begin
      rec_valid <= valid_next;
      credit_return <= rec_credit;
    end
  end

  // each slot is clocked while it loads a record and once more to return to zero.
  // the data is masked with the valid of the same edge, because the spine slots
  // are not reset and may still hold a record when the reset arrives.
  logic [1:0] slot_clk;

  for (genvar k = 0; k < 2; k++) begin : g_gate
    vps_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable_next(stage_valid_next[k] | stage_valid[k]),
      .gated_clk(slot_clk[k])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    rec_data0 <= {side0, stage_slot0} & {REC_W{valid_next[0]}};
  end

  always_ff @(posedge slot_clk[1]) begin
    rec_data1 <= {side1, stage_slot1} & {REC_W{valid_next[1]}};
  end

endmodule
