module vps_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count_q;
  logic               do_push;
  logic               do_pop;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign do_push = push & (count_q != COUNT_W'(DEPTH));
  assign do_pop = pop & (count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count_q <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= advance(write_ptr);
      end
      if (do_pop) begin
        read_ptr <= advance(read_ptr);
      end
      count_q <= count_q + COUNT_W'(do_push) - COUNT_W'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_ptr] <= push_data;
    end
  end

  assign head_valid = count_q != '0;
  assign head_data = storage[read_ptr];
  assign count = count_q;

endmodule
