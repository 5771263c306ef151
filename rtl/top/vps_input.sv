module vps_input
  import vps_pkg::*;
(
  input  logic        clk,
  input  logic        reset_in,
  input  logic        reset_done,

  // primitive pins
  input  logic        prim_valid,
  output logic        prim_ready,
  input  logic        prim_first,
  input  logic [31:0] prim_x,
  input  logic [31:0] prim_y,
  input  logic [15:0] prim_tag,
  input  logic        prim_multicast,
  input  logic [2:0]  prim_ctx,

  // replay buffer pointers
  input  logic [4:0]  head_seq,
  output logic [4:0]  tail_seq,
  output logic [4:0]  accepted_seq,
  output logic        frame_error_event,

  // replay buffer write, announced one cycle ahead for the clock gates
  output logic        write_next_valid,
  output logic [3:0]  write_next_entry,
  output logic [1:0]  write_next_slot,
  output logic [31:0] write_x,
  output logic [31:0] write_y,
  output logic [15:0] write_tag,
  output logic        write_multicast,
  output logic [2:0]  write_ctx
);

  logic rst_n;

  // reset tree branch, kept apart from its twins in the other units
  (* keep *) always_ff @(posedge clk) begin
    rst_n <= reset_in;
  end

  // skid buffer written straight from the pins
  localparam int VERTEX_W = 32 + 32 + 16 + 1 + 1 + 3;
  localparam int SKID_DEPTH = 2;

  logic                ready_q;
  logic                transfer;
  logic [VERTEX_W-1:0] head_data;
  logic                head_valid;
  logic [1:0]          skid_count;
  logic                skid_pop;
  logic [2:0]          count_next;

  assign transfer = prim_valid & ready_q;

  vps_fifo #(
    .WIDTH(VERTEX_W),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(transfer),
    .push_data({prim_first, prim_x, prim_y, prim_tag, prim_multicast, prim_ctx}),
    .pop(skid_pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .count(skid_count)
  );

  assign count_next = {1'b0, skid_count} + {2'b0, transfer} - {2'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= reset_done & (count_next < 3'(SKID_DEPTH));
    end
  end

  assign prim_ready = ready_q;

  // triangles complete at the pins, counted by the same framing rule as below.
  // the count runs one cycle behind the pins to keep them off its adder, which
  // only moves the boundary of a state write one triangle earlier.
  logic       counted_transfer_q;
  logic       counted_first_q;
  logic [1:0] pin_expect_q;
  logic [4:0] accepted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_transfer_q <= 1'b0;
    end else begin
      counted_transfer_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    counted_first_q <= prim_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_expect_q <= 2'd0;
      accepted_q <= 5'd0;
    end else if (counted_transfer_q) begin
      if (counted_first_q) begin
        pin_expect_q <= 2'd1;
      end else if (pin_expect_q == 2'd2) begin
        pin_expect_q <= 2'd0;
        accepted_q <= accepted_q + 5'd1;
      end else if (pin_expect_q != 2'd0) begin
        pin_expect_q <= pin_expect_q + 2'd1;
      end
    end
  end

  assign accepted_seq = accepted_q;

  // framing
  logic        head_first;
  logic [1:0]  expect_q;
  logic        restart;
  logic        orphan;
  logic [1:0]  head_slot;
  logic        error_q;

  assign head_first = head_data[VERTEX_W-1];
  assign restart = skid_pop & head_first & (expect_q != 2'd0);
  assign orphan = head_valid & ~head_first & (expect_q == 2'd0);
  assign head_slot = head_first ? 2'd0 : expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_q <= 2'd0;
      error_q <= 1'b0;
    end else begin
      error_q <= restart | orphan;
      if (skid_pop) begin
        if (head_first) begin
          expect_q <= 2'd1;
        end else if (expect_q == 2'd2) begin
          expect_q <= 2'd0;
        end else if (expect_q != 2'd0) begin
          expect_q <= expect_q + 2'd1;
        end
      end
    end
  end

  assign frame_error_event = error_q;

  // replay buffer writer
  logic        stage_valid;
  logic [1:0]  stage_slot;
  logic [4:0]  tail_q;
  logic        commit_pending;
  logic [4:0]  target_seq;
  logic [4:0]  occupancy;
  logic        entry_free;

  assign commit_pending = stage_valid & (stage_slot == 2'd2);
  assign target_seq = tail_q + {4'd0, commit_pending};
  assign occupancy = target_seq - head_seq;
  assign entry_free = occupancy != 5'(REPLAY_DEPTH);
  assign skid_pop = head_valid & (orphan | (head_slot != 2'd0) | entry_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      tail_q <= 5'd0;
    end else begin
      stage_valid <= skid_pop & ~orphan;
      if (commit_pending) begin
        tail_q <= tail_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= head_slot;
    write_x <= head_data[VERTEX_W-2 -: 32];
    write_y <= head_data[VERTEX_W-34 -: 32];
    write_tag <= head_data[19:4];
    write_multicast <= head_data[3];
    write_ctx <= head_data[2:0];
  end

  assign write_next_valid = skid_pop & ~orphan;
  assign write_next_entry = target_seq[3:0];
  assign write_next_slot = head_slot;
  assign tail_seq = tail_q;

endmodule
