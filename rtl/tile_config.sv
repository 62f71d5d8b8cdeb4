module tile_config
  import puffin_pkg::*;
#(
  parameter int RETIME_DEPTH = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_enable,
  input  logic                               commit,
  input  logic [8*CFG_BYTES-1:0]             shadow,
  output logic [PORTS-1:0][2:0]              port_width,
  output logic [XBAR_LANES-1:0][XBAR_LANES-1:0] hit,
  output logic [XBAR_LANES-1:0]              used,
  output logic [XBAR_LANES-1:0]              active,
  output logic [XBAR_LANES-1:0]              routed,
  output logic [XBAR_LANES-1:0][XBAR_LANES-1:0] owner,
  output logic [XBAR_LANES-1:0][RETIME_DEPTH:0] inject
);

  // width one-hot: bit 0 four 8-bit, bit 1 two 16-bit, bit 2 one 32-bit sub-channel
  localparam logic [2:0] ONE_HOT_8 = 3'b001;
  localparam logic [2:0] ONE_HOT_32 = 3'b100;
  localparam logic [RETIME_DEPTH:0] INJECT_DIRECT = (RETIME_DEPTH+1)'(1);

  logic [PORTS-1:0][2:0] port_width_next;
  logic [XBAR_LANES-1:0] used_next;
  logic [XBAR_LANES-1:0] active_next;
  logic [XBAR_LANES-1:0] routed_next;
  logic [XBAR_LANES-1:0][XBAR_LANES-1:0] hit_next;
  logic [XBAR_LANES-1:0][XBAR_LANES-1:0] owner_next;
  logic [XBAR_LANES-1:0][RETIME_DEPTH:0] inject_next;

  logic decode_enable;
  logic decode_clk;

  // sub-channel widths
  always_comb begin
    logic [1:0] code;
    logic split;
    for (int p = 0; p < 4; p++) begin
      code = shadow[8*CFG_WIDTH + 2*p +: 2];
      port_width_next[p] = {code[1], (code == WIDTH_16), (code == WIDTH_8)};
    end
    split = shadow[8*CFG_PE_CONTROL];
    port_width_next[PORT_PE] = {~split, split, 1'b0};
  end

  // lowest output lane wins a shared input lane
  always_comb begin
    logic [4:0] select;
    logic [XBAR_LANES-1:0] selected;
    logic [XBAR_LANES-1:0] claimed;
    claimed = '0;
    for (int o = 0; o < XBAR_LANES; o++) begin
      select = shadow[8*(CFG_SELECT + o) +: 5];
      for (int i = 0; i < XBAR_LANES; i++) begin
        selected[i] = (select == 5'(i + 1));
      end
      hit_next[o] = selected & ~claimed;
      used_next[o] = |hit_next[o];
      claimed = claimed | selected;
    end
    routed_next = claimed;
  end

  // sub-channel activity, popping sub-channel of each input lane and retiming depth of the lowest lane
  always_comb begin
    logic [2:0] width;
    logic [3:0] member;
    logic [3:0] lowest;
    logic [2:0] depth;
    owner_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      width = port_width_next[p];
      for (int b = 0; b < LANES; b++) begin
        for (int l = 0; l < LANES; l++) begin
          member[l] = (width[0] & (l == b)) | (width[1] & ((l >> 1) == (b >> 1))) | width[2];
          lowest[l] = (width[0] & (l == b)) | (width[1] & (l == (b & 2))) | (width[2] & (l == 0));
          for (int i = 0; i < XBAR_LANES; i++) begin
            owner_next[i][4*p + l] = owner_next[i][4*p + l] | (lowest[l] & hit_next[4*p + b][i]);
          end
        end
        active_next[4*p + b] = |(member & used_next[4*p +: 4]);
        depth = '0;
        for (int l = 0; l < LANES; l++) begin
          depth = depth | ({3{lowest[l]}} & shadow[8*(CFG_DEPTH + 4*p + l) +: 3]);
        end
        for (int k = 0; k <= RETIME_DEPTH; k++) begin
          inject_next[4*p + b][k] = (k == RETIME_DEPTH) ? (int'(depth) >= k) : (int'(depth) == k);
        end
      end
    end
  end

  // decoded copy, loaded at commit beside the active copy
  assign decode_enable = commit | rst;

  clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_enable),
    .test_enable(test_enable),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (rst) begin
      port_width <= {ONE_HOT_32, {4{ONE_HOT_8}}};
      hit <= '0;
      used <= '0;
      active <= '0;
      routed <= '0;
      owner <= '0;
      inject <= {XBAR_LANES{INJECT_DIRECT}};
    end else begin
      port_width <= port_width_next;
      hit <= hit_next;
      used <= used_next;
      active <= active_next;
      routed <= routed_next;
      owner <= owner_next;
      inject <= inject_next;
    end
  end

endmodule
