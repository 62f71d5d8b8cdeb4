module cluster
  import puffin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         pwr_req,
  input  logic         pwr_good,
  output logic         pwr_ack,

  input  logic [127:0] ch_n_in_data,
  input  logic [15:0]  ch_n_in_valid,
  output logic [15:0]  ch_n_in_ready,
  output logic [127:0] ch_n_out_data,
  output logic [15:0]  ch_n_out_valid,
  input  logic [15:0]  ch_n_out_ready,

  input  logic [127:0] ch_s_in_data,
  input  logic [15:0]  ch_s_in_valid,
  output logic [15:0]  ch_s_in_ready,
  output logic [127:0] ch_s_out_data,
  output logic [15:0]  ch_s_out_valid,
  input  logic [15:0]  ch_s_out_ready,

  input  logic [63:0]  ch_e_in_data,
  input  logic [7:0]   ch_e_in_valid,
  output logic [7:0]   ch_e_in_ready,
  output logic [63:0]  ch_e_out_data,
  output logic [7:0]   ch_e_out_valid,
  input  logic [7:0]   ch_e_out_ready,

  input  logic [63:0]  ch_w_in_data,
  input  logic [7:0]   ch_w_in_valid,
  output logic [7:0]   ch_w_in_ready,
  output logic [63:0]  ch_w_out_data,
  output logic [7:0]   ch_w_out_valid,
  input  logic [7:0]   ch_w_out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  localparam int STAGES = 12;
  localparam int CHANNELS = 4;

  // synchronizers
  logic reset_n;
  logic preset_n;
  logic pwr_req_sync;
  logic pwr_good_sync;

  sync_cell u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_n)
  );

  sync_cell u_preset_sync (
    .clk(pclk),
    .d(presetn),
    .q(preset_n)
  );

  sync_cell u_pwr_req_sync (
    .clk(clk),
    .d(pwr_req),
    .q(pwr_req_sync)
  );

  sync_cell u_pwr_good_sync (
    .clk(clk),
    .d(pwr_good),
    .q(pwr_good_sync)
  );

  // APB slave and its crossing to clk
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        answer;
  logic [31:0] answer_data;
  logic        answer_error;

  apb_slave u_apb_slave (
    .pclk(pclk),
    .reset_n(preset_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .answer(answer),
    .answer_data(answer_data),
    .answer_error(answer_error)
  );

  logic        image_write;
  logic [2:0]  image_tile;
  logic [3:0]  image_word;
  logic [3:0]  image_strobe;
  logic [31:0] image_data;
  logic        image_read;
  logic        image_grant;
  logic        image_done;
  logic [31:0] image_read_data;
  logic [3:0]  sequencer_state;
  logic        load_busy;
  logic        verify_failed;
  logic [8:0]  verify_count;
  logic        reload_request;

  apb_bridge u_apb_bridge (
    .clk(clk),
    .reset_n(reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .answer(answer),
    .answer_data(answer_data),
    .answer_error(answer_error),
    .image_write(image_write),
    .image_tile(image_tile),
    .image_word(image_word),
    .image_strobe(image_strobe),
    .image_data(image_data),
    .image_read(image_read),
    .image_grant(image_grant),
    .image_done(image_done),
    .image_read_data(image_read_data),
    .sequencer_state(sequencer_state),
    .pwr_ack(pwr_ack),
    .pwr_good(pwr_good_sync),
    .pwr_req(pwr_req_sync),
    .load_busy(load_busy),
    .verify_failed(verify_failed),
    .verify_count(verify_count),
    .reload_request(reload_request)
  );

  // configuration image and ring loader
  logic                   loader_read;
  logic [2:0]             loader_tile;
  logic [3:0]             loader_word;
  logic                   image_commit;
  logic [STAGES-1:0][1:0] boundary_width;

  cfg_image #(
    .STAGES(STAGES)
  ) u_cfg_image (
    .clk(clk),
    .reset_n(reset_n),
    .write(image_write),
    .write_tile(image_tile),
    .write_word(image_word),
    .write_strobe(image_strobe),
    .write_data(image_data),
    .bridge_read(image_read),
    .bridge_tile(image_tile),
    .bridge_word(image_word),
    .bridge_grant(image_grant),
    .bridge_done(image_done),
    .loader_read(loader_read),
    .loader_tile(loader_tile),
    .loader_word(loader_word),
    .read_data(image_read_data),
    .commit(image_commit),
    .boundary_width(boundary_width)
  );

  logic                   load_enable;
  logic                   load_done;
  logic [7:0]             ring_data;
  logic [TILES-1:0]       ring_shift;
  logic [TILES-1:0]       ring_commit;
  logic [TILES-1:0][7:0]  ring_in;
  logic [TILES-1:0][7:0]  ring_out;
  logic [TILES-1:0][7:0]  ring_out_clamped;

  cfg_loader u_cfg_loader (
    .clk(clk),
    .reset_n(reset_n),
    .enable(load_enable),
    .busy(load_busy),
    .done(load_done),
    .verify_count(verify_count),
    .verify_failed(verify_failed),
    .read(loader_read),
    .read_tile(loader_tile),
    .read_word(loader_word),
    .read_data(image_read_data),
    .ring_data(ring_data),
    .ring_shift(ring_shift),
    .ring_commit(ring_commit),
    .image_commit(image_commit),
    .ring_return(ring_out_clamped[4])
  );

  // ring order: loader, tiles 0, 1, 2, 3, 7, 6, 5, 4, loader
  assign ring_in[0] = ring_data;
  assign ring_in[1] = ring_out_clamped[0];
  assign ring_in[2] = ring_out_clamped[1];
  assign ring_in[3] = ring_out_clamped[2];
  assign ring_in[7] = ring_out_clamped[3];
  assign ring_in[6] = ring_out_clamped[7];
  assign ring_in[5] = ring_out_clamped[6];
  assign ring_in[4] = ring_out_clamped[5];

  // power sequencer
  logic [TILES-1:0]  channel_open;
  logic [TILES-1:0]  ring_open;
  logic [TILES-1:0]  clock_on;
  logic [TILES-1:0]  tile_reset_n;
  logic [STAGES-1:0] stage_run;
  logic [STAGES-1:0] stage_clear;

  power_seq #(
    .STAGES(STAGES)
  ) u_power_seq (
    .clk(clk),
    .reset_n(reset_n),
    .pwr_req(pwr_req_sync),
    .pwr_good(pwr_good_sync),
    .reload_request(reload_request),
    .load_done(load_done),
    .state(sequencer_state),
    .pwr_ack(pwr_ack),
    .load_enable(load_enable),
    .channel_open(channel_open),
    .ring_open(ring_open),
    .clock_on(clock_on),
    .tile_reset_n(tile_reset_n),
    .stage_run(stage_run),
    .stage_clear(stage_clear)
  );

  // tile ports by tile and channel (n, e, s, w)
  logic [TILES-1:0]                         tile_clk;
  logic [TILES-1:0][CHANNELS-1:0][31:0]     in_data;
  logic [TILES-1:0][CHANNELS-1:0][3:0]      in_valid;
  logic [TILES-1:0][CHANNELS-1:0][3:0]      in_ready;
  logic [TILES-1:0][CHANNELS-1:0][3:0]      in_ready_clamped;
  logic [TILES-1:0][CHANNELS-1:0][31:0]     out_data;
  logic [TILES-1:0][CHANNELS-1:0][31:0]     out_data_clamped;
  logic [TILES-1:0][CHANNELS-1:0][3:0]      out_valid;
  logic [TILES-1:0][CHANNELS-1:0][3:0]      out_valid_clamped;
  logic [TILES-1:0][CHANNELS-1:0][3:0]      out_ready;
  logic [TILES-1:0][3:0]                    tile_scan_out;
  logic [TILES-1:0][3:0]                    tile_scan_out_clamped;

  // clock gate and clamps of each tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(clock_on[t] | test_mode),
      .test_enable(scan_en),
      .gated_clk(tile_clk[t])
    );

    for (genvar p = 0; p < CHANNELS; p++) begin : g_channel
      iso_clamp #(
        .WIDTH(40)
      ) u_channel_clamp (
        .open(channel_open[t] | test_mode),
        .d({in_ready[t][p], out_valid[t][p], out_data[t][p]}),
        .q({in_ready_clamped[t][p], out_valid_clamped[t][p], out_data_clamped[t][p]})
      );
    end

    iso_clamp #(
      .WIDTH(12)
    ) u_ring_clamp (
      .open(ring_open[t] | test_mode),
      .d({tile_scan_out[t], ring_out[t]}),
      .q({tile_scan_out_clamped[t], ring_out_clamped[t]})
    );
  end

  // scan: chain i of tile t on bit 4t + i; the top's own chains exist only after scan insertion
  assign scan_out[31:0] = tile_scan_out_clamped;
  assign scan_out[39:32] = '0;

  // links east to west within a row
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 3; c++) begin : g_link
      localparam int WEST = 4 * r + c;
      localparam int EAST = WEST + 1;

      assign in_data[EAST][PORT_W] = out_data_clamped[WEST][PORT_E];
      assign in_valid[EAST][PORT_W] = out_valid_clamped[WEST][PORT_E];
      assign out_ready[WEST][PORT_E] = in_ready_clamped[EAST][PORT_W];

      assign in_data[WEST][PORT_E] = out_data_clamped[EAST][PORT_W];
      assign in_valid[WEST][PORT_E] = out_valid_clamped[EAST][PORT_W];
      assign out_ready[EAST][PORT_W] = in_ready_clamped[WEST][PORT_E];
    end
  end

  // links south to south within a column
  for (genvar c = 0; c < 4; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = 4 + c;

    assign in_data[SOUTH][PORT_S] = out_data_clamped[NORTH][PORT_S];
    assign in_valid[SOUTH][PORT_S] = out_valid_clamped[NORTH][PORT_S];
    assign out_ready[NORTH][PORT_S] = in_ready_clamped[SOUTH][PORT_S];

    assign in_data[NORTH][PORT_S] = out_data_clamped[SOUTH][PORT_S];
    assign in_valid[NORTH][PORT_S] = out_valid_clamped[SOUTH][PORT_S];
    assign out_ready[SOUTH][PORT_S] = in_ready_clamped[NORTH][PORT_S];
  end

  // boundary channels: north 0 to 3, south 0 to 3, east 0 and 1, west 0 and 1
  logic [STAGES-1:0][31:0] stage_in_data;
  logic [STAGES-1:0][3:0]  stage_in_valid;
  logic [STAGES-1:0][3:0]  stage_in_ready;
  logic [STAGES-1:0][31:0] stage_out_data;
  logic [STAGES-1:0][3:0]  stage_out_valid;
  logic [STAGES-1:0][3:0]  stage_out_ready;

  assign stage_in_data = {ch_w_in_data, ch_e_in_data, ch_s_in_data, ch_n_in_data};
  assign stage_in_valid = {ch_w_in_valid, ch_e_in_valid, ch_s_in_valid, ch_n_in_valid};
  assign stage_out_ready = {ch_w_out_ready, ch_e_out_ready, ch_s_out_ready, ch_n_out_ready};
  assign {ch_w_in_ready, ch_e_in_ready, ch_s_in_ready, ch_n_in_ready} = stage_in_ready;
  assign {ch_w_out_data, ch_e_out_data, ch_s_out_data, ch_n_out_data} = stage_out_data;
  assign {ch_w_out_valid, ch_e_out_valid, ch_s_out_valid, ch_n_out_valid} = stage_out_valid;

  // the bottom row is mirrored, so its north channels face the south boundary
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int T = s < 8 ? s : s == 8 ? 3 : s == 9 ? 7 : s == 10 ? 0 : 4;
    localparam int P = s < 8 ? PORT_N : s < 10 ? PORT_E : PORT_W;

    edge_stage u_edge_stage (
      .clk(clk),
      .clear(stage_clear[s] | !reset_n),
      .run(stage_run[s]),
      .width(boundary_width[s]),
      .ch_in_data(stage_in_data[s]),
      .ch_in_valid(stage_in_valid[s]),
      .ch_in_ready(stage_in_ready[s]),
      .tile_in_data(in_data[T][P]),
      .tile_in_valid(in_valid[T][P]),
      .tile_in_ready(in_ready_clamped[T][P]),
      .tile_out_data(out_data_clamped[T][P]),
      .tile_out_valid(out_valid_clamped[T][P]),
      .tile_out_ready(out_ready[T][P]),
      .ch_out_data(stage_out_data[s]),
      .ch_out_valid(stage_out_valid[s]),
      .ch_out_ready(stage_out_ready[s])
    );
  end

  // tiles
  tile u_tile_r0c0 (
    .clk(tile_clk[0]),
    .rst_n(tile_reset_n[0]),
    .n_in_data(in_data[0][PORT_N]),
    .n_in_valid(in_valid[0][PORT_N]),
    .n_in_ready(in_ready[0][PORT_N]),
    .n_out_data(out_data[0][PORT_N]),
    .n_out_valid(out_valid[0][PORT_N]),
    .n_out_ready(out_ready[0][PORT_N]),
    .e_in_data(in_data[0][PORT_E]),
    .e_in_valid(in_valid[0][PORT_E]),
    .e_in_ready(in_ready[0][PORT_E]),
    .e_out_data(out_data[0][PORT_E]),
    .e_out_valid(out_valid[0][PORT_E]),
    .e_out_ready(out_ready[0][PORT_E]),
    .s_in_data(in_data[0][PORT_S]),
    .s_in_valid(in_valid[0][PORT_S]),
    .s_in_ready(in_ready[0][PORT_S]),
    .s_out_data(out_data[0][PORT_S]),
    .s_out_valid(out_valid[0][PORT_S]),
    .s_out_ready(out_ready[0][PORT_S]),
    .w_in_data(in_data[0][PORT_W]),
    .w_in_valid(in_valid[0][PORT_W]),
    .w_in_ready(in_ready[0][PORT_W]),
    .w_out_data(out_data[0][PORT_W]),
    .w_out_valid(out_valid[0][PORT_W]),
    .w_out_ready(out_ready[0][PORT_W]),
    .cfg_in_data(ring_in[0]),
    .cfg_shift(ring_shift[0]),
    .cfg_commit(ring_commit[0]),
    .cfg_out_data(ring_out[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out[0])
  );

  tile u_tile_r0c1 (
    .clk(tile_clk[1]),
    .rst_n(tile_reset_n[1]),
    .n_in_data(in_data[1][PORT_N]),
    .n_in_valid(in_valid[1][PORT_N]),
    .n_in_ready(in_ready[1][PORT_N]),
    .n_out_data(out_data[1][PORT_N]),
    .n_out_valid(out_valid[1][PORT_N]),
    .n_out_ready(out_ready[1][PORT_N]),
    .e_in_data(in_data[1][PORT_E]),
    .e_in_valid(in_valid[1][PORT_E]),
    .e_in_ready(in_ready[1][PORT_E]),
    .e_out_data(out_data[1][PORT_E]),
    .e_out_valid(out_valid[1][PORT_E]),
    .e_out_ready(out_ready[1][PORT_E]),
    .s_in_data(in_data[1][PORT_S]),
    .s_in_valid(in_valid[1][PORT_S]),
    .s_in_ready(in_ready[1][PORT_S]),
    .s_out_data(out_data[1][PORT_S]),
    .s_out_valid(out_valid[1][PORT_S]),
    .s_out_ready(out_ready[1][PORT_S]),
    .w_in_data(in_data[1][PORT_W]),
    .w_in_valid(in_valid[1][PORT_W]),
    .w_in_ready(in_ready[1][PORT_W]),
    .w_out_data(out_data[1][PORT_W]),
    .w_out_valid(out_valid[1][PORT_W]),
    .w_out_ready(out_ready[1][PORT_W]),
    .cfg_in_data(ring_in[1]),
    .cfg_shift(ring_shift[1]),
    .cfg_commit(ring_commit[1]),
    .cfg_out_data(ring_out[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(tile_scan_out[1])
  );

  tile u_tile_r0c2 (
    .clk(tile_clk[2]),
    .rst_n(tile_reset_n[2]),
    .n_in_data(in_data[2][PORT_N]),
    .n_in_valid(in_valid[2][PORT_N]),
    .n_in_ready(in_ready[2][PORT_N]),
    .n_out_data(out_data[2][PORT_N]),
    .n_out_valid(out_valid[2][PORT_N]),
    .n_out_ready(out_ready[2][PORT_N]),
    .e_in_data(in_data[2][PORT_E]),
    .e_in_valid(in_valid[2][PORT_E]),
    .e_in_ready(in_ready[2][PORT_E]),
    .e_out_data(out_data[2][PORT_E]),
    .e_out_valid(out_valid[2][PORT_E]),
    .e_out_ready(out_ready[2][PORT_E]),
    .s_in_data(in_data[2][PORT_S]),
    .s_in_valid(in_valid[2][PORT_S]),
    .s_in_ready(in_ready[2][PORT_S]),
    .s_out_data(out_data[2][PORT_S]),
    .s_out_valid(out_valid[2][PORT_S]),
    .s_out_ready(out_ready[2][PORT_S]),
    .w_in_data(in_data[2][PORT_W]),
    .w_in_valid(in_valid[2][PORT_W]),
    .w_in_ready(in_ready[2][PORT_W]),
    .w_out_data(out_data[2][PORT_W]),
    .w_out_valid(out_valid[2][PORT_W]),
    .w_out_ready(out_ready[2][PORT_W]),
    .cfg_in_data(ring_in[2]),
    .cfg_shift(ring_shift[2]),
    .cfg_commit(ring_commit[2]),
    .cfg_out_data(ring_out[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[2])
  );

  tile u_tile_r0c3 (
    .clk(tile_clk[3]),
    .rst_n(tile_reset_n[3]),
    .n_in_data(in_data[3][PORT_N]),
    .n_in_valid(in_valid[3][PORT_N]),
    .n_in_ready(in_ready[3][PORT_N]),
    .n_out_data(out_data[3][PORT_N]),
    .n_out_valid(out_valid[3][PORT_N]),
    .n_out_ready(out_ready[3][PORT_N]),
    .e_in_data(in_data[3][PORT_E]),
    .e_in_valid(in_valid[3][PORT_E]),
    .e_in_ready(in_ready[3][PORT_E]),
    .e_out_data(out_data[3][PORT_E]),
    .e_out_valid(out_valid[3][PORT_E]),
    .e_out_ready(out_ready[3][PORT_E]),
    .s_in_data(in_data[3][PORT_S]),
    .s_in_valid(in_valid[3][PORT_S]),
    .s_in_ready(in_ready[3][PORT_S]),
    .s_out_data(out_data[3][PORT_S]),
    .s_out_valid(out_valid[3][PORT_S]),
    .s_out_ready(out_ready[3][PORT_S]),
    .w_in_data(in_data[3][PORT_W]),
    .w_in_valid(in_valid[3][PORT_W]),
    .w_in_ready(in_ready[3][PORT_W]),
    .w_out_data(out_data[3][PORT_W]),
    .w_out_valid(out_valid[3][PORT_W]),
    .w_out_ready(out_ready[3][PORT_W]),
    .cfg_in_data(ring_in[3]),
    .cfg_shift(ring_shift[3]),
    .cfg_commit(ring_commit[3]),
    .cfg_out_data(ring_out[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[3])
  );

  tile u_tile_r1c0 (
    .clk(tile_clk[4]),
    .rst_n(tile_reset_n[4]),
    .n_in_data(in_data[4][PORT_N]),
    .n_in_valid(in_valid[4][PORT_N]),
    .n_in_ready(in_ready[4][PORT_N]),
    .n_out_data(out_data[4][PORT_N]),
    .n_out_valid(out_valid[4][PORT_N]),
    .n_out_ready(out_ready[4][PORT_N]),
    .e_in_data(in_data[4][PORT_E]),
    .e_in_valid(in_valid[4][PORT_E]),
    .e_in_ready(in_ready[4][PORT_E]),
    .e_out_data(out_data[4][PORT_E]),
    .e_out_valid(out_valid[4][PORT_E]),
    .e_out_ready(out_ready[4][PORT_E]),
    .s_in_data(in_data[4][PORT_S]),
    .s_in_valid(in_valid[4][PORT_S]),
    .s_in_ready(in_ready[4][PORT_S]),
    .s_out_data(out_data[4][PORT_S]),
    .s_out_valid(out_valid[4][PORT_S]),
    .s_out_ready(out_ready[4][PORT_S]),
    .w_in_data(in_data[4][PORT_W]),
    .w_in_valid(in_valid[4][PORT_W]),
    .w_in_ready(in_ready[4][PORT_W]),
    .w_out_data(out_data[4][PORT_W]),
    .w_out_valid(out_valid[4][PORT_W]),
    .w_out_ready(out_ready[4][PORT_W]),
    .cfg_in_data(ring_in[4]),
    .cfg_shift(ring_shift[4]),
    .cfg_commit(ring_commit[4]),
    .cfg_out_data(ring_out[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(tile_scan_out[4])
  );

  tile u_tile_r1c1 (
    .clk(tile_clk[5]),
    .rst_n(tile_reset_n[5]),
    .n_in_data(in_data[5][PORT_N]),
    .n_in_valid(in_valid[5][PORT_N]),
    .n_in_ready(in_ready[5][PORT_N]),
    .n_out_data(out_data[5][PORT_N]),
    .n_out_valid(out_valid[5][PORT_N]),
    .n_out_ready(out_ready[5][PORT_N]),
    .e_in_data(in_data[5][PORT_E]),
    .e_in_valid(in_valid[5][PORT_E]),
    .e_in_ready(in_ready[5][PORT_E]),
    .e_out_data(out_data[5][PORT_E]),
    .e_out_valid(out_valid[5][PORT_E]),
    .e_out_ready(out_ready[5][PORT_E]),
    .s_in_data(in_data[5][PORT_S]),
    .s_in_valid(in_valid[5][PORT_S]),
    .s_in_ready(in_ready[5][PORT_S]),
    .s_out_data(out_data[5][PORT_S]),
    .s_out_valid(out_valid[5][PORT_S]),
    .s_out_ready(out_ready[5][PORT_S]),
    .w_in_data(in_data[5][PORT_W]),
    .w_in_valid(in_valid[5][PORT_W]),
    .w_in_ready(in_ready[5][PORT_W]),
    .w_out_data(out_data[5][PORT_W]),
    .w_out_valid(out_valid[5][PORT_W]),
    .w_out_ready(out_ready[5][PORT_W]),
    .cfg_in_data(ring_in[5]),
    .cfg_shift(ring_shift[5]),
    .cfg_commit(ring_commit[5]),
    .cfg_out_data(ring_out[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(tile_scan_out[5])
  );

  tile u_tile_r1c2 (
    .clk(tile_clk[6]),
    .rst_n(tile_reset_n[6]),
    .n_in_data(in_data[6][PORT_N]),
    .n_in_valid(in_valid[6][PORT_N]),
    .n_in_ready(in_ready[6][PORT_N]),
    .n_out_data(out_data[6][PORT_N]),
    .n_out_valid(out_valid[6][PORT_N]),
    .n_out_ready(out_ready[6][PORT_N]),
    .e_in_data(in_data[6][PORT_E]),
    .e_in_valid(in_valid[6][PORT_E]),
    .e_in_ready(in_ready[6][PORT_E]),
    .e_out_data(out_data[6][PORT_E]),
    .e_out_valid(out_valid[6][PORT_E]),
    .e_out_ready(out_ready[6][PORT_E]),
    .s_in_data(in_data[6][PORT_S]),
    .s_in_valid(in_valid[6][PORT_S]),
    .s_in_ready(in_ready[6][PORT_S]),
    .s_out_data(out_data[6][PORT_S]),
    .s_out_valid(out_valid[6][PORT_S]),
    .s_out_ready(out_ready[6][PORT_S]),
    .w_in_data(in_data[6][PORT_W]),
    .w_in_valid(in_valid[6][PORT_W]),
    .w_in_ready(in_ready[6][PORT_W]),
    .w_out_data(out_data[6][PORT_W]),
    .w_out_valid(out_valid[6][PORT_W]),
    .w_out_ready(out_ready[6][PORT_W]),
    .cfg_in_data(ring_in[6]),
    .cfg_shift(ring_shift[6]),
    .cfg_commit(ring_commit[6]),
    .cfg_out_data(ring_out[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(tile_scan_out[6])
  );

  tile u_tile_r1c3 (
    .clk(tile_clk[7]),
    .rst_n(tile_reset_n[7]),
    .n_in_data(in_data[7][PORT_N]),
    .n_in_valid(in_valid[7][PORT_N]),
    .n_in_ready(in_ready[7][PORT_N]),
    .n_out_data(out_data[7][PORT_N]),
    .n_out_valid(out_valid[7][PORT_N]),
    .n_out_ready(out_ready[7][PORT_N]),
    .e_in_data(in_data[7][PORT_E]),
    .e_in_valid(in_valid[7][PORT_E]),
    .e_in_ready(in_ready[7][PORT_E]),
    .e_out_data(out_data[7][PORT_E]),
    .e_out_valid(out_valid[7][PORT_E]),
    .e_out_ready(out_ready[7][PORT_E]),
    .s_in_data(in_data[7][PORT_S]),
    .s_in_valid(in_valid[7][PORT_S]),
    .s_in_ready(in_ready[7][PORT_S]),
    .s_out_data(out_data[7][PORT_S]),
    .s_out_valid(out_valid[7][PORT_S]),
    .s_out_ready(out_ready[7][PORT_S]),
    .w_in_data(in_data[7][PORT_W]),
    .w_in_valid(in_valid[7][PORT_W]),
    .w_in_ready(in_ready[7][PORT_W]),
    .w_out_data(out_data[7][PORT_W]),
    .w_out_valid(out_valid[7][PORT_W]),
    .w_out_ready(out_ready[7][PORT_W]),
    .cfg_in_data(ring_in[7]),
    .cfg_shift(ring_shift[7]),
    .cfg_commit(ring_commit[7]),
    .cfg_out_data(ring_out[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(tile_scan_out[7])
  );
endmodule
