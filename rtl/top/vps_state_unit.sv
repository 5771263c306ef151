module vps_state_unit
  import vps_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 test_mode,

  // ahb-lite slave
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic                 ahb_hmastlock,
  input  logic                 ahb_hready,
  input  logic [31:0]          ahb_hwdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // main reset for the spine
  output logic                 main_rst_n,

  // context loads
  input  logic                 load_request,
  input  logic [2:0]           load_context,
  input  logic                 load_bank,
  output logic                 load_busy,
  output logic [VIEWPORTS-1:0] cfg_valid,
  output logic                 cfg_bank,
  output logic [STATE_W-1:0]   cfg_data,
  output logic                 write_landed,
  output logic [2:0]           write_context,

  // status
  input  logic                 clip_error_event,
  input  logic                 piece_taken,
  input  logic                 piece_retired,
  input  logic                 frame_error_event,
  input  logic [15:0]          bank_status
);

  logic        state_rst_n;
  logic        ahb_rst_n;
  logic        main_seen_n;
  logic        bridge_down;
  logic        main_down;
  logic        access_pending;
  logic [11:2] access_address;
  logic        access_write;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        op_valid;
  logic [11:2] op_address;
  logic        op_write;
  logic [31:0] op_data;
  logic        op_done;
  logic [31:0] op_read_data;
  logic        control_write;
  logic [31:0] control_read_data;
  logic        clip_settling;
  logic        unused_ahb;

  // every beat is an independent access
  assign unused_ahb = ^{ahb_hburst, ahb_hprot, ahb_hmastlock};

  // resets
  vps_sync #(.STAGES(3)) u_main_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(main_rst_n)
  );

  // kept apart from the root of the spine's reset tree, which has the same input
  (* keep *) always_ff @(posedge clk) begin
    state_rst_n <= main_rst_n;
  end

  // two stages, so that the slave refuses within four hclk cycles of the fall of
  // rst_n even when the first stage resolves late. the bridge keeps the slow
  // view, which releases only after the main domain has left its reset.
  vps_sync #(.STAGES(2)) u_main_reset_view (
    .clk(hclk),
    .async_in(rst_n),
    .sync_out(main_seen_n)
  );

  assign main_down = ~main_seen_n | bridge_down;

  vps_sync #(.STAGES(3)) u_ahb_reset_sync (
    .clk(hclk),
    .async_in(hresetn),
    .sync_out(ahb_rst_n)
  );

  vps_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .main_down(main_down),
    .access_pending(access_pending),
    .access_address(access_address),
    .access_write(access_write),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  vps_cdc_bridge u_bridge (
    .hclk(hclk),
    .ahb_rst_n(ahb_rst_n),
    .send(access_pending),
    .send_address(access_address),
    .send_write(access_write),
    .send_data(ahb_hwdata),
    .answer(access_done),
    .answer_data(access_read_data),
    .main_down(bridge_down),
    .clk(clk),
    .main_rst_n(state_rst_n),
    .op_valid(op_valid),
    .op_address(op_address),
    .op_write(op_write),
    .op_data(op_data),
    .op_done(op_done),
    .op_read_data(op_read_data)
  );

  vps_state_engine u_engine (
    .clk(clk),
    .rst_n(state_rst_n),
    .test_mode(test_mode),
    .op_valid(op_valid),
    .op_address(op_address),
    .op_write(op_write),
    .op_data(op_data),
    .op_done(op_done),
    .op_read_data(op_read_data),
    .control_write(control_write),
    .control_read_data(control_read_data),
    .clip_settling(clip_settling),
    .load_request(load_request),
    .load_context(load_context),
    .load_bank(load_bank),
    .load_busy(load_busy),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_data(cfg_data),
    .write_landed(write_landed),
    .write_context(write_context)
  );

  vps_state_registers u_registers (
    .clk(clk),
    .rst_n(state_rst_n),
    .clip_error_event(clip_error_event),
    .piece_taken(piece_taken),
    .piece_retired(piece_retired),
    .frame_error_event(frame_error_event),
    .bank_status(bank_status),
    .address(op_address[9:2]),
    .write(control_write),
    .read_data(control_read_data),
    .clip_settling(clip_settling)
  );

endmodule
