module vps_top
  import vps_pkg::*;
(
  // clocks and resets
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out,

  // primitive input
  input  logic                        prim_valid,
  output logic                        prim_ready,
  input  logic                        prim_first,
  input  logic [31:0]                 prim_x,
  input  logic [31:0]                 prim_y,
  input  logic [15:0]                 prim_tag,
  input  logic                        prim_multicast,
  input  logic [2:0]                  prim_ctx,

  // rasterizer output
  output logic [1:0]                  rec_valid,
  input  logic [1:0]                  rec_credit,
  output logic [REC_W-1:0]            rec_data0,
  output logic [REC_W-1:0]            rec_data1,

  // clipper request
  output logic                        clip_valid,
  input  logic                        clip_ready,
  output logic                        clip_first,
  output logic [31:0]                 clip_x,
  output logic [31:0]                 clip_y,
  output logic [15:0]                 clip_tag,
  output logic                        clip_multicast,
  output logic [2:0]                  clip_ctx,
  output logic [VIEWPORTS-1:0]        clip_overflow,

  // reissue input
  input  logic                        reissue_valid,
  output logic                        reissue_ready,
  input  logic                        reissue_first,
  input  logic                        reissue_last,
  input  logic                        reissue_empty,
  input  logic [31:0]                 reissue_x,
  input  logic [31:0]                 reissue_y,
  input  logic [15:0]                 reissue_tag,
  input  logic                        reissue_multicast,

  // ahb-lite slave
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic                        ahb_hmastlock,
  input  logic                        ahb_hready,
  input  logic [31:0]                 ahb_hwdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata
);

  // order queue entries, and status tokens per tile, in flight at once
  localparam int ORDER_DEPTH = 10;

  // reset distribution
  logic main_rst_n;
  logic root_reset;
  logic reset_done;
  logic south_reset;

  vps_reset_root u_reset_root (
    .clk(clk),
    .main_rst_n(main_rst_n),
    .reset_out(root_reset),
    .reset_done(reset_done)
  );

  // state unit
  logic                 load_request;
  logic [2:0]           load_context;
  logic                 load_bank;
  logic                 load_busy;
  logic [VIEWPORTS-1:0] cfg_valid;
  logic                 cfg_bank;
  logic [STATE_W-1:0]   cfg_data;
  logic                 write_landed;
  logic [2:0]           write_context;
  logic                 clip_error_event;
  logic                 piece_taken;
  logic                 piece_retired;
  logic                 frame_error_event;
  logic [15:0]          bank_status;

  vps_state_unit u_state (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .main_rst_n(main_rst_n),
    .load_request(load_request),
    .load_context(load_context),
    .load_bank(load_bank),
    .load_busy(load_busy),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_data(cfg_data),
    .write_landed(write_landed),
    .write_context(write_context),
    .clip_error_event(clip_error_event),
    .piece_taken(piece_taken),
    .piece_retired(piece_retired),
    .frame_error_event(frame_error_event),
    .bank_status(bank_status)
  );

  // input unit and replay buffer
  logic [4:0]  head_seq;
  logic [4:0]  tail_seq;
  logic [4:0]  accepted_seq;
  logic        write_next_valid;
  logic [3:0]  write_next_entry;
  logic [1:0]  write_next_slot;
  logic [31:0] write_x;
  logic [31:0] write_y;
  logic [15:0] write_tag;
  logic        write_multicast;
  logic [2:0]  write_ctx;

  vps_input u_input (
    .clk(clk),
    .reset_in(root_reset),
    .reset_done(reset_done),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_first(prim_first),
    .prim_x(prim_x),
    .prim_y(prim_y),
    .prim_tag(prim_tag),
    .prim_multicast(prim_multicast),
    .prim_ctx(prim_ctx),
    .head_seq(head_seq),
    .tail_seq(tail_seq),
    .accepted_seq(accepted_seq),
    .frame_error_event(frame_error_event),
    .write_next_valid(write_next_valid),
    .write_next_entry(write_next_entry),
    .write_next_slot(write_next_slot),
    .write_x(write_x),
    .write_y(write_y),
    .write_tag(write_tag),
    .write_multicast(write_multicast),
    .write_ctx(write_ctx)
  );

  logic        bank_write;
  logic [3:0]  bank_entry;
  logic        bank_value;
  logic        retire_valid;
  logic        retire_triangle;
  logic        retire_counted;
  logic        retire_bank;
  logic        clip_retire;
  logic [REPLAY_DEPTH-1:0] vertex_select;
  logic [1:0]  vertex_slot;
  logic [31:0] vertex_x;
  logic [31:0] vertex_y;
  logic [REPLAY_DEPTH-1:0] field_select;
  logic [15:0] field_tag;
  logic        field_multicast;
  logic [2:0]  field_ctx;
  logic        field_bank;
  logic [REPLAY_DEPTH-1:0] field_next_select;
  logic [15:0] field_next_tag;
  logic        field_next_multicast;
  logic [2:0]  field_next_ctx;
  logic        field_next_bank;

  vps_replay u_replay (
    .clk(clk),
    .reset_in(root_reset),
    .test_mode(test_mode),
    .write_next_valid(write_next_valid),
    .write_next_entry(write_next_entry),
    .write_next_slot(write_next_slot),
    .write_x(write_x),
    .write_y(write_y),
    .write_tag(write_tag),
    .write_multicast(write_multicast),
    .write_ctx(write_ctx),
    .bank_write(bank_write),
    .bank_entry(bank_entry),
    .bank_value(bank_value),
    .retire(retire_valid & retire_triangle),
    .clip_retire(clip_retire),
    .head_seq(head_seq),
    .vertex_select(vertex_select),
    .vertex_slot(vertex_slot),
    .vertex_x(vertex_x),
    .vertex_y(vertex_y),
    .field_select(field_select),
    .field_tag(field_tag),
    .field_multicast(field_multicast),
    .field_ctx(field_ctx),
    .field_bank(field_bank),
    .field_next_select(field_next_select),
    .field_next_tag(field_next_tag),
    .field_next_multicast(field_next_multicast),
    .field_next_ctx(field_next_ctx),
    .field_next_bank(field_next_bank)
  );

  // issue unit and broadcast root
  logic                 piece_valid;
  logic                 piece_first;
  logic                 piece_last;
  logic                 piece_empty;
  logic [31:0]          piece_x;
  logic [31:0]          piece_y;
  logic [15:0]          piece_tag;
  logic                 piece_multicast;
  logic                 piece_pop;
  logic                 request_load;
  logic [1:0]           request_slot;
  logic [15:0]          request_tag;
  logic                 request_multicast;
  logic [2:0]           request_ctx;
  logic [VIEWPORTS-1:0] request_overflow;
  logic                 drained;
  logic                 order_pop;
  logic                 clip_start;
  logic [VIEWPORTS-1:0] clip_overflow_mask;
  logic                 push_valid;
  logic [VIEWPORTS-1:0] push_mask;
  logic                 push_epoch;
  logic                 push_piece;
  logic [2:0]           push_ctx;
  logic                 push_bank;
  logic                 push_counted;
  logic [VIEWPORTS-1:0] hold;
  logic [7:0]           south_valid_next;
  logic [VIEWPORTS-1:0] bus_valid;
  logic                 bus_first;
  logic                 bus_bank;
  logic [31:0]          bus_x;
  logic [31:0]          bus_y;
  logic                 bus_flush;
  logic                 load_window;

  vps_issue #(
    .ORDER_DEPTH(ORDER_DEPTH)
  ) u_issue (
    .clk(clk),
    .reset_in(root_reset),
    .tail_seq(tail_seq),
    .head_seq(head_seq),
    .accepted_seq(accepted_seq),
    .vertex_select(vertex_select),
    .vertex_slot(vertex_slot),
    .vertex_x(vertex_x),
    .vertex_y(vertex_y),
    .field_select(field_select),
    .field_tag(field_tag),
    .field_multicast(field_multicast),
    .field_ctx(field_ctx),
    .field_bank(field_bank),
    .field_next_select(field_next_select),
    .field_next_tag(field_next_tag),
    .field_next_multicast(field_next_multicast),
    .field_next_ctx(field_next_ctx),
    .field_next_bank(field_next_bank),
    .bank_write(bank_write),
    .bank_entry(bank_entry),
    .bank_value(bank_value),
    .clip_retire(clip_retire),
    .piece_valid(piece_valid),
    .piece_first(piece_first),
    .piece_last(piece_last),
    .piece_empty(piece_empty),
    .piece_x(piece_x),
    .piece_y(piece_y),
    .piece_tag(piece_tag),
    .piece_multicast(piece_multicast),
    .piece_pop(piece_pop),
    .request_load(request_load),
    .request_slot(request_slot),
    .request_tag(request_tag),
    .request_multicast(request_multicast),
    .request_ctx(request_ctx),
    .request_overflow(request_overflow),
    .drained(drained),
    .retire_valid(retire_valid),
    .retire_counted(retire_counted),
    .retire_bank(retire_bank),
    .order_pop(order_pop),
    .clip_start(clip_start),
    .clip_overflow(clip_overflow_mask),
    .push_valid(push_valid),
    .push_mask(push_mask),
    .push_epoch(push_epoch),
    .push_piece(push_piece),
    .push_ctx(push_ctx),
    .push_bank(push_bank),
    .push_counted(push_counted),
    .hold(hold),
    .south_valid_next(south_valid_next),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_bank(bus_bank),
    .bus_x(bus_x),
    .bus_y(bus_y),
    .bus_flush(bus_flush),
    .load_request(load_request),
    .load_context(load_context),
    .load_bank(load_bank),
    .load_busy(load_busy),
    .load_window(load_window),
    .write_landed(write_landed),
    .write_context(write_context),
    .bank_status(bank_status)
  );

  // clipper request and reissue input
  vps_clip u_clip (
    .clk(clk),
    .reset_in(root_reset),
    .reset_done(reset_done),
    .request_load(request_load),
    .request_slot(request_slot),
    .vertex_x(vertex_x),
    .vertex_y(vertex_y),
    .request_tag(request_tag),
    .request_multicast(request_multicast),
    .request_ctx(request_ctx),
    .request_overflow(request_overflow),
    .drained(drained),
    .clip_valid(clip_valid),
    .clip_ready(clip_ready),
    .clip_first(clip_first),
    .clip_x(clip_x),
    .clip_y(clip_y),
    .clip_tag(clip_tag),
    .clip_multicast(clip_multicast),
    .clip_ctx(clip_ctx),
    .clip_overflow(clip_overflow),
    .reissue_valid(reissue_valid),
    .reissue_ready(reissue_ready),
    .reissue_first(reissue_first),
    .reissue_last(reissue_last),
    .reissue_empty(reissue_empty),
    .reissue_x(reissue_x),
    .reissue_y(reissue_y),
    .reissue_tag(reissue_tag),
    .reissue_multicast(reissue_multicast),
    .piece_taken(piece_taken),
    .piece_valid(piece_valid),
    .piece_first(piece_first),
    .piece_last(piece_last),
    .piece_empty(piece_empty),
    .piece_x(piece_x),
    .piece_y(piece_y),
    .piece_tag(piece_tag),
    .piece_multicast(piece_multicast),
    .piece_pop(piece_pop)
  );

  // middle of the bus, feeding the south rows
  logic [7:0]         south_valid;
  logic               south_first;
  logic               south_bank;
  logic [31:0]        south_x;
  logic [31:0]        south_y;
  logic               south_flush;
  logic [7:0]         south_cfg_valid;
  logic               south_cfg_bank;
  logic [STATE_W-1:0] south_cfg_data;
  logic [VIEWPORTS-1:0] row_hold;

  vps_bus_middle u_bus_middle (
    .clk(clk),
    .reset_in(root_reset),
    .test_mode(test_mode),
    .reset_out(south_reset),
    .bus_valid_next(south_valid_next),
    .bus_valid(bus_valid[15:8]),
    .bus_first(bus_first),
    .bus_bank(bus_bank),
    .bus_x(bus_x),
    .bus_y(bus_y),
    .bus_flush(bus_flush),
    .cfg_valid(cfg_valid[15:8]),
    .cfg_bank(cfg_bank),
    .cfg_data(cfg_data),
    .load_window(load_window),
    .south_valid(south_valid),
    .south_first(south_first),
    .south_bank(south_bank),
    .south_x(south_x),
    .south_y(south_y),
    .south_flush(south_flush),
    .south_cfg_valid(south_cfg_valid),
    .south_cfg_bank(south_cfg_bank),
    .south_cfg_data(south_cfg_data),
    .south_hold(row_hold[15:8]),
    .hold_return(hold[15:8])
  );

  assign hold[7:0] = row_hold[7:0];

  // arbiter
  logic [VIEWPORTS-1:0]   token_valid;
  logic [2*VIEWPORTS-1:0] token_kind;
  logic [VIEWPORTS-1:0]   token_epoch;
  logic [1:0]             credit_return;
  logic [7:0]             north_pop;
  logic [7:0]             north_emit0;
  logic [7:0]             north_emit1;
  logic [1:0]             north_emit_any;
  logic [7:0]             south_pop;
  logic [7:0]             south_emit0;
  logic [7:0]             south_emit1;
  logic [1:0]             south_emit_any;
  logic [11:0]            arbiter_side0;
  logic [11:0]            arbiter_side1;

  vps_arbiter #(
    .ORDER_DEPTH(ORDER_DEPTH)
  ) u_arbiter (
    .clk(clk),
    .reset_in(root_reset),
    .push_valid(push_valid),
    .push_mask(push_mask),
    .push_epoch(push_epoch),
    .push_piece(push_piece),
    .push_ctx(push_ctx),
    .push_bank(push_bank),
    .push_counted(push_counted),
    .token_valid(token_valid),
    .token_kind(token_kind),
    .token_epoch(token_epoch),
    .credit_return(credit_return),
    .retire_valid(retire_valid),
    .retire_triangle(retire_triangle),
    .retire_counted(retire_counted),
    .retire_bank(retire_bank),
    .order_pop(order_pop),
    .clip_start(clip_start),
    .clip_overflow(clip_overflow_mask),
    .clip_error_event(clip_error_event),
    .piece_retired(piece_retired),
    .north_pop(north_pop),
    .north_emit0(north_emit0),
    .north_emit1(north_emit1),
    .north_emit_any(north_emit_any),
    .south_pop(south_pop),
    .south_emit0(south_emit0),
    .south_emit1(south_emit1),
    .south_emit_any(south_emit_any),
    .side0(arbiter_side0),
    .side1(arbiter_side1)
  );

  // rows
  logic [7:0]             row_rst_n;
  logic [VIEWPORTS-1:0]   tile_token_valid;
  logic [2*VIEWPORTS-1:0] tile_token;
  logic [VIEWPORTS-1:0]   tile_token_epoch;
  logic [VIEWPORTS-1:0]   tile_hold;
  logic [TILE_REC_W-1:0]  tile_data [VIEWPORTS];
  logic [VIEWPORTS-1:0]   tile_pop;
  logic [7:0][SLOT_W-1:0] row_slot0;
  logic [7:0][SLOT_W-1:0] row_slot1;
  logic [VIEWPORTS-1:0]   grant_pop;
  logic [VIEWPORTS-1:0]   grant_emit0;
  logic [VIEWPORTS-1:0]   grant_emit1;

  assign grant_pop = {south_pop, north_pop};
  assign grant_emit0 = {south_emit0, north_emit0};
  assign grant_emit1 = {south_emit1, north_emit1};

  for (genvar r = 0; r < 8; r++) begin : g_row
    logic row_reset;

    assign row_reset = (r < 4) ? root_reset : south_reset;

    vps_row #(
      .ROW(r)
    ) u_row (
      .clk(clk),
      .reset_in(row_reset),
      .grant_pop(grant_pop[2*r +: 2]),
      .grant_emit0(grant_emit0[2*r +: 2]),
      .grant_emit1(grant_emit1[2*r +: 2]),
      .token_valid(token_valid[2*r +: 2]),
      .token_kind(token_kind[4*r +: 4]),
      .token_epoch(token_epoch[2*r +: 2]),
      .hold(row_hold[2*r +: 2]),
      .merge_slot0(row_slot0[r]),
      .merge_slot1(row_slot1[r]),
      .tile_rst_n(row_rst_n[r]),
      .tile_token_valid(tile_token_valid[2*r +: 2]),
      .tile_token(tile_token[4*r +: 4]),
      .tile_token_epoch(tile_token_epoch[2*r +: 2]),
      .tile_hold(tile_hold[2*r +: 2]),
      .tile_data0(tile_data[2*r]),
      .tile_data1(tile_data[2*r+1]),
      .tile_pop(tile_pop[2*r +: 2])
    );
  end

  // viewport t sits in row t/2, in the left column for even t. north tiles take the
  // bus from the root and the state words from the state unit, south tiles both from
  // the middle register.
  for (genvar t = 0; t < VIEWPORTS; t++) begin : g_tile
    logic [TILE_SCAN_CHAINS-1:0] tile_scan_in;
    logic [TILE_SCAN_CHAINS-1:0] tile_scan_out;
    logic                        in_valid;
    logic                        in_first;
    logic                        in_bank;
    logic [31:0]                 in_x;
    logic [31:0]                 in_y;
    logic                        flush;
    logic                        tile_cfg_valid;
    logic                        tile_cfg_bank;
    logic [STATE_W-1:0]          tile_cfg_data;

    if (t < 8) begin : g_north
      assign in_valid = bus_valid[t];
      assign in_first = bus_first;
      assign in_bank = bus_bank;
      assign in_x = bus_x;
      assign in_y = bus_y;
      assign flush = bus_flush;
      assign tile_cfg_valid = cfg_valid[t];
      assign tile_cfg_bank = cfg_bank;
      assign tile_cfg_data = cfg_data;
    end else begin : g_south
      assign in_valid = south_valid[t-8];
      assign in_first = south_first;
      assign in_bank = south_bank;
      assign in_x = south_x;
      assign in_y = south_y;
      assign flush = south_flush;
      assign tile_cfg_valid = south_cfg_valid[t-8];
      assign tile_cfg_bank = south_cfg_bank;
      assign tile_cfg_data = south_cfg_data;
    end

    // top chain k runs through chain k%4 of tile k/4
    assign tile_scan_in = scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS];
    assign scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS] = tile_scan_out;

    vps_tile u_tile (
      .clk(clk),
      .rst_n(row_rst_n[t/2]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(tile_scan_in),
      .scan_out(tile_scan_out),
      .in_valid(in_valid),
      .in_first(in_first),
      .in_bank(in_bank),
      .in_x(in_x),
      .in_y(in_y),
      .flush(flush),
      .cfg_valid(tile_cfg_valid),
      .cfg_bank(tile_cfg_bank),
      .cfg_data(tile_cfg_data),
      .out_token_valid(tile_token_valid[t]),
      .out_token(tile_token[2*t +: 2]),
      .out_token_epoch(tile_token_epoch[t]),
      .out_hold(tile_hold[t]),
      .out_data(tile_data[t]),
      .out_pop(tile_pop[t])
    );
  end

  // The last chain holds the hclk flops. It is stitched after placement, like
  // the top's part of every other chain, so its output is tied off here.
  assign scan_out[AHB_SCAN_CHAIN] = 1'b0;

  // record path
  logic [1:0]        north_rows_emit;
  logic [1:0]        north_valid;
  logic [SLOT_W-1:0] north_slot0;
  logic [SLOT_W-1:0] north_slot1;
  logic [11:0]       north_side0;
  logic [11:0]       north_side1;
  logic [1:0]        spine_valid_next;
  logic [1:0]        spine_valid;
  logic [SLOT_W-1:0] spine_slot0;
  logic [SLOT_W-1:0] spine_slot1;
  logic [11:0]       spine_side0;
  logic [11:0]       spine_side1;

  vps_merge_north u_merge_north (
    .clk(clk),
    .reset_in(root_reset),
    .test_mode(test_mode),
    .row_slot0(row_slot0[3:0]),
    .row_slot1(row_slot1[3:0]),
    .emit_any(north_emit_any),
    .side0_in(arbiter_side0),
    .side1_in(arbiter_side1),
    .rows_emit(north_rows_emit),
    .stage_valid(north_valid),
    .stage_slot0(north_slot0),
    .stage_slot1(north_slot1),
    .side0(north_side0),
    .side1(north_side1)
  );

  vps_merge_south u_merge_south (
    .clk(clk),
    .reset_in(south_reset),
    .test_mode(test_mode),
    .north_emit(north_rows_emit),
    .north_valid(north_valid),
    .north_slot0(north_slot0),
    .north_slot1(north_slot1),
    .side0_in(north_side0),
    .side1_in(north_side1),
    .row_slot0(row_slot0[7:4]),
    .row_slot1(row_slot1[7:4]),
    .emit_any(south_emit_any),
    .stage_valid_next(spine_valid_next),
    .stage_valid(spine_valid),
    .stage_slot0(spine_slot0),
    .stage_slot1(spine_slot1),
    .side0(spine_side0),
    .side1(spine_side1)
  );

  vps_output u_output (
    .clk(clk),
    .reset_in(south_reset),
    .test_mode(test_mode),
    .stage_valid_next(spine_valid_next),
    .stage_valid(spine_valid),
    .stage_slot0(spine_slot0),
    .stage_slot1(spine_slot1),
    .side0(spine_side0),
    .side1(spine_side1),
    .rec_valid(rec_valid),
    .rec_data0(rec_data0),
    .rec_data1(rec_data1),
    .rec_credit(rec_credit),
    .credit_return(credit_return)
  );

endmodule
