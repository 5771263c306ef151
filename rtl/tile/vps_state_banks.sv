module vps_state_banks
  import vps_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // write strobes one cycle ahead of the data
  input  logic [BANKS-1:0]   write_next,
  input  logic [STATE_W-1:0] write_data,

  input  logic               transform_bank,
  output logic [31:0]        scale_x,
  output logic [31:0]        scale_y,
  output logic [31:0]        offset_x,
  output logic [31:0]        offset_y,

  input  logic               scissor_bank,
  output logic [BOX_W-1:0]   scissor
);

  logic [STATE_W-1:0] bank_q [BANKS];
  logic [BANKS-1:0]   bank_clk;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vps_clock_gate u_clock_gate (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable_next(write_next[bank]),
      .gated_clk(bank_clk[bank])
    );

    logic [STATE_W-1:0] state_q;

    always_ff @(posedge bank_clk[bank]) begin
      state_q <= write_data;
    end

    assign bank_q[bank] = state_q;
  end

  assign scale_x = bank_q[transform_bank][STATE_SCALE_X_LSB +: 32];
  assign scale_y = bank_q[transform_bank][STATE_SCALE_Y_LSB +: 32];
  assign offset_x = bank_q[transform_bank][STATE_OFFSET_X_LSB +: 32];
  assign offset_y = bank_q[transform_bank][STATE_OFFSET_Y_LSB +: 32];
  assign scissor = bank_q[scissor_bank][STATE_SCISSOR_LSB +: BOX_W];

endmodule
