module vps_state_engine
  import vps_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // ahb access
  input  logic                 op_valid,
  input  logic [11:2]          op_address,
  input  logic                 op_write,
  input  logic [31:0]          op_data,
  output logic                 op_done,
  output logic [31:0]          op_read_data,

  // control registers
  output logic                 control_write,
  input  logic [31:0]          control_read_data,
  input  logic                 clip_settling,

  // context loads
  input  logic                 load_request,
  input  logic [2:0]           load_context,
  input  logic                 load_bank,
  output logic                 load_busy,
  output logic [VIEWPORTS-1:0] cfg_valid,
  output logic                 cfg_bank,
  output logic [STATE_W-1:0]   cfg_data,
  output logic                 write_landed,
  output logic [2:0]           write_context
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_ACCESS,
    ENGINE_WAIT,
    ENGINE_DATA,
    ENGINE_LANDED
  } engine_state_t;

  engine_state_t   state_q;
  engine_state_t   state_next;
  logic [1:0]      op_region;
  logic [2:0]      op_context;
  logic            op_control;
  logic            op_state_write;
  logic            op_ready;
  logic            op_waited_q;
  logic            op_first;
  logic            op_start;
  logic            load_pending_q;
  logic [2:0]      load_context_q;
  logic            load_bank_q;
  logic            load_start;
  logic            load_issue;
  logic [3:0]      load_index_q;
  logic [1:0]      fetch_valid_q;
  logic [1:0][3:0] fetch_index_q;
  logic            cfg_any_q;
  logic            cfg_clk;
  logic [2:0]      request_next;
  logic [2:0]      sram_request;
  logic            sram_write;
  logic [6:0]      sram_address;
  logic [63:0]     sram_write_data;
  logic [63:0]     sram_read_data [3];
  logic [63:0]     word_read;
  logic [31:0]     half_read;

  assign op_region = op_address[11:10];
  assign op_context = op_address[9:7];
  assign op_control = op_region == AHB_REGION_CONTROL;
  assign op_state_write = op_write & ~op_control;

  // CLIP_ERRORS is accessed only once every piece taken so far has been decided
  assign op_ready = op_valid & ~(op_control & (op_address[9:2] == AHB_CLIP_ERRORS[9:2]) & clip_settling);

  // arbitration: a load goes first, except over a waiting write to its own context
  // and over an access that has already waited for one load
  assign op_first = op_ready & (op_waited_q | (op_state_write & (op_context == load_context_q)));
  assign load_start = (state_q == ENGINE_IDLE) & load_pending_q & ~op_first;
  assign op_start = (state_q == ENGINE_IDLE) & op_ready & ~load_start;

  always_comb begin
    state_next = state_q;
    case (state_q)
      ENGINE_IDLE: begin
        if (load_start) begin
          state_next = ENGINE_LOAD;
        end else if (op_start) begin
          state_next = ENGINE_ACCESS;
        end
      end
      ENGINE_LOAD: begin
        if (load_index_q == 4'd15) begin
          state_next = ENGINE_IDLE;
        end
      end
      ENGINE_ACCESS: begin
        if (op_control) begin
          state_next = ENGINE_IDLE;
        end else begin
          state_next = ENGINE_WAIT;
        end
      end
      ENGINE_WAIT: begin
        state_next = ENGINE_DATA;
      end
      ENGINE_DATA: begin
        if (op_write) begin
          state_next = ENGINE_LANDED;
        end else begin
          state_next = ENGINE_IDLE;
        end
      end
      ENGINE_LANDED: begin
        state_next = ENGINE_IDLE;
      end
      default: begin
        state_next = ENGINE_IDLE;
      end
    endcase
  end

  // the sram requests come straight from flops, since each one enables 71 wrapper registers
  always_comb begin
    for (int region = 0; region < 3; region++) begin
      request_next[region] = (state_next == ENGINE_LOAD)
                           | ((op_region == region[1:0]) & (state_next == ENGINE_ACCESS))
                           | ((op_region == region[1:0]) & (state_next == ENGINE_DATA) & op_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ENGINE_IDLE;
      sram_request <= '0;
    end else begin
      state_q <= state_next;
      sram_request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_waited_q <= 1'b0;
      load_pending_q <= 1'b0;
    end else begin
      if (op_start) begin
        op_waited_q <= 1'b0;
      end else if (load_issue & op_ready) begin
        op_waited_q <= 1'b1;
      end
      load_pending_q <= (load_pending_q & ~load_start) | load_request;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      load_context_q <= load_context;
      load_bank_q <= load_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_index_q <= '0;
    end else if (load_issue) begin
      load_index_q <= load_index_q + 4'd1;
    end
  end

  // sram requests
  assign load_issue = state_q == ENGINE_LOAD;
  assign sram_write = (state_q == ENGINE_DATA) & op_write;
  assign sram_address = load_issue ? {load_context_q, load_index_q} : op_address[9:3];

  vps_sram_128x64 u_scale_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request(sram_request[AHB_REGION_SCALE]),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data[AHB_REGION_SCALE])
  );

  vps_sram_128x64 u_offset_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request(sram_request[AHB_REGION_OFFSET]),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data[AHB_REGION_OFFSET])
  );

  vps_sram_128x64 u_scissor_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request(sram_request[AHB_REGION_SCISSOR]),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data[AHB_REGION_SCISSOR])
  );

  // read-modify-write of the 64-bit word
  always_comb begin
    case (op_region)
      AHB_REGION_OFFSET: word_read = sram_read_data[AHB_REGION_OFFSET];
      AHB_REGION_SCISSOR: word_read = sram_read_data[AHB_REGION_SCISSOR];
      default: word_read = sram_read_data[AHB_REGION_SCALE];
    endcase
  end

  assign half_read = op_address[2] ? word_read[63:32] : word_read[31:0];
  assign sram_write_data = op_address[2] ? {op_data, word_read[31:0]} : {word_read[63:32], op_data};

  // answer to the access
  assign control_write = (state_q == ENGINE_ACCESS) & op_control & op_write;
  assign op_done = ((state_q == ENGINE_ACCESS) & op_control)
                 | ((state_q == ENGINE_DATA) & ~op_write)
                 | (state_q == ENGINE_LANDED);
  assign op_read_data = (state_q == ENGINE_DATA) ? half_read : control_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_landed <= 1'b0;
    end else begin
      write_landed <= sram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_write) begin
      write_context <= op_context;
    end
  end

  // load words leave two cycles after their request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= '0;
      cfg_valid <= '0;
      cfg_any_q <= 1'b0;
      load_busy <= 1'b0;
    end else begin
      fetch_valid_q <= {fetch_valid_q[0], load_issue};
      cfg_valid <= fetch_valid_q[1] ? (VIEWPORTS'(1) << fetch_index_q[1]) : '0;
      cfg_any_q <= fetch_valid_q[1];
      load_busy <= load_request | load_pending_q | load_issue | (|fetch_valid_q) | cfg_any_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index_q[0] <= load_index_q;
    fetch_index_q[1] <= fetch_index_q[0];
  end

  assign cfg_bank = load_bank_q;

  // the gate opens one cycle ahead of the word
  vps_clock_gate u_cfg_clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_next(fetch_valid_q[0]),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_data[STATE_SCALE_X_LSB +: 64] <= sram_read_data[AHB_REGION_SCALE];
    cfg_data[STATE_OFFSET_X_LSB +: 64] <= sram_read_data[AHB_REGION_OFFSET];
    cfg_data[STATE_SCISSOR_LSB +: 64] <= sram_read_data[AHB_REGION_SCISSOR];
  end

endmodule
