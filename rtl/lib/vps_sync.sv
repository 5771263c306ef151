module vps_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], async_in};
  end

  assign sync_out = stage_q[STAGES-1];

endmodule
