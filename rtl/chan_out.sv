module chan_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [2:0]  width,
  input  logic [3:0]  active,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_valid,
  output logic [31:0] out_data,
  output logic [3:0]  out_valid,
  input  logic [3:0]  out_ready,
  output logic [3:0]  lane_open,
  output logic [3:0]  lane_clk
);

  logic [3:0] lowest [4];
  logic [3:0] advance;

  // lowest lane of each lane's sub-channel, for active sub-channels only
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        lowest[b][l] = active[b] & ((width[0] & (l == b)) | (width[1] & (l == (b & 2))) | (width[2] & (l == 0)));
      end
    end
  end

  // a sub-channel advances when its lowest lane's output register is empty or taken
  assign lane_open = out_ready | ~out_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      advance[b] = |(lowest[b] & lane_open);
    end
  end

  // one clock gate per lane clocks its retiming stages and its output register
  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic lane_enable;
    logic [7:0] data_q;
    logic valid_q;

    assign lane_enable = advance[b] | rst;

    clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(test_enable),
      .gated_clk(lane_clk[b])
    );

    always_ff @(posedge lane_clk[b]) begin
      if (rst) begin
        data_q <= '0;
        valid_q <= 1'b0;
      end else begin
        data_q <= in_data[8*b +: 8];
        valid_q <= in_valid[b];
      end
    end

    assign out_data[8*b +: 8] = data_q;
    assign out_valid[b] = valid_q;
  end

endmodule
