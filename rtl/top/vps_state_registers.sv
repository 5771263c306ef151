module vps_state_registers
  import vps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clip_error_event,
  input  logic        piece_taken,
  input  logic        piece_retired,
  input  logic        frame_error_event,
  input  logic [15:0] bank_status,
  input  logic [9:2]  address,
  input  logic        write,
  output logic [31:0] read_data,
  output logic        clip_settling
);

  logic        clip_event_q;
  logic        taken_q;
  logic        retired_q;
  logic [5:0]  pieces_q;
  logic        frame_event_q;
  logic [15:0] bank_status_q;
  logic [15:0] clip_count_q;
  logic [15:0] frame_count_q;
  logic        select_clip;
  logic        select_frame;
  logic        select_bank;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_event_q <= 1'b0;
      taken_q <= 1'b0;
      retired_q <= 1'b0;
      frame_event_q <= 1'b0;
    end else begin
      clip_event_q <= clip_error_event;
      taken_q <= piece_taken;
      retired_q <= piece_retired;
      frame_event_q <= frame_error_event;
    end
  end

  always_ff @(posedge clk) begin
    bank_status_q <= bank_status;
  end

  assign select_clip = address == AHB_CLIP_ERRORS[9:2];
  assign select_frame = address == AHB_FRAME_ERRORS[9:2];
  assign select_bank = address == AHB_BANK_STATUS[9:2];

  // pieces taken at the reissue pins and not yet decided. a dropped piece is
  // counted in the edge in which it leaves this count, so an access to
  // CLIP_ERRORS that waits for zero sees every piece taken before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pieces_q <= '0;
    end else begin
      pieces_q <= pieces_q + {5'd0, taken_q} - {5'd0, retired_q};
    end
  end

  assign clip_settling = (pieces_q != '0) | taken_q;

  // saturating counters; a write clears, and wins over an event in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_count_q <= '0;
    end else if (write & select_clip) begin
      clip_count_q <= '0;
    end else if (clip_event_q & (clip_count_q != 16'hFFFF)) begin
      clip_count_q <= clip_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count_q <= '0;
    end else if (write & select_frame) begin
      frame_count_q <= '0;
    end else if (frame_event_q & (frame_count_q != 16'hFFFF)) begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  always_comb begin
    read_data = '0;
    if (select_clip) begin
      read_data[15:0] = clip_count_q;
    end else if (select_frame) begin
      read_data[15:0] = frame_count_q;
    end else if (select_bank) begin
      read_data[15:0] = bank_status_q;
    end
  end

endmodule
