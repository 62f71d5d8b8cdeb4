module tile
  import puffin_pkg::*;
#(
  parameter int RETIME_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] n_in_data,
  input  logic [3:0]  n_in_valid,
  output logic [3:0]  n_in_ready,
  output logic [31:0] n_out_data,
  output logic [3:0]  n_out_valid,
  input  logic [3:0]  n_out_ready,

  input  logic [31:0] e_in_data,
  input  logic [3:0]  e_in_valid,
  output logic [3:0]  e_in_ready,
  output logic [31:0] e_out_data,
  output logic [3:0]  e_out_valid,
  input  logic [3:0]  e_out_ready,

  input  logic [31:0] s_in_data,
  input  logic [3:0]  s_in_valid,
  output logic [3:0]  s_in_ready,
  output logic [31:0] s_out_data,
  output logic [3:0]  s_out_valid,
  input  logic [3:0]  s_out_ready,

  input  logic [31:0] w_in_data,
  input  logic [3:0]  w_in_valid,
  output logic [3:0]  w_in_ready,
  output logic [31:0] w_out_data,
  output logic [3:0]  w_out_valid,
  input  logic [3:0]  w_out_ready,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_shift,
  input  logic        cfg_commit,
  output logic [7:0]  cfg_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic [1:0] reset_pipe;
  logic rst;
  logic rst_next;
  logic flush;

  logic [8*CFG_BYTES-1:0] shadow;
  logic [8*CFG_BYTES-1:0] active_copy;
  logic restart;

  logic [PORTS-1:0][2:0] port_width;
  logic [XBAR_LANES-1:0] used;
  logic [XBAR_LANES-1:0] active;
  logic [XBAR_LANES-1:0] routed;
  logic [XBAR_LANES-1:0][XBAR_LANES-1:0] owner;
  logic [XBAR_LANES-1:0][RETIME_DEPTH:0] inject;
  logic [XBAR_LANES-1:0][XBAR_LANES-1:0] hit;

  logic [3:0][31:0] channel_in_data;
  logic [3:0][3:0] channel_in_valid;
  logic [3:0][3:0] channel_in_ready;
  logic [PORTS-1:0][31:0] port_out_data;
  logic [PORTS-1:0][3:0] port_out_valid;
  logic [PORTS-1:0][3:0] port_out_ready;

  logic [XBAR_LANES-1:0][7:0] source_data;
  logic [XBAR_LANES-1:0] source_valid;
  logic [XBAR_LANES-1:0][7:0] lane_data;
  logic [XBAR_LANES-1:0] lane_valid;
  logic [XBAR_LANES-1:0] lane_open;
  logic [XBAR_LANES-1:0] pop;
  logic [XBAR_LANES-1:0] lane_clk;
  logic [PORTS-1:0][31:0] last_data;
  logic [PORTS-1:0][3:0] last_valid;

  logic [3:0] pe_in_ready;
  logic [31:0] pe_out_data;
  logic [3:0] pe_out_valid;

  // reset pipeline
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign rst = ~reset_pipe[1];
  assign rst_next = ~reset_pipe[0];

  // A commit clears the retiming stages and output registers, so that lanes
  // the new configuration leaves unused carry data 0 at once.
  assign flush = rst | cfg_commit;

  // configuration ring and decode
  cfg_ring u_cfg_ring (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .cfg_in_data(cfg_in_data),
    .cfg_shift(cfg_shift),
    .cfg_commit(cfg_commit),
    .cfg_out_data(cfg_out_data),
    .shadow(shadow),
    .active(active_copy)
  );

  tile_config #(
    .RETIME_DEPTH(RETIME_DEPTH)
  ) u_tile_config (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .commit(cfg_commit),
    .shadow(shadow),
    .port_width(port_width),
    .hit(hit),
    .used(used),
    .active(active),
    .routed(routed),
    .owner(owner),
    .inject(inject)
  );

  // the block counts restart in the first cycle of a new configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= cfg_commit;
    end
  end

  // channel ports in port order
  assign channel_in_data = {w_in_data, s_in_data, e_in_data, n_in_data};
  assign channel_in_valid = {w_in_valid, s_in_valid, e_in_valid, n_in_valid};
  assign {w_in_ready, s_in_ready, e_in_ready, n_in_ready} = channel_in_ready;
  assign port_out_ready = {pe_in_ready, w_out_ready, s_out_ready, e_out_ready, n_out_ready};
  assign n_out_data = port_out_data[PORT_N];
  assign e_out_data = port_out_data[PORT_E];
  assign s_out_data = port_out_data[PORT_S];
  assign w_out_data = port_out_data[PORT_W];
  assign n_out_valid = port_out_valid[PORT_N];
  assign e_out_valid = port_out_valid[PORT_E];
  assign s_out_valid = port_out_valid[PORT_S];
  assign w_out_valid = port_out_valid[PORT_W];

  // input FIFOs
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    logic [31:0] head_data;
    logic [1:0] width_code;

    assign width_code = {port_width[p][2], port_width[p][1]};

    chan_fifo #(
      .DEPTH(4)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .rst_next(rst_next),
      .test_enable(scan_en),
      .commit(cfg_commit),
      .width(width_code),
      .routed(routed[4*p +: 4]),
      .in_data(channel_in_data[p]),
      .in_valid(channel_in_valid[p]),
      .in_ready(channel_in_ready[p]),
      .out_data(head_data),
      .out_valid(source_valid[4*p +: 4]),
      .pop(pop[4*p +: 4])
    );

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign source_data[4*p + b] = head_data[8*b +: 8];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pe_source
    assign source_data[4*PORT_PE + b] = pe_out_data[8*b +: 8];
  end

  assign source_valid[4*PORT_PE +: 4] = pe_out_valid;

  // crossbar
  byte_xbar u_byte_xbar (
    .source_data(source_data),
    .source_valid(source_valid),
    .hit(hit),
    .used(used),
    .active(active),
    .port_width(port_width),
    .owner(owner),
    .lane_open(lane_open),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .pop(pop)
  );

  // retiming bank and output registers of every port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [31:0] entry_data;

    assign entry_data = {lane_data[4*p + 3], lane_data[4*p + 2], lane_data[4*p + 1], lane_data[4*p]};

    retime_bank #(
      .RETIME_DEPTH(RETIME_DEPTH)
    ) u_retime_bank (
      .lane_clk(lane_clk[4*p +: 4]),
      .rst(flush),
      .inject(inject[4*p +: 4]),
      .entry_data(entry_data),
      .entry_valid(lane_valid[4*p +: 4]),
      .last_data(last_data[p]),
      .last_valid(last_valid[p])
    );

    chan_out u_chan_out (
      .clk(clk),
      .rst(flush),
      .test_enable(scan_en),
      .width(port_width[p]),
      .active(active[4*p +: 4]),
      .in_data(last_data[p]),
      .in_valid(last_valid[p]),
      .out_data(port_out_data[p]),
      .out_valid(port_out_valid[p]),
      .out_ready(port_out_ready[p]),
      .lane_open(lane_open[4*p +: 4]),
      .lane_clk(lane_clk[4*p +: 4])
    );
  end

  // PE
  pe_cmac u_pe_cmac (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .split(active_copy[8*CFG_PE_CONTROL]),
    .running(active_copy[8*CFG_PE_CONTROL + 1]),
    .shift(active_copy[8*CFG_PE_CONTROL + 2 +: 5]),
    .length(active_copy[8*CFG_PE_LENGTH +: 8]),
    .coef_re(active_copy[8*CFG_COEF +: 16]),
    .coef_im(active_copy[8*(CFG_COEF + 2) +: 16]),
    .restart(restart),
    .result_routed(routed[4*PORT_PE +: 4]),
    .in_data(port_out_data[PORT_PE]),
    .in_valid(port_out_valid[PORT_PE]),
    .in_ready(pe_in_ready),
    .out_data(pe_out_data),
    .out_valid(pe_out_valid),
    .out_pop(pop[4*PORT_PE +: 4])
  );

  // scan chains are stitched at scan insertion
  assign scan_out = 4'b0000;

endmodule
