module vps_reset_root #(
  parameter int DONE_STAGES = 12
) (
  input  logic clk,
  input  logic main_rst_n,
  output logic reset_out,
  output logic reset_done
);

  logic                   reset_q;
  logic [DONE_STAGES-1:0] done_q;

  always_ff @(posedge clk) begin
    reset_q <= main_rst_n;
  end

  // the done flag trails the deepest reset register, tiles included
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      done_q <= '0;
    end else begin
      done_q <= {done_q[DONE_STAGES-2:0], 1'b1};
    end
  end

  assign reset_out = reset_q;
  assign reset_done = done_q[DONE_STAGES-1];

endmodule
