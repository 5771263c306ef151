module vps_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable_next,
  output logic gated_clk
);

  logic enable_q;

  // open during reset so that every gated register sees it
  always_ff @(posedge clk) begin
    enable_q <= enable_next | ~rst_n;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_q),
    .SE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
