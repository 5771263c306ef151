module vps_tile
  import vps_pkg::*;
#(
  parameter int TRANSFORM_UNITS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  // broadcast vertex bus
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_bank,
  input  logic [31:0]                in_x,
  input  logic [31:0]                in_y,
  input  logic                       flush,

  // state load bus
  input  logic                       cfg_valid,
  input  logic                       cfg_bank,
  input  logic [STATE_W-1:0]         cfg_data,

  // status tokens and records
  output logic                       out_token_valid,
  output logic [1:0]                 out_token,
  output logic                       out_token_epoch,
  output logic                       out_hold,
  output logic [TILE_REC_W-1:0]      out_data,
  input  logic                       out_pop
);

endmodule
