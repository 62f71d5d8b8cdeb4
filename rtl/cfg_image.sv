module cfg_image
  import puffin_pkg::*;
#(
  parameter int STAGES = 12
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   write,
  input  logic [2:0]             write_tile,
  input  logic [3:0]             write_word,
  input  logic [3:0]             write_strobe,
  input  logic [31:0]            write_data,

  input  logic                   bridge_read,
  input  logic [2:0]             bridge_tile,
  input  logic [3:0]             bridge_word,
  output logic                   bridge_grant,
  output logic                   bridge_done,

  input  logic                   loader_read,
  input  logic [2:0]             loader_tile,
  input  logic [3:0]             loader_word,

  output logic [31:0]            read_data,

  input  logic                   commit,
  output logic [STAGES-1:0][1:0] boundary_width
);

  localparam int WORDS = CFG_BYTES / 4;

  logic [TILES-1:0][WORDS-1:0][31:0] image;

  // a local copy of the reset for the image's wide fan-out, one cycle behind the bridge's
  logic image_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      image_reset_n <= 1'b0;
    end else begin
      image_reset_n <= 1'b1;
    end
  end

  // byte writes; reset writes zeros through the same port, which saves a gate on every bit
  logic [31:0] write_value;

  assign write_value = image_reset_n ? write_data : 32'd0;

  // the bridge holds the address for the whole access, so its decode is registered a cycle ahead of the write
  logic [TILES*WORDS-1:0] write_select;

  always_ff @(posedge clk) begin
    if (!image_reset_n) begin
      write_select <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < WORDS; w++) begin
          write_select[t*WORDS + w] <= write_tile == t[2:0] && write_word == w[3:0];
        end
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic selected;

      assign selected = write && write_select[t*WORDS + w];

      for (genvar b = 0; b < 4; b++) begin : g_byte
        always_ff @(posedge clk) begin
          if (!image_reset_n || (selected && write_strobe[b])) begin
            image[t][w][8*b +: 8] <= write_value[8*b +: 8];
          end
        end
      end
    end
  end

  // shared read port, the loader first
  logic             read_valid;
  logic             read_for_bridge;
  logic [2:0]       read_tile_next;
  logic [3:0]       read_word_next;
  logic [TILES*WORDS-1:0] read_select;

  assign bridge_grant = bridge_read && !loader_read;
  assign read_tile_next = loader_read ? loader_tile : bridge_tile;
  assign read_word_next = loader_read ? loader_word : bridge_word;

  // one select register per word, which takes the decode out of the read mux's cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_for_bridge <= 1'b0;
      read_select <= '0;
    end else begin
      read_valid <= loader_read || bridge_read;
      read_for_bridge <= bridge_grant;
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < WORDS; w++) begin
          read_select[t*WORDS + w] <= read_tile_next == t[2:0] && read_word_next == w[3:0];
        end
      end
    end
  end

  // one-hot select and OR, in two steps: each half of the tiles, then the two halves
  localparam int HALF = TILES / 2;

  logic [TILES*WORDS-1:0][31:0] read_terms;
  logic [1:0][31:0]             read_half_next;
  logic [1:0][31:0]             read_half;
  logic                         read_half_valid;
  logic                         read_half_for_bridge;

  for (genvar t = 0; t < TILES; t++) begin : g_read_tile
    for (genvar w = 0; w < WORDS; w++) begin : g_read_word
      assign read_terms[t*WORDS + w] = {32{read_select[t*WORDS + w]}} & image[t][w];
    end
  end

  always_comb begin
    read_half_next = '0;
    for (int i = 0; i < HALF * WORDS; i++) begin
      read_half_next[0] = read_half_next[0] | read_terms[i];
      read_half_next[1] = read_half_next[1] | read_terms[HALF*WORDS + i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_half <= '0;
      read_half_valid <= 1'b0;
      read_half_for_bridge <= 1'b0;
    end else begin
      if (read_valid) begin
        read_half <= read_half_next;
      end
      read_half_valid <= read_valid;
      read_half_for_bridge <= read_for_bridge;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data <= '0;
      bridge_done <= 1'b0;
    end else begin
      if (read_half_valid) begin
        read_data <= read_half[0] | read_half[1];
      end
      bridge_done <= read_half_for_bridge;
    end
  end

  // active width of each boundary channel: north, south, east, west
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      boundary_width <= '0;
    end else if (commit) begin
      boundary_width[0] <= image[0][0][2*PORT_N +: 2];
      boundary_width[1] <= image[1][0][2*PORT_N +: 2];
      boundary_width[2] <= image[2][0][2*PORT_N +: 2];
      boundary_width[3] <= image[3][0][2*PORT_N +: 2];
      boundary_width[4] <= image[4][0][2*PORT_N +: 2];
      boundary_width[5] <= image[5][0][2*PORT_N +: 2];
      boundary_width[6] <= image[6][0][2*PORT_N +: 2];
      boundary_width[7] <= image[7][0][2*PORT_N +: 2];
      boundary_width[8] <= image[3][0][2*PORT_E +: 2];
      boundary_width[9] <= image[7][0][2*PORT_E +: 2];
      boundary_width[10] <= image[0][0][2*PORT_W +: 2];
      boundary_width[11] <= image[4][0][2*PORT_W +: 2];
    end
  end

endmodule
