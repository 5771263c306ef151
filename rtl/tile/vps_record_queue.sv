module vps_record_queue
  import vps_pkg::*;
#(
  parameter int DEPTH = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   flush,

  // offer_next announces a decision, which carries a record if write is high
  input  logic                   offer_next,
  input  logic                   offer,
  input  logic                   write,
  input  logic [TILE_REC_W-1:0]  write_data,

  input  logic                   pop,
  output logic [TILE_REC_W-1:0]  head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // the head register is the oldest entry and the store holds the rest
  localparam int STORE = DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [TILE_REC_W-1:0] store_q [STORE];
  logic [STORE-1:0]      write_select_q;
  logic [STORE-1:0]      read_select_q;
  logic [COUNT_W-1:0]    store_count_q;
  logic                  head_valid_q;

  logic store_empty;
  logic store_full;
  logic head_free;
  logic refill;
  logic bypass;
  logic store_write;

  assign store_empty = store_count_q == '0;
  assign store_full = store_count_q == COUNT_W'(STORE);
  assign head_free = !head_valid_q || pop;
  assign refill = head_free && !store_empty;
  assign bypass = head_free && store_empty;
  assign store_write = write && !bypass;

  // every store entry has its own gate. ahead of a decision only the free entry
  // at the write pointer is opened, and a decision without a record leaves it free.
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic entry_clk;

    vps_clock_gate u_clock_gate (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable_next(offer_next && !store_full && write_select_q[entry]),
      .gated_clk(entry_clk)
    );

    logic [TILE_REC_W-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign store_q[entry] = entry_q;
  end

  // one-hot pointers, so the read is an and-or over the entries
  logic [TILE_REC_W-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      oldest = oldest | (store_q[entry] & {TILE_REC_W{read_select_q[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_select_q <= STORE'(1);
      read_select_q <= STORE'(1);
      store_count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (store_write) begin
        write_select_q <= {write_select_q[STORE-2:0], write_select_q[STORE-1]};
      end
      if (refill) begin
        read_select_q <= {read_select_q[STORE-2:0], read_select_q[STORE-1]};
      end
      if (store_write && !refill) begin
        store_count_q <= store_count_q + 1'b1;
      end else if (refill && !store_write) begin
        store_count_q <= store_count_q - 1'b1;
      end
      if (head_free) begin
        head_valid_q <= !store_empty || write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head <= oldest;
    end else if (bypass && offer) begin
      head <= write_data;
    end
  end

  assign count = COUNT_W'(head_valid_q) + store_count_q;

endmodule
