module vps_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        request_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] write_data_q;
  logic        sram_clk;

  // request registers on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      request_q <= request;
      write_q <= request & write;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  // the macro is clocked only in the cycle of an access, since each edge costs energy
  vps_clock_gate u_clock_gate (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .enable_next(request),
    .gated_clk(sram_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(sram_clk),
    .ce_in(request_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(read_data)
  );

endmodule
