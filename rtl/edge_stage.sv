module edge_stage (
  input  logic        clk,
  input  logic        clear,
  input  logic        run,
  input  logic [1:0]  width,

  input  logic [31:0] ch_in_data,
  input  logic [3:0]  ch_in_valid,
  output logic [3:0]  ch_in_ready,
  output logic [31:0] tile_in_data,
  output logic [3:0]  tile_in_valid,
  input  logic [3:0]  tile_in_ready,

  input  logic [31:0] tile_out_data,
  input  logic [3:0]  tile_out_valid,
  output logic [3:0]  tile_out_ready,
  output logic [31:0] ch_out_data,
  output logic [3:0]  ch_out_valid,
  input  logic [3:0]  ch_out_ready
);

  // every lane gets the AND of its sub-channel's lanes
  function automatic logic [3:0] group_all(input logic [3:0] bits, input logic [1:0] code);
    case (code)
      2'd0: group_all = bits;
      2'd1: group_all = {{2{&bits[3:2]}}, {2{&bits[1:0]}}};
      default: group_all = {4{&bits}};
    endcase
  endfunction

  // every lane gets its sub-channel's lowest lane
  function automatic logic [3:0] group_low(input logic [3:0] bits, input logic [1:0] code);
    case (code)
      2'd0: group_low = bits;
      2'd1: group_low = {{2{bits[2]}}, {2{bits[0]}}};
      default: group_low = {4{bits[0]}};
    endcase
  endfunction

  // inbound: two registered entries per lane
  logic [3:0]       head_valid;
  logic [3:0][7:0]  head_data;
  logic [3:0]       tail_valid;
  logic [3:0][7:0]  tail_data;
  logic [3:0]       in_ready;
  logic [3:0]       in_push;
  logic [3:0]       in_pop;
  logic [3:0]       tail_valid_next;

  // Run gates both sides, so nothing moves while stopped. The outside ready
  // is also 0 while clear is high, since the registered in_ready is still 1
  // then and a word taken at the clearing edge would be lost.
  assign tile_in_valid = head_valid & {4{run}};
  assign tile_in_data = head_data;
  assign ch_in_ready = in_ready & {4{run & ~clear}};

  assign in_push = group_all(ch_in_valid, width) & group_low(ch_in_ready, width);
  assign in_pop = group_all(tile_in_valid, width) & group_low(tile_in_ready, width);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (in_pop[lane]) begin
        tail_valid_next[lane] = tail_valid[lane] & in_push[lane];
      end else begin
        tail_valid_next[lane] = tail_valid[lane] | (head_valid[lane] & in_push[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= '0;
      tail_valid <= '0;
      in_ready <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (in_pop[lane]) begin
          head_valid[lane] <= tail_valid[lane] | in_push[lane];
        end else if (in_push[lane]) begin
          head_valid[lane] <= 1'b1;
        end
      end
      tail_valid <= tail_valid_next;
      in_ready <= group_all(~tail_valid_next, width);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head_data <= '0;
      tail_data <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (in_pop[lane] && tail_valid[lane]) begin
          head_data[lane] <= tail_data[lane];
        end else if (in_push[lane] && (in_pop[lane] || !head_valid[lane])) begin
          head_data[lane] <= ch_in_data[8*lane +: 8];
        end
        if (in_push[lane] && head_valid[lane] && (tail_valid[lane] || !in_pop[lane])) begin
          tail_data[lane] <= ch_in_data[8*lane +: 8];
        end
      end
    end
  end

  // outbound: one skid entry, bypassed while empty
  logic [3:0]       skid_valid;
  logic [3:0][7:0]  skid_data;
  logic [3:0]       out_ready;
  logic [3:0]       out_take;
  logic [3:0]       out_leave;
  logic [3:0]       skid_valid_next;

  assign tile_out_ready = out_ready & {4{run}};

  // bypass mux: the short path from the tile's output register to the port
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ch_out_valid[lane] = skid_valid[lane] | (tile_out_valid[lane] & tile_out_ready[lane]);
      ch_out_data[8*lane +: 8] = skid_valid[lane] ? skid_data[lane] : tile_out_data[8*lane +: 8];
    end
  end

  assign out_take = group_all(tile_out_valid, width) & group_low(tile_out_ready, width);
  assign out_leave = group_all(ch_out_valid, width) & group_low(ch_out_ready, width);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (skid_valid[lane]) begin
        skid_valid_next[lane] = !out_leave[lane];
      end else begin
        skid_valid_next[lane] = out_take[lane] & !out_leave[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_valid <= '0;
      skid_data <= '0;
      out_ready <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      for (int lane = 0; lane < 4; lane++) begin
        if (!skid_valid[lane] && out_take[lane]) begin
          skid_data[lane] <= tile_out_data[8*lane +: 8];
        end
      end
      out_ready <= group_all(~skid_valid_next, width);
    end
  end

endmodule
