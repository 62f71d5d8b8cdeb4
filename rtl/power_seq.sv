module power_seq
  import puffin_pkg::*;
#(
  parameter int STAGES = 12
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              pwr_req,
  input  logic              pwr_good,
  input  logic              reload_request,
  input  logic              load_done,

  output logic [3:0]        state,
  output logic              pwr_ack,
  output logic              load_enable,
  output logic [TILES-1:0]  channel_open,
  output logic [TILES-1:0]  ring_open,
  output logic [TILES-1:0]  clock_on,
  output logic [TILES-1:0]  tile_reset_n,
  output logic [STAGES-1:0] stage_run,
  output logic [STAGES-1:0] stage_clear
);

  localparam logic [3:0] OFF = 4'd0;
  localparam logic [3:0] WAIT_GOOD = 4'd1;
  localparam logic [3:0] RESET = 4'd2;
  localparam logic [3:0] RELEASE = 4'd3;
  localparam logic [3:0] RING_OPEN = 4'd4;
  localparam logic [3:0] LOAD = 4'd5;
  localparam logic [3:0] OPEN = 4'd6;
  localparam logic [3:0] ON = 4'd7;
  localparam logic [3:0] CLOSE = 4'd8;
  localparam logic [3:0] DOWN = 4'd9;

  logic [3:0] state_next;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       count_done;
  logic       reloading;
  logic       reloading_next;
  logic       powering_up;

  // each timed state counts down from its length minus one
  assign count_done = count == 3'd0;

  assign powering_up = state == WAIT_GOOD
                    || state == RESET
                    || state == RELEASE
                    || state == RING_OPEN
                    || state == LOAD
                    || state == OPEN;

  // next state
  always_comb begin
    state_next = state;
    count_next = count - 3'd1;
    reloading_next = reloading;
    if (!pwr_good && state != OFF && state != WAIT_GOOD && state != DOWN) begin
      state_next = DOWN;
      count_next = 3'd7;
      reloading_next = 1'b0;
    end else if (!pwr_req && powering_up) begin
      state_next = CLOSE;
      count_next = 3'd1;
    end else begin
      case (state)
        OFF: begin
          reloading_next = 1'b0;
          if (pwr_req) begin
            state_next = WAIT_GOOD;
          end
        end
        WAIT_GOOD: begin
          if (pwr_good) begin
            state_next = RESET;
            count_next = 3'd7;
          end
        end
        RESET: begin
          if (count_done) begin
            state_next = RELEASE;
            count_next = 3'd3;
          end
        end
        RELEASE: begin
          if (count_done) begin
            state_next = RING_OPEN;
            count_next = 3'd1;
          end
        end
        RING_OPEN: begin
          if (count_done) begin
            state_next = LOAD;
          end
        end
        LOAD: begin
          if (load_done) begin
            state_next = OPEN;
            count_next = 3'd1;
          end
        end
        OPEN: begin
          if (count_done) begin
            state_next = ON;
          end
        end
        ON: begin
          reloading_next = 1'b0;
          if (!pwr_req) begin
            state_next = CLOSE;
            count_next = 3'd1;
          end else if (reload_request) begin
            state_next = CLOSE;
            count_next = 3'd1;
            reloading_next = 1'b1;
          end
        end
        CLOSE: begin
          if (count_done) begin
            state_next = DOWN;
            count_next = 3'd7;
          end
        end
        DOWN: begin
          if (!pwr_good) begin
            reloading_next = 1'b0;
          end
          if (count_done) begin
            if (reloading && pwr_req && pwr_good) begin
              state_next = RESET;
              count_next = 3'd7;
            end else begin
              state_next = OFF;
              reloading_next = 1'b0;
            end
          end
        end
        default: begin
          state_next = DOWN;
          count_next = 3'd7;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= OFF;
      count <= '0;
      reloading <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      reloading <= reloading_next;
    end
  end

  // outputs of the next state, each registered
  logic channel_open_next;
  logic ring_open_next;
  logic clock_on_next;
  logic tile_reset_n_next;
  logic run_next;
  logic pwr_ack_next;

  // CLOSE keeps both clamp enables for its first cycle and closes them in its second
  function automatic logic channel_open_in(input logic [3:0] code);
    channel_open_in = code == OPEN || code == ON;
  endfunction

  function automatic logic ring_open_in(input logic [3:0] code);
    ring_open_in = code == RING_OPEN || code == LOAD || code == OPEN || code == ON;
  endfunction

  logic close_first;

  assign close_first = state_next == CLOSE && state != CLOSE;

  always_comb begin
    channel_open_next = channel_open_in(state_next) || (close_first && channel_open_in(state));
    ring_open_next = ring_open_in(state_next) || (close_first && ring_open_in(state));
    clock_on_next = state_next != OFF && state_next != WAIT_GOOD;
    tile_reset_n_next = state_next != OFF
                     && state_next != WAIT_GOOD
                     && state_next != RESET
                     && state_next != DOWN;
    run_next = state_next == ON;
  end

  // the acknowledge holds through a reload and a power-down, and falls at once when the array is lost
  assign pwr_ack_next = pwr_good && (state_next == ON || (pwr_ack && state_next != OFF));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pwr_ack <= 1'b0;
      load_enable <= 1'b0;
    end else begin
      pwr_ack <= pwr_ack_next;
      load_enable <= state_next == LOAD;
    end
  end

  // one copy per tile, kept apart in synthesis so that each can be placed beside its tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        channel_open[t] <= 1'b0;
        ring_open[t] <= 1'b0;
        clock_on[t] <= 1'b0;
        tile_reset_n[t] <= 1'b0;
      end else begin
        channel_open[t] <= channel_open_next && pwr_good;
        ring_open[t] <= ring_open_next && pwr_good;
        clock_on[t] <= clock_on_next;
        tile_reset_n[t] <= tile_reset_n_next;
      end
    end
  end

  // one copy per edge stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_run[s] <= 1'b0;
        stage_clear[s] <= 1'b1;
      end else begin
        stage_run[s] <= run_next;
        stage_clear[s] <= !tile_reset_n_next;
      end
    end
  end

endmodule
