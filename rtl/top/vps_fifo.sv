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
  logic               full;
  logic               do_push;
  logic               do_pop;
  logic [COUNT_W-1:0] count_kept;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // the push comes late from pins, so it only selects between prepared values
  assign full = count_q == COUNT_W'(DEPTH);
  assign do_push = push & ~full;
  assign do_pop = pop & (count_q != '0);
  assign count_kept = count_q - COUNT_W'(do_pop);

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
      count_q <= do_push ? count_kept + 1'b1 : count_kept;
    end
  end

  // a free entry is written in every cycle, and only the push makes it count
  always_ff @(posedge clk) begin
    if (!full) begin
      storage[write_ptr] <= push_data;
    end
  end

  assign head_valid = count_q != '0;
  assign head_data = storage[read_ptr];
  assign count = count_q;

endmodule
