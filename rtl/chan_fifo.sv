module chan_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        test_enable,
  input  logic        commit,
  input  logic [1:0]  width,
  input  logic [3:0]  routed,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_valid,
  output logic [3:0]  in_ready,
  output logic [31:0] out_data,
  output logic [3:0]  out_valid,
  input  logic [3:0]  pop
);

  localparam int POINTER_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] NEARLY_FULL_COUNT = COUNT_BITS'(DEPTH - 1);

  logic [3:0] group [4];
  logic [3:0] group_valid;
  logic [3:0] push;
  logic [3:0] space_without_pop;
  logic [3:0] space_after;
  logic [3:0] ready_next;
  logic [7:0] write_data [4];
  logic [COUNT_BITS-1:0] count_if_pop [4];
  logic [COUNT_BITS-1:0] count_if_hold [4];
  logic [POINTER_BITS-1:0] read_pointer_step [4];
  logic [POINTER_BITS-1:0] write_pointer_step [4];

  logic [3:0] ready_q;
  logic [3:0] occupied;
  logic [COUNT_BITS-1:0] count [4];
  logic [POINTER_BITS-1:0] read_pointer [4];
  logic [POINTER_BITS-1:0] write_pointer [4];
  logic [7:0] entry [4][DEPTH];

  // sub-channel membership
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        case (width)
          2'd0: group[lane][other] = (other == lane);
          2'd1: group[lane][other] = ((other >> 1) == (lane >> 1));
          default: group[lane][other] = 1'b1;
        endcase
      end
    end
  end

  // push at a sub-channel transfer
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      group_valid[lane] = &(in_valid | ~group[lane]);
      push[lane] = routed[lane] & ready_q[lane] & group_valid[lane];
    end
  end

  // registered ready from space after this cycle
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      space_without_pop[lane] = (count[lane] < NEARLY_FULL_COUNT) | ((count[lane] == NEARLY_FULL_COUNT) & ~push[lane]);
      space_after[lane] = space_without_pop[lane] | pop[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      ready_next[lane] = (|(group[lane] & routed)) & (&(space_after | ~routed | ~group[lane]));
    end
  end

  // A commit drops every ready for one cycle, since ready_q was formed from
  // the routes that the commit replaces. The ready also falls one edge ahead
  // of the reset, so that no word is taken at the edge at which the reset
  // clears the entries.
  always_ff @(posedge clk) begin
    if (rst | rst_next | commit) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign in_ready = ready_q;

  // pointers and occupancy, with the late pop as the last select; occupied is a copy
  // of count != 0 held in its own register because out_valid starts the crossbar's take decision
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      count_if_pop[lane] = push[lane] ? count[lane] : count[lane] - 1'b1;
      count_if_hold[lane] = push[lane] ? count[lane] + 1'b1 : count[lane];
      read_pointer_step[lane] = (read_pointer[lane] == LAST_ENTRY) ? '0 : read_pointer[lane] + 1'b1;
      write_pointer_step[lane] = (write_pointer[lane] == LAST_ENTRY) ? '0 : write_pointer[lane] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        count[lane] <= '0;
        occupied[lane] <= 1'b0;
        read_pointer[lane] <= '0;
        write_pointer[lane] <= '0;
      end else begin
        count[lane] <= pop[lane] ? count_if_pop[lane] : count_if_hold[lane];
        occupied[lane] <= pop[lane] ? (count_if_pop[lane] != '0) : (count_if_hold[lane] != '0);
        read_pointer[lane] <= pop[lane] ? read_pointer_step[lane] : read_pointer[lane];
        write_pointer[lane] <= push[lane] ? write_pointer_step[lane] : write_pointer[lane];
      end
    end
  end

  // entry storage, one clock gate per entry
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign write_data[lane] = rst ? 8'd0 : in_data[8*lane +: 8];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic entry_enable;
      logic entry_clk;
      logic [7:0] stored;

      assign entry_enable = (push[lane] & (write_pointer[lane] == POINTER_BITS'(slot))) | rst;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(entry_enable),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= write_data[lane];
      end

      assign entry[lane][slot] = stored;
    end

    assign out_data[8*lane +: 8] = entry[lane][read_pointer[lane]];
    assign out_valid[lane] = occupied[lane];
  end

  // the crossbar pops only a lane that holds a byte, so pops are not qualified here
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst) begin
        assert (!(pop[lane] && count[lane] == '0));
      end
    end
  end

endmodule
