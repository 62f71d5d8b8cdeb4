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

  // byte writes; reset writes zeros through the same port, which saves a gate on every bit
  logic [31:0] write_value;

  assign write_value = reset_n ? write_data : 32'd0;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic selected;

      assign selected = write && write_tile == t && write_word == w;

      for (genvar b = 0; b < 4; b++) begin : g_byte
        always_ff @(posedge clk) begin
          if (!reset_n || (selected && write_strobe[b])) begin
            image[t][w][8*b +: 8] <= write_value[8*b +: 8];
          end
        end
      end
    end
  end

  // shared read port, the loader first
  logic       read_valid;
  logic       read_for_bridge;
  logic [2:0] read_tile;
  logic [3:0] read_word;
  logic [31:0] read_word_data;

  assign bridge_grant = bridge_read && !loader_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_for_bridge <= 1'b0;
      read_tile <= '0;
      read_word <= '0;
    end else begin
      read_valid <= loader_read || bridge_read;
      read_for_bridge <= bridge_grant;
      read_tile <= loader_read ? loader_tile : bridge_tile;
      read_word <= loader_read ? loader_word : bridge_word;
    end
  end

  // one-hot select and OR, rather than a mux tree on the address
  logic [TILES*WORDS-1:0][31:0] read_terms;

  for (genvar t = 0; t < TILES; t++) begin : g_read_tile
    for (genvar w = 0; w < WORDS; w++) begin : g_read_word
      assign read_terms[t*WORDS + w] = {32{read_tile == t && read_word == w}} & image[t][w];
    end
  end

  always_comb begin
    read_word_data = '0;
    for (int i = 0; i < TILES * WORDS; i++) begin
      read_word_data = read_word_data | read_terms[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data <= '0;
      bridge_done <= 1'b0;
    end else begin
      if (read_valid) begin
        read_data <= read_word_data;
      end
      bridge_done <= read_for_bridge;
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
