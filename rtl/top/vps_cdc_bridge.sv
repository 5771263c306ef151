module vps_cdc_bridge (
  // ahb side
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        send,
  input  logic [11:2] send_address,
  input  logic        send_write,
  input  logic [31:0] send_data,
  output logic        answer,
  output logic [31:0] answer_data,
  output logic        main_down,

  // main side
  input  logic        clk,
  input  logic        main_rst_n,
  output logic        op_valid,
  output logic [11:2] op_address,
  output logic        op_write,
  output logic [31:0] op_data,
  input  logic        op_done,
  input  logic [31:0] op_read_data
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_ARM,
    SEND_WAIT
  } send_state_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_BUSY,
    SERVE_ANSWER,
    SERVE_HOLD
  } serve_state_t;

  logic         main_view_n;
  logic         ahb_view_n;
  logic         ahb_side_rst_n;
  logic         main_side_rst_n;
  send_state_t  send_state_q;
  serve_state_t serve_state_q;
  logic         send_load;
  logic         request_q;
  logic         request_seen;
  logic [11:2]  request_address_q;
  logic         request_write_q;
  logic [31:0]  request_data_q;
  logic         acknowledge_q;
  logic         acknowledge_seen;
  logic [31:0]  answer_data_q;
  logic         stale_q;
  logic         capture;

  // reset of each side, seen in the other
  vps_sync #(.STAGES(3)) u_main_view (
    .clk(hclk),
    .async_in(main_rst_n),
    .sync_out(main_view_n)
  );

  vps_sync #(.STAGES(3)) u_ahb_view (
    .clk(clk),
    .async_in(ahb_rst_n),
    .sync_out(ahb_view_n)
  );

  assign main_down = ~main_view_n;

  always_ff @(posedge hclk) begin
    ahb_side_rst_n <= ahb_rst_n & main_view_n;
  end

  always_ff @(posedge clk) begin
    main_side_rst_n <= main_rst_n & ahb_view_n;
  end

  // request handshake, ahb side
  assign send_load = (send_state_q == SEND_IDLE) & send & main_view_n & ~acknowledge_seen & ahb_side_rst_n;

  always_ff @(posedge hclk) begin
    if (!ahb_side_rst_n) begin
      send_state_q <= SEND_IDLE;
      request_q <= 1'b0;
    end else begin
      case (send_state_q)
        SEND_IDLE: begin
          if (send_load) begin
            send_state_q <= SEND_ARM;
          end
        end
        SEND_ARM: begin
          request_q <= 1'b1;
          send_state_q <= SEND_WAIT;
        end
        SEND_WAIT: begin
          if (acknowledge_seen) begin
            request_q <= 1'b0;
            send_state_q <= SEND_IDLE;
          end
        end
        default: begin
          send_state_q <= SEND_IDLE;
        end
      endcase
    end
  end

  // the word is written one cycle before the request rises and held until the acknowledge
  always_ff @(posedge hclk) begin
    if (send_load) begin
      request_address_q <= send_address;
      request_write_q <= send_write;
      request_data_q <= send_data;
    end
  end

  vps_sync #(.STAGES(3)) u_acknowledge_sync (
    .clk(hclk),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_seen)
  );

  assign answer = (send_state_q == SEND_WAIT) & acknowledge_seen;
  assign answer_data = answer_data_q;

  // request handshake, main side
  vps_sync #(.STAGES(3)) u_request_sync (
    .clk(clk),
    .async_in(request_q),
    .sync_out(request_seen)
  );

  // a request raised before a main reset is not taken again after it
  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      stale_q <= 1'b1;
    end else if (!request_seen) begin
      stale_q <= 1'b0;
    end
  end

  assign capture = (serve_state_q == SERVE_IDLE) & request_seen & ~stale_q & ~op_valid & main_side_rst_n;

  always_ff @(posedge clk) begin
    if (!main_side_rst_n) begin
      serve_state_q <= SERVE_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (serve_state_q)
        SERVE_IDLE: begin
          if (capture) begin
            serve_state_q <= SERVE_BUSY;
          end
        end
        SERVE_BUSY: begin
          if (op_done) begin
            serve_state_q <= SERVE_ANSWER;
          end else if (!request_seen) begin
            serve_state_q <= SERVE_IDLE;
          end
        end
        SERVE_ANSWER: begin
          acknowledge_q <= 1'b1;
          serve_state_q <= SERVE_HOLD;
        end
        SERVE_HOLD: begin
          if (!request_seen) begin
            acknowledge_q <= 1'b0;
            serve_state_q <= SERVE_IDLE;
          end
        end
        default: begin
          serve_state_q <= SERVE_IDLE;
        end
      endcase
    end
  end

  // the access stays with the main domain through an ahb reset
  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      op_valid <= 1'b0;
    end else if (capture) begin
      op_valid <= 1'b1;
    end else if (op_done) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      op_address <= request_address_q;
      op_write <= request_write_q;
      op_data <= request_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((serve_state_q == SERVE_BUSY) & op_done) begin
      answer_data_q <= op_read_data;
    end
  end

endmodule
