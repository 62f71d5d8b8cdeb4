module retime_bank #(
  parameter int RETIME_DEPTH = 4
) (
  input  logic [3:0]                  lane_clk,
  input  logic                        rst,
  input  logic [3:0][RETIME_DEPTH:0]  inject,
  input  logic [31:0]                 entry_data,
  input  logic [3:0]                  entry_valid,
  output logic [31:0]                 last_data,
  output logic [3:0]                  last_valid
);

  // each stage holds a valid bit above its byte
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [8:0] entry;
    logic [RETIME_DEPTH-1:0][8:0] stage;
    logic [RETIME_DEPTH-1:0][8:0] stage_next;

    assign entry = {entry_valid[lane], entry_data[8*lane +: 8]};

    // a word enters at its depth and moves one stage toward the output per advance
    always_comb begin
      for (int k = 0; k < RETIME_DEPTH; k++) begin
        if (inject[lane][k + 1]) begin
          stage_next[k] = entry;
        end else if (k + 1 < RETIME_DEPTH) begin
          stage_next[k] = stage[k + 1];
        end else begin
          stage_next[k] = '0;
        end
      end
    end

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        stage <= '0;
      end else begin
        stage <= stage_next;
      end
    end

    assign {last_valid[lane], last_data[8*lane +: 8]} = inject[lane][0] ? entry : stage[0];
  end

endmodule
