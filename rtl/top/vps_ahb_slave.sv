module vps_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // ahb-lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // access towards the main domain
  input  logic        main_down,
  output logic        access_pending,
  output logic [11:2] access_address,
  output logic        access_write,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic take;
  logic malformed;
  logic refuse;
  logic unused_sequential;

  // seq and nonseq are taken alike
  assign unused_sequential = ahb_htrans[0];

  // address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign malformed = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign refuse = malformed | main_down;

  // these flops see hresetn itself, so that the first transfer after its release is answered
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      access_pending <= 1'b0;
    end else begin
      ahb_hrdata <= '0;
      if (access_pending) begin
        // a main reset wins over an answer in the same cycle
        if (main_down) begin
          ahb_hresp <= 1'b1;
          access_pending <= 1'b0;
        end else if (access_done) begin
          ahb_hreadyout <= 1'b1;
          access_pending <= 1'b0;
          if (!access_write) begin
            ahb_hrdata <= access_read_data;
          end
        end
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
      end else if (take) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= refuse;
        access_pending <= ~refuse;
      end else begin
        ahb_hresp <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (take & ahb_hreadyout) begin
      access_address <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

endmodule
