module byte_xbar
  import puffin_pkg::*;
(
  input  logic [XBAR_LANES-1:0][7:0] source_data,
  input  logic [XBAR_LANES-1:0]      source_valid,
  input  logic [XBAR_LANES-1:0][XBAR_LANES-1:0] hit,
  input  logic [XBAR_LANES-1:0]      used,
  input  logic [XBAR_LANES-1:0]      active,
  input  logic [PORTS-1:0][2:0]      port_width,
  input  logic [XBAR_LANES-1:0][XBAR_LANES-1:0] owner,
  input  logic [XBAR_LANES-1:0]      lane_open,
  output logic [XBAR_LANES-1:0][7:0] lane_data,
  output logic [XBAR_LANES-1:0]      lane_valid,
  output logic [XBAR_LANES-1:0]      pop
);

  logic [XBAR_LANES-1:0] have;

  // data and byte presence of each output lane
  always_comb begin
    for (int o = 0; o < XBAR_LANES; o++) begin
      lane_data[o] = '0;
      for (int i = 0; i < XBAR_LANES; i++) begin
        lane_data[o] = lane_data[o] | ({8{hit[o][i]}} & source_data[i]);
      end
      have[o] = |(hit[o] & source_valid);
    end
  end

  // a sub-channel takes a word when every used lane of it has a byte
  always_comb begin
    logic [2:0] width;
    logic [3:0] member;
    for (int p = 0; p < PORTS; p++) begin
      width = port_width[p];
      for (int b = 0; b < LANES; b++) begin
        for (int l = 0; l < LANES; l++) begin
          member[l] = (width[0] & (l == b)) | (width[1] & ((l >> 1) == (b >> 1))) | width[2];
        end
        lane_valid[4*p + b] = active[4*p + b] & (&(have[4*p +: 4] | ~used[4*p +: 4] | ~member));
      end
    end
  end

  // pops: owner[i][l] names the sub-channel, by its lowest lane l, that pops input lane i,
  // so the late lane_open meets registered terms in one AND-OR per input lane
  always_comb begin
    for (int i = 0; i < XBAR_LANES; i++) begin
      pop[i] = |(owner[i] & lane_valid & lane_open);
    end
  end

endmodule
