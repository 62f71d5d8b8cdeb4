module cfg_ring
  import puffin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [7:0]             cfg_in_data,
  input  logic                   cfg_shift,
  input  logic                   cfg_commit,
  output logic [7:0]             cfg_out_data,
  output logic [8*CFG_BYTES-1:0] shadow,
  output logic [8*CFG_BYTES-1:0] active
);

  logic shadow_enable;
  logic shadow_clk;
  logic active_enable;
  logic active_clk;

  // shadow copy, shifted one byte per cfg_shift
  assign shadow_enable = cfg_shift | rst;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow <= '0;
    end else begin
      shadow <= {shadow[8*CFG_BYTES-9:0], cfg_in_data};
    end
  end

  assign cfg_out_data = shadow[8*CFG_BYTES-1 -: 8];

  // active copy, loaded at commit
  assign active_enable = cfg_commit | rst;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

endmodule
