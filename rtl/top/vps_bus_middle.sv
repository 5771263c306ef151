module vps_bus_middle
  import vps_pkg::*;
(
  input  logic               clk,
  input  logic               reset_in,
  input  logic               test_mode,
  output logic               reset_out,

  // vertex bus from the root
  input  logic [7:0]         bus_valid_next,
  input  logic [7:0]         bus_valid,
  input  logic               bus_first,
  input  logic               bus_bank,
  input  logic [31:0]        bus_x,
  input  logic [31:0]        bus_y,
  input  logic               bus_flush,

  // state words from the state unit
  input  logic [7:0]         cfg_valid,
  input  logic               cfg_bank,
  input  logic [STATE_W-1:0] cfg_data,
  input  logic               load_window,

  // to the tiles of the south rows
  output logic [7:0]         south_valid,
  output logic               south_first,
  output logic               south_bank,
  output logic [31:0]        south_x,
  output logic [31:0]        south_y,
  output logic               south_flush,
  output logic [7:0]         south_cfg_valid,
  output logic               south_cfg_bank,
  output logic [STATE_W-1:0] south_cfg_data,

  // hold return from the south rows
  input  logic [7:0]         south_hold,
  output logic [7:0]         hold_return
);

  logic rst_n;

  // reset tree branch, kept apart from its twins in the other units
  (* keep *) always_ff @(posedge clk) begin
    rst_n <= reset_in;
  end

  assign reset_out = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= '0;
      south_flush <= 1'b0;
      south_cfg_valid <= '0;
      hold_return <= '0;
    end else begin
      south_valid <= bus_valid;
      south_flush <= bus_flush;
      south_cfg_valid <= cfg_valid;
      hold_return <= south_hold;
    end
  end

  // vertex and state data, clocked only when they carry something
  logic vertex_clk;
  logic cfg_clk;

  vps_clock_gate u_vertex_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(|bus_valid_next),
    .gated_clk(vertex_clk)
  );

  vps_clock_gate u_cfg_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(load_window),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge vertex_clk) begin
    south_first <= bus_first;
    south_bank <= bus_bank;
    south_x <= bus_x;
    south_y <= bus_y;
  end

  always_ff @(posedge cfg_clk) begin
    south_cfg_bank <= cfg_bank;
    south_cfg_data <= cfg_data;
  end

endmodule
