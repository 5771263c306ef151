module vps_top
  import vps_pkg::*;
(
  // clocks and resets
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out,

  // primitive input
  input  logic                        prim_valid,
  output logic                        prim_ready,
  input  logic                        prim_first,
  input  logic [31:0]                 prim_x,
  input  logic [31:0]                 prim_y,
  input  logic [15:0]                 prim_tag,
  input  logic                        prim_multicast,
  input  logic [2:0]                  prim_ctx,

  // rasterizer output
  output logic [1:0]                  rec_valid,
  input  logic [1:0]                  rec_credit,
  output logic [REC_W-1:0]            rec_data0,
  output logic [REC_W-1:0]            rec_data1,

  // clipper request
  output logic                        clip_valid,
  input  logic                        clip_ready,
  output logic                        clip_first,
  output logic [31:0]                 clip_x,
  output logic [31:0]                 clip_y,
  output logic [15:0]                 clip_tag,
  output logic                        clip_multicast,
  output logic [2:0]                  clip_ctx,
  output logic [VIEWPORTS-1:0]        clip_overflow,

  // reissue input
  input  logic                        reissue_valid,
  output logic                        reissue_ready,
  input  logic                        reissue_first,
  input  logic                        reissue_last,
  input  logic                        reissue_empty,
  input  logic [31:0]                 reissue_x,
  input  logic [31:0]                 reissue_y,
  input  logic [15:0]                 reissue_tag,
  input  logic                        reissue_multicast,

  // ahb-lite slave
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic                        ahb_hmastlock,
  input  logic                        ahb_hready,
  input  logic [31:0]                 ahb_hwdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata
);

endmodule
