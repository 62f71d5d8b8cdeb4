module cfg_loader
  import puffin_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable,

  output logic             busy,
  output logic             done,
  output logic [8:0]       verify_count,
  output logic             verify_failed,

  output logic             read,
  output logic [2:0]       read_tile,
  output logic [3:0]       read_word,
  input  logic [31:0]      read_data,

  output logic [7:0]       ring_data,
  output logic [TILES-1:0] ring_shift,
  output logic [TILES-1:0] ring_commit,
  output logic             image_commit,
  input  logic [7:0]       ring_return
);

  localparam int RING_BYTES = TILES * CFG_BYTES;
  localparam int WORDS = CFG_BYTES / 4;

  // a word is read every fourth step, arrives three steps later and is sent over the next four, two passes in all
  localparam logic [9:0] READ_LAST = 10'(2 * RING_BYTES - 4);
  localparam logic [9:0] SEND_FIRST = 10'd4;
  localparam logic [9:0] SEND_LAST = 10'(2 * RING_BYTES + 3);
  localparam logic [9:0] SECOND_PASS = 10'(RING_BYTES + 4);
  localparam logic [9:0] COMMIT_STEP = 10'(2 * RING_BYTES + 4);
  localparam logic [9:0] FINISH_STEP = 10'(2 * RING_BYTES + 6);

  logic       running;
  logic       finished;
  logic [9:0] step;
  logic [2:0] position;
  logic [31:0] word;
  logic       send;
  logic [7:0] send_byte;

  assign busy = running;

  // ring order of tiles: 0, 1, 2, 3, 7, 6, 5, 4
  always_comb begin
    read_tile = position[2] ? (3'd7 - {1'b0, position[1:0]}) : position;
  end

  assign read = running && enable && step[1:0] == 2'd0 && step <= READ_LAST;
  assign send = running && enable && step >= SEND_FIRST && step <= SEND_LAST;

  always_comb begin
    case (step[1:0])
      2'd0: send_byte = word[31:24];
      2'd1: send_byte = word[23:16];
      2'd2: send_byte = word[15:8];
      default: send_byte = word[7:0];
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      running <= 1'b0;
      finished <= 1'b0;
      step <= '0;
      position <= 3'(TILES - 1);
      read_word <= 4'(WORDS - 1);
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!running && !finished) begin
        running <= 1'b1;
      end
      if (running) begin
        step <= step + 10'd1;
        if (read) begin
          if (read_word == 4'd0) begin
            read_word <= 4'(WORDS - 1);
            position <= position - 3'd1;
          end else begin
            read_word <= read_word - 4'd1;
          end
        end
        if (step == FINISH_STEP) begin
          running <= 1'b0;
          finished <= 1'b1;
          done <= 1'b1;
        end
      end
    end
  end

  // word buffer, filled three steps after its read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word <= '0;
    end else if (running && step[1:0] == 2'd3) begin
      word <= read_data;
    end
  end

  // ring outputs, one copy of shift and commit per tile
  logic second_pass;
  logic commit;

  assign commit = running && enable && step == COMMIT_STEP;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_data <= '0;
      image_commit <= 1'b0;
      second_pass <= 1'b0;
    end else begin
      ring_data <= send ? send_byte : 8'd0;
      image_commit <= commit;
      second_pass <= send && step >= SECOND_PASS;
    end
  end

  // kept apart in synthesis so that each can be placed beside its tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ring_shift[t] <= 1'b0;
        ring_commit[t] <= 1'b0;
      end else begin
        ring_shift[t] <= send;
        ring_commit[t] <= commit;
      end
    end
  end

  // compare the returning bytes on the second pass
  logic       compare;
  logic [7:0] returned;
  logic [7:0] expected;
  logic [8:0] mismatches;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare <= 1'b0;
      returned <= '0;
      expected <= '0;
    end else begin
      compare <= second_pass;
      returned <= ring_return;
      expected <= ring_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !running) begin
      mismatches <= '0;
    end else if (compare && returned != expected) begin
      mismatches <= mismatches + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verify_count <= '0;
      verify_failed <= 1'b0;
    end else if (running && step == FINISH_STEP) begin
      verify_count <= mismatches;
      verify_failed <= mismatches != 9'd0;
    end
  end

endmodule
