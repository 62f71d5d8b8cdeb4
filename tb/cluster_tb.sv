interface cluster_bench_if;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pwr_req = 1'b0;
  logic pwr_good = 1'b0;
  logic pwr_ack;

  // the boundary ports of the cluster as the bench writes and reads them
  logic [127:0] ch_n_in_data = '0;
  logic [15:0] ch_n_in_valid = '0;
  logic [15:0] ch_n_in_ready;
  logic [127:0] ch_n_out_data;
  logic [15:0] ch_n_out_valid;
  logic [15:0] ch_n_out_ready = '0;
  logic [127:0] ch_s_in_data = '0;
  logic [15:0] ch_s_in_valid = '0;
  logic [15:0] ch_s_in_ready;
  logic [127:0] ch_s_out_data;
  logic [15:0] ch_s_out_valid;
  logic [15:0] ch_s_out_ready = '0;
  logic [63:0] ch_e_in_data = '0;
  logic [7:0] ch_e_in_valid = '0;
  logic [7:0] ch_e_in_ready;
  logic [63:0] ch_e_out_data;
  logic [7:0] ch_e_out_valid;
  logic [7:0] ch_e_out_ready = '0;
  logic [63:0] ch_w_in_data = '0;
  logic [7:0] ch_w_in_valid = '0;
  logic [7:0] ch_w_in_ready;
  logic [63:0] ch_w_out_data;
  logic [7:0] ch_w_out_valid;
  logic [7:0] ch_w_out_ready = '0;

  // Combinational logic that reads a signal written through a virtual
  // interface is not evaluated again by Verilator 5.046. In the gate-level
  // netlist, gates fed only by boundary inputs kept their old value for whole
  // cycles, so the cluster takes its channel inputs from these copies, written
  // here 0.1 ns after the bench writes them at the falling edge of clk.
  logic [127:0] ch_n_in_data_pin = '0;
  logic [15:0] ch_n_in_valid_pin = '0;
  logic [15:0] ch_n_out_ready_pin = '0;
  logic [127:0] ch_s_in_data_pin = '0;
  logic [15:0] ch_s_in_valid_pin = '0;
  logic [15:0] ch_s_out_ready_pin = '0;
  logic [63:0] ch_e_in_data_pin = '0;
  logic [7:0] ch_e_in_valid_pin = '0;
  logic [7:0] ch_e_out_ready_pin = '0;
  logic [63:0] ch_w_in_data_pin = '0;
  logic [7:0] ch_w_in_valid_pin = '0;
  logic [7:0] ch_w_out_ready_pin = '0;

  always @(negedge clk) begin
    #0.1;
    ch_n_in_data_pin = ch_n_in_data;
    ch_n_in_valid_pin = ch_n_in_valid;
    ch_n_out_ready_pin = ch_n_out_ready;
    ch_s_in_data_pin = ch_s_in_data;
    ch_s_in_valid_pin = ch_s_in_valid;
    ch_s_out_ready_pin = ch_s_out_ready;
    ch_e_in_data_pin = ch_e_in_data;
    ch_e_in_valid_pin = ch_e_in_valid;
    ch_e_out_ready_pin = ch_e_out_ready;
    ch_w_in_data_pin = ch_w_in_data;
    ch_w_in_valid_pin = ch_w_in_valid;
    ch_w_out_ready_pin = ch_w_out_ready;
  end
endinterface

class cluster_bench;

  typedef puffin_model_pkg::cfg_bytes_t cfg_bytes_t;
  typedef puffin_model_pkg::tile_config tile_config;
  typedef puffin_model_pkg::tile_model tile_model;
  typedef puffin_model_pkg::word_queue word_queue;

  localparam int RETIME_DEPTH = puffin_model_pkg::RETIME_DEPTH;
  localparam int CFG_BYTES = puffin_model_pkg::CFG_BYTES;
  localparam int CHANNELS = 12;
  localparam int TILES = 8;
  localparam int IMAGE_WORDS = 12;

  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_PE = 4;

  // sequencer state codes as STATUS reports them
  localparam int ST_OFF = 0;
  localparam int ST_WAIT_GOOD = 1;
  localparam int ST_RESET = 2;
  localparam int ST_RELEASE = 3;
  localparam int ST_RING_OPEN = 4;
  localparam int ST_LOAD = 5;
  localparam int ST_OPEN = 6;
  localparam int ST_ON = 7;
  localparam int ST_CLOSE = 8;
  localparam int ST_DOWN = 9;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_VERIFY = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5046_4301;

  // shortest power-up the sequence allows: reset, release, ring open, two ring passes, open
  localparam int MIN_POWER_UP = 8 + 4 + 2 + 2 * TILES * CFG_BYTES + 2;

  // edges from a pin change to the synchronized effect being visible at a registered output
  localparam int SYNC_EFFECT = 4;
  localparam int GOOD_LOSS_ACK = 5;
  localparam int GOOD_LOSS_CLEAR = 14;
  localparam int REQ_FALL_MIN_ACK = 10;

  // rst_n passes two synchronizer stages, and the third clk edge after its fall is the one
  // at which the synchronized reset clears the edge stages
  localparam int RESET_SYNC_STAGES = 2;
  localparam int RESET_ACTS = RESET_SYNC_STAGES + 1;

  virtual cluster_bench_if vif;
  real clk_period = 1.0;
  string test_name = "smoke";
  int unsigned seed = 1;
  longint unsigned prng = 64'h2545_F491_4F6C_DD1D;

  function int unsigned rnd();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0] ^ prng[63:32];
  endfunction

  function int rnd_range(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function bit rnd_pct(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // reporting

  int errors = 0;
  bit run_done = 1'b0;

  function void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // array geometry

  function int chan_tile(int c);
    if (c < 8) return c;
    if (c < 10) return 4 * (c - 8) + 3;
    return 4 * (c - 10);
  endfunction

  function int chan_port(int c);
    if (c < 8) return PORT_N;
    if (c < 10) return PORT_E;
    return PORT_W;
  endfunction

  function string chan_name(int c);
    if (c < 4) return $sformatf("ch_n%0d", c);
    if (c < 8) return $sformatf("ch_s%0d", c - 4);
    if (c < 10) return $sformatf("ch_e%0d", c - 8);
    return $sformatf("ch_w%0d", c - 10);
  endfunction

  // boundary channel c is a 32-bit slice of its side's ports
  function logic [3:0] in_ready_of(int c);
    if (c < 4) return vif.ch_n_in_ready[4*c +: 4];
    if (c < 8) return vif.ch_s_in_ready[4*(c-4) +: 4];
    if (c < 10) return vif.ch_e_in_ready[4*(c-8) +: 4];
    return vif.ch_w_in_ready[4*(c-10) +: 4];
  endfunction

  function logic [3:0] out_valid_of(int c);
    if (c < 4) return vif.ch_n_out_valid[4*c +: 4];
    if (c < 8) return vif.ch_s_out_valid[4*(c-4) +: 4];
    if (c < 10) return vif.ch_e_out_valid[4*(c-8) +: 4];
    return vif.ch_w_out_valid[4*(c-10) +: 4];
  endfunction

  function logic [31:0] out_data_of(int c);
    if (c < 4) return vif.ch_n_out_data[32*c +: 32];
    if (c < 8) return vif.ch_s_out_data[32*(c-4) +: 32];
    if (c < 10) return vif.ch_e_out_data[32*(c-8) +: 32];
    return vif.ch_w_out_data[32*(c-10) +: 32];
  endfunction

  function void drive_channel(int c);
    if (c < 4) begin
      vif.ch_n_in_data[32*c +: 32] = in_data[c];
      vif.ch_n_in_valid[4*c +: 4] = in_valid[c];
      vif.ch_n_out_ready[4*c +: 4] = out_ready[c];
    end else if (c < 8) begin
      vif.ch_s_in_data[32*(c-4) +: 32] = in_data[c];
      vif.ch_s_in_valid[4*(c-4) +: 4] = in_valid[c];
      vif.ch_s_out_ready[4*(c-4) +: 4] = out_ready[c];
    end else if (c < 10) begin
      vif.ch_e_in_data[32*(c-8) +: 32] = in_data[c];
      vif.ch_e_in_valid[4*(c-8) +: 4] = in_valid[c];
      vif.ch_e_out_ready[4*(c-8) +: 4] = out_ready[c];
    end else begin
      vif.ch_w_in_data[32*(c-10) +: 32] = in_data[c];
      vif.ch_w_in_valid[4*(c-10) +: 4] = in_valid[c];
      vif.ch_w_out_ready[4*(c-10) +: 4] = out_ready[c];
    end
  endfunction

  // the far end of a tile channel: another tile's channel, or a boundary channel
  function void peer_of(input int t, input int p, output int peer_tile, output int peer_port, output int peer_chan);
    int row;
    int col;
    row = t / 4;
    col = t % 4;
    peer_tile = -1;
    peer_port = -1;
    peer_chan = -1;
    case (p)
      PORT_N: peer_chan = (row == 0) ? col : 4 + col;
      PORT_E: begin
        if (col < 3) begin
          peer_tile = t + 1;
          peer_port = PORT_W;
        end else begin
          peer_chan = 8 + row;
        end
      end
      PORT_W: begin
        if (col > 0) begin
          peer_tile = t - 1;
          peer_port = PORT_E;
        end else begin
          peer_chan = 10 + row;
        end
      end
      default: begin
        peer_tile = (t + 4) % 8;
        peer_port = PORT_S;
      end
    endcase
  endfunction

  // sub-channels of a width code, numbered 0 up from the lowest lanes
  function int subs_of(int code);
    if (code == 0) return 4;
    if (code == 1) return 2;
    return 1;
  endfunction

  function logic [3:0] sub_lanes(int code, int s);
    if (code == 0) return 4'b0001 << s;
    if (code == 1) return 4'b0011 << (2 * s);
    return 4'b1111;
  endfunction

  function int sub_base(int code, int s);
    if (code == 0) return s;
    if (code == 1) return 2 * s;
    return 0;
  endfunction

  function logic [31:0] lane_bits(logic [3:0] mask);
    logic [31:0] bits;
    for (int b = 0; b < 4; b++) bits[8*b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  function logic [11:0] image_addr(int t, int w);
    return 12'h400 + 12'(64 * t) + 12'(4 * w);
  endfunction

  // configuration images and their decoding
  //
  // Slots 0 and 1 hold the configuration of alternate epochs, one for each power-up or
  // reload; slot 2 is scratch for checking a configuration under construction.

  cfg_bytes_t img_shadow [TILES];
  cfg_bytes_t img_next [TILES];
  cfg_bytes_t cfg_ep [3][TILES];
  tile_config cfg_dec [3][TILES];

  function void decode(int e);
    for (int t = 0; t < TILES; t++) cfg_dec[e][t].decode(cfg_ep[e][t]);
  endfunction

  function int width_of(int e, int t, int p);
    return int'(cfg_dec[e][t].port_code(p));
  endfunction

  function int chan_width(int e, int c);
    return width_of(e, chan_tile(c), chan_port(c));
  endfunction

  function bit sub_active(int e, int t, int p, int s);
    return cfg_dec[e][t].sub_active(p, sub_base(width_of(e, t, p), s));
  endfunction

  function bit sub_routed(int e, int t, int p, int s);
    return cfg_dec[e][t].sub_routed(p, sub_base(width_of(e, t, p), s));
  endfunction

  // every input sub-channel that receives words keeps a routed lane, every output
  // sub-channel that feeds one keeps a used lane, and every PE half in use has an output
  function bit flows_balanced(int e);
    int pt;
    int pp;
    int pc;
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < subs_of(width_of(e, t, p)); s++) begin
          if (!sub_routed(e, t, p, s)) return 1'b0;
          if (!sub_active(e, t, p, s)) return 1'b0;
        end
        peer_of(t, p, pt, pp, pc);
        if (pt >= 0 && width_of(e, t, p) != width_of(e, pt, pp)) return 1'b0;
      end
      for (int h = 0; h < subs_of(width_of(e, t, PORT_PE)); h++) begin
        if (sub_active(e, t, PORT_PE, h) != cfg_dec[e][t].pe_half_routed(h)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // configuration builder, working on img_next

  function void cfg_clear();
    for (int t = 0; t < TILES; t++) for (int b = 0; b < CFG_BYTES; b++) img_next[t][b] = 8'h00;
  endfunction

  // bits that the configuration table does not name are stored and ignored
  function void cfg_fill_unnamed();
    for (int t = 0; t < TILES; t++) begin
      img_next[t][1][7] = rnd_pct(50);
      for (int o = 0; o < 20; o++) begin
        img_next[t][7+o][7:5] = 3'(rnd());
        img_next[t][27+o][7:3] = 5'(rnd());
      end
      img_next[t][47] = 8'(rnd());
    end
  endfunction

  function void cfg_width(int t, int p, int code);
    img_next[t][0][2*p +: 2] = 2'(code);
  endfunction

  function void cfg_link_width(int t, int p, int code);
    int pt;
    int pp;
    int pc;
    cfg_width(t, p, code);
    peer_of(t, p, pt, pp, pc);
    if (pt >= 0) cfg_width(pt, pp, code);
  endfunction

  function void cfg_route(int t, int o, int i);
    img_next[t][7+o][4:0] = 5'(i + 1);
  endfunction

  function void cfg_unroute(int t, int o);
    img_next[t][7+o][4:0] = rnd_pct(50) ? 5'd0 : 5'(rnd_range(21, 31));
  endfunction

  function void cfg_depth(int t, int o, int d);
    img_next[t][27+o][2:0] = 3'(d);
  endfunction

  function void cfg_pe(int t, bit split, bit running, int shift, int length, logic [15:0] coef_r, logic [15:0] coef_i);
    img_next[t][1][0] = split;
    img_next[t][1][1] = running;
    img_next[t][1][6:2] = 5'(shift);
    img_next[t][2] = 8'(length);
    img_next[t][3] = coef_r[7:0];
    img_next[t][4] = coef_r[15:8];
    img_next[t][5] = coef_i[7:0];
    img_next[t][6] = coef_i[15:8];
  endfunction

  function void cfg_random_pe(int t);
    bit split;
    int shift;
    int length;
    split = rnd_pct(50);
    shift = split ? rnd_range(0, 9) : rnd_range(10, 18);
    if (rnd_pct(10)) shift = rnd_range(0, 31);
    length = rnd_pct(85) ? rnd_range(1, 6) : rnd_range(0, 255);
    cfg_pe(t, split, rnd_pct(50), shift, length, 16'(rnd()), 16'(rnd()));
  endfunction

  // output lanes of port pout take input lanes of port pin, lane b from lane perm[b]
  function void cfg_flow(int t, int pin, int pout, int perm [4]);
    for (int b = 0; b < 4; b++) cfg_route(t, 4 * pout + b, 4 * pin + perm[b]);
  endfunction

  function void random_perm(output int perm [4], input bit identity);
    int j;
    int temp;
    for (int b = 0; b < 4; b++) perm[b] = b;
    if (!identity) begin
      for (int b = 3; b > 0; b--) begin
        j = rnd_range(0, b);
        temp = perm[b];
        perm[b] = perm[j];
        perm[j] = temp;
      end
    end
  endfunction

  // Every tile carries four flows, n to s, s to n, w to e and e to w, so the array
  // holds twelve independent paths from boundary inputs to boundary outputs: down
  // and up each column, east and west along each row. One flow of a tile may pass
  // its PE. width_mode 0 to 3 gives every link that code, 4 a random code per link.
  function void cfg_paths(int width_mode, bit use_pe, bit identity, int max_depth, bit unnamed = 1'b1);
    int flow_in [4];
    int flow_out [4];
    int perm [4];
    int pt;
    int pp;
    int pc;
    int pe_flow;
    flow_in = '{PORT_N, PORT_S, PORT_W, PORT_E};
    flow_out = '{PORT_S, PORT_N, PORT_E, PORT_W};
    cfg_clear();
    if (!identity && unnamed) cfg_fill_unnamed();
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 4; p++) begin
        peer_of(t, p, pt, pp, pc);
        if (pt >= 0 && pt < t) continue;
        cfg_link_width(t, p, (width_mode < 4) ? width_mode : rnd_range(0, 3));
      end
    end
    for (int t = 0; t < TILES; t++) begin
      pe_flow = use_pe ? rnd_range(0, 3) : -1;
      for (int f = 0; f < 4; f++) begin
        if (f == pe_flow) begin
          random_perm(perm, identity);
          cfg_flow(t, flow_in[f], PORT_PE, perm);
          random_perm(perm, identity);
          cfg_flow(t, PORT_PE, flow_out[f], perm);
        end else begin
          random_perm(perm, identity);
          cfg_flow(t, flow_in[f], flow_out[f], perm);
        end
      end
      for (int o = 0; o < 20; o++) begin
        if (max_depth <= 0) cfg_depth(t, o, 0);
        else if (rnd_pct(10)) cfg_depth(t, o, rnd_range(0, 7));
        else cfg_depth(t, o, rnd_range(0, max_depth));
      end
      if (use_pe) cfg_random_pe(t);
    end
  endfunction

  // drop or duplicate a few selects, keeping every flow alive: an unused output lane
  // carries 0, and a lane that nothing selects is discarded at its FIFO
  function void cfg_sparsify(int attempts);
    logic [7:0] saved;
    int t;
    int o;
    int donor;
    for (int k = 0; k < attempts; k++) begin
      t = rnd_range(0, TILES - 1);
      o = rnd_range(0, 19);
      saved = img_next[t][7+o];
      if (rnd_pct(50)) begin
        cfg_unroute(t, o);
      end else begin
        donor = rnd_range(0, 19);
        if (donor >= o) begin
          cfg_unroute(t, o);
        end else begin
          img_next[t][7+o][4:0] = img_next[t][7+donor][4:0];
        end
      end
      cfg_ep[2] = img_next;
      decode(2);
      if (!flows_balanced(2)) img_next[t][7+o] = saved;
    end
  endfunction

  // stream model of the array
  //
  // Each tile is a tile model of the reference package, which gives the words of every
  // output sub-channel from the bytes pushed into its input lanes. The bench carries
  // those words over the links and into one queue per boundary output sub-channel.
  // The streams do not depend on timing, so the model runs untimed and the boundary
  // outputs are compared in order against what it predicts.

  int in_epoch = 0;
  int out_epoch = 0;
  bit model_dirty = 1'b0;

  tile_model tile_m [TILES];
  word_queue exp_q [2][CHANNELS][4];

  function void model_reset();
    int e;
    e = in_epoch % 2;
    for (int t = 0; t < TILES; t++) begin
      tile_m[t].reset();
      tile_m[t].commit(cfg_ep[e][t]);
    end
  endfunction

  // carry every word a tile has produced to its neighbor or to the boundary queues
  function void model_run();
    bit moved;
    int e;
    int code;
    int base;
    int pt;
    int pp;
    int pc;
    logic [31:0] word;
    e = in_epoch % 2;
    do begin
      moved = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        for (int p = 0; p < 4; p++) begin
          code = width_of(e, t, p);
          peer_of(t, p, pt, pp, pc);
          for (int s = 0; s < subs_of(code); s++) begin
            base = sub_base(code, s);
            while (tile_m[t].expected_count(p, base) > 0) begin
              word = tile_m[t].pop_expected(p, base);
              moved = 1'b1;
              if (pc >= 0) exp_q[e][pc][s].push(word);
              else void'(tile_m[pt].input_transfer(pp, base, word));
            end
          end
        end
      end
    end while (moved);
  endfunction

  function void model_input(int c, int s, logic [31:0] word);
    int e;
    e = in_epoch % 2;
    void'(tile_m[chan_tile(c)].input_transfer(chan_port(c), sub_base(chan_width(e, c), s), word));
    model_dirty = 1'b1;
  endfunction

  // boundary traffic: sources, sinks and their state

  logic [31:0] in_data [CHANNELS];
  logic [3:0] in_valid [CHANNELS];
  logic [3:0] out_ready [CHANNELS];
  int feed [CHANNELS][4];
  bit pend [CHANNELS][4];
  logic [31:0] pend_word [CHANNELS][4];
  int in_rate = 100;
  int out_rate = 100;
  int in_burst = 0;
  int out_burst = 0;
  int in_stall [CHANNELS][4];
  int out_stall [CHANNELS][4];
  bit out_hold [CHANNELS][4];
  bit held [CHANNELS][4];
  logic [31:0] held_word [CHANNELS][4];
  longint out_count [CHANNELS];
  longint in_sub_count [CHANNELS][4];
  longint epoch_sub_count [CHANNELS][4];
  longint count_at_off [CHANNELS][4];
  bit waiting_at_off [CHANNELS][4];
  longint in_count [CHANNELS];
  longint out_total = 0;
  longint in_total = 0;
  longint last_out_edge = 0;

  // quiet: the array is known to be off or freshly reset, so no boundary output may be valid
  bit quiet = 1'b1;
  // disrupt: a power-off, reload or reset is under way, so a waiting output word may vanish
  bit disrupt = 1'b0;
  bit checking = 1'b0;
  longint edge_count = 0;

  // latency bookkeeping for pass-through configurations
  bit lat_check = 1'b0;
  int gap_chan = -1;
  int gap_words = 0;
  int gap_count = 0;
  int gap_cycles = 0;
  longint gap_last_edge = 0;
  int lat_dst [CHANNELS];
  int lat_expect [CHANNELS][4];
  word_queue lat_q [CHANNELS][4];

  function void traffic_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 4; s++) begin
        feed[c][s] = 0;
        pend[c][s] = 1'b0;
        pend_word[c][s] = '0;
        in_stall[c][s] = 0;
        out_stall[c][s] = 0;
        out_hold[c][s] = 1'b0;
        held[c][s] = 1'b0;
        held_word[c][s] = '0;
        lat_expect[c][s] = 0;
        in_sub_count[c][s] = 0;
        epoch_sub_count[c][s] = 0;
        count_at_off[c][s] = 0;
        waiting_at_off[c][s] = 1'b0;
        lat_q[c][s].clear();
      end
      out_count[c] = 0;
      in_count[c] = 0;
      lat_dst[c] = c;
      in_data[c] = '0;
      in_valid[c] = '0;
      out_ready[c] = '0;
      drive_channel(c);
    end
  endfunction

  // Start a new epoch once the array is known to have stopped taking words. Input
  // words taken from now on belong to it; outputs are still compared against the
  // previous epoch until the first of its input words is taken.
  function void new_epoch();
    int e;
    int previous;
    previous = in_epoch % 2;
    in_epoch++;
    e = in_epoch % 2;
    cfg_ep[e] = img_shadow;
    decode(e);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 4; s++) exp_q[e][c][s].clear();
      if (chan_width(e, c) != chan_width(previous, c)) respread_feed(c);
      else drop_unrouted(c);
    end
    model_reset();
    if (in_epoch - out_epoch >= 2) out_epoch = in_epoch - 1;
    quiet = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 4; s++) begin
        held[c][s] = 1'b0;
        waiting_at_off[c][s] = pend[c][s];
        count_at_off[c][s] = in_sub_count[c][s];
        epoch_sub_count[c][s] = 0;
      end
    end
  endfunction

  // a channel whose width changed drops its waiting words; an endless source goes on
  // in every routed sub-channel of the new width
  function void respread_feed(int c);
    int e;
    bit endless;
    e = in_epoch % 2;
    endless = 1'b0;
    for (int s = 0; s < 4; s++) begin
      pend[c][s] = 1'b0;
      if (feed[c][s] < 0) endless = 1'b1;
      feed[c][s] = 0;
    end
    if (endless) begin
      for (int s = 0; s < subs_of(chan_width(e, c)); s++) begin
        if (sub_routed(e, chan_tile(c), chan_port(c), s)) feed[c][s] = -1;
      end
    end
  endfunction

  function void drop_unrouted(int c);
    int e;
    e = in_epoch % 2;
    for (int s = 0; s < 4; s++) begin
      if (s >= subs_of(chan_width(e, c)) || !sub_routed(e, chan_tile(c), chan_port(c), s)) begin
        pend[c][s] = 1'b0;
        feed[c][s] = 0;
      end
    end
  endfunction

  // take the image again for the current epoch when it changed while the array was off
  function void refresh_epoch();
    int e;
    logic [1:0] width_then [CHANNELS];
    if (!quiet) return;
    e = in_epoch % 2;
    for (int c = 0; c < CHANNELS; c++) width_then[c] = 2'(chan_width(e, c));
    cfg_ep[e] = img_shadow;
    decode(e);
    model_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      if (2'(chan_width(e, c)) != width_then[c]) respread_feed(c);
      else drop_unrouted(c);
    end
  endfunction

  // sources and sinks change at the falling edge of clk, away from the sampling edge
  task drive();
    int e;
    int code;
    logic [3:0] mask;
    logic [31:0] data;
    logic [3:0] valid;
    logic [3:0] ready;
    bit take;
    e = in_epoch % 2;
    for (int c = 0; c < CHANNELS; c++) begin
      code = chan_width(e, c);
      data = rnd();
      valid = '0;
      ready = '0;
      for (int s = 0; s < subs_of(code); s++) begin
        mask = sub_lanes(code, s);
        if (!pend[c][s] && feed[c][s] != 0) begin
          if (in_stall[c][s] > 0) begin
            in_stall[c][s]--;
          end else if (int'(rnd() % 1000) < in_burst) begin
            in_stall[c][s] = rnd_range(1, 40);
          end else if (rnd_pct(in_rate)) begin
            pend[c][s] = 1'b1;
            pend_word[c][s] = rnd();
            if (feed[c][s] > 0) feed[c][s]--;
          end
        end
        if (pend[c][s]) begin
          valid = valid | mask;
          data = (data & ~lane_bits(mask)) | (pend_word[c][s] & lane_bits(mask));
        end
        take = 1'b0;
        if (out_hold[c][s]) begin
          take = 1'b0;
        end else if (out_stall[c][s] > 0) begin
          out_stall[c][s]--;
        end else if (int'(rnd() % 1000) < out_burst) begin
          out_stall[c][s] = rnd_range(1, 60);
        end else begin
          take = rnd_pct(out_rate);
        end
        if (take) ready = ready | mask;
      end
      in_data[c] = data;
      in_valid[c] = valid;
      out_ready[c] = ready;
      drive_channel(c);
    end
  endtask

  function void check_outputs();
    int e;
    int t;
    int p;
    int code;
    logic [3:0] mask;
    logic [3:0] valid;
    logic [31:0] word;
    logic [31:0] expected;
    longint start;
    e = out_epoch % 2;
    for (int c = 0; c < CHANNELS; c++) begin
      t = chan_tile(c);
      p = chan_port(c);
      code = width_of(e, t, p);
      if (quiet && out_valid_of(c) != 4'b0000) begin
        fail($sformatf("%s out_valid %b while the array is off or freshly reset", chan_name(c), out_valid_of(c)));
      end
      for (int s = 0; s < subs_of(code); s++) begin
        mask = sub_lanes(code, s);
        valid = out_valid_of(c) & mask;
        word = out_data_of(c) & lane_bits(mask);
        if (valid != 4'b0000 && valid != mask) begin
          fail($sformatf("%s sub-channel %0d valid %b differs between its lanes", chan_name(c), s, out_valid_of(c)));
        end
        if (valid == mask) begin
          if (!disrupt && !quiet && !sub_active(e, t, p, s)) begin
            fail($sformatf("%s sub-channel %0d is valid but no output lane of it is used", chan_name(c), s));
          end
          if (held[c][s] && word != held_word[c][s]) begin
            fail($sformatf("%s sub-channel %0d data changed from %h to %h before the transfer", chan_name(c), s, held_word[c][s], word));
          end
          if (out_ready[c][sub_base(code, s)]) begin
            held[c][s] = 1'b0;
            out_count[c]++;
            out_total++;
            last_out_edge = edge_count;
            if (c == gap_chan) begin
              if (gap_words > 0 && edge_count - gap_last_edge > 1) begin
                gap_count++;
                gap_cycles += int'(edge_count - gap_last_edge - 1);
              end
              gap_words++;
              gap_last_edge = edge_count;
            end
            if (exp_q[e][c][s].size() == 0) begin
              fail($sformatf("%s sub-channel %0d gave %h where no word is due", chan_name(c), s, word));
            end else begin
              expected = exp_q[e][c][s].pop();
              if (expected != word) begin
                fail($sformatf("%s sub-channel %0d gave %h, model %h (word %0d)", chan_name(c), s, word, expected, out_count[c]));
              end
            end
            if (lat_check) begin
              if (lat_q[c][s].size() == 0) begin
                fail($sformatf("%s sub-channel %0d: output with no input on record", chan_name(c), s));
              end else begin
                start = longint'(lat_q[c][s].pop());
                if (edge_count - start != longint'(lat_expect[c][s])) begin
                  fail($sformatf("%s sub-channel %0d latency %0d edges, expected %0d", chan_name(c), s, edge_count - start, lat_expect[c][s]));
                end
              end
            end
          end else begin
            held[c][s] = 1'b1;
            held_word[c][s] = word;
          end
        end else begin
          if (held[c][s] && !disrupt) begin
            fail($sformatf("%s sub-channel %0d valid fell before its word %h was taken", chan_name(c), s, held_word[c][s]));
          end
          held[c][s] = 1'b0;
        end
      end
    end
  endfunction

  function void check_inputs();
    int e;
    int code;
    logic [3:0] mask;
    logic [3:0] ready;
    logic [31:0] word;
    e = in_epoch % 2;
    for (int c = 0; c < CHANNELS; c++) begin
      code = chan_width(e, c);
      for (int s = 0; s < subs_of(code); s++) begin
        mask = sub_lanes(code, s);
        ready = in_ready_of(c) & mask;
        if (ready != 4'b0000 && ready != mask) begin
          fail($sformatf("%s sub-channel %0d ready %b differs between its lanes", chan_name(c), s, in_ready_of(c)));
        end
        if ((in_valid[c] & mask) == mask && ready[sub_base(code, s)]) begin
          word = in_data[c] & lane_bits(mask);
          pend[c][s] = 1'b0;
          if (out_epoch != in_epoch) begin
            out_epoch = in_epoch;
            quiet = 1'b0;
            for (int k = 0; k < CHANNELS; k++) for (int j = 0; j < 4; j++) held[k][j] = 1'b0;
          end
          in_count[c]++;
          in_sub_count[c][s]++;
          epoch_sub_count[c][s]++;
          in_total++;
          model_input(c, s, word);
          if (lat_check) lat_q[lat_dst[c]][s].push(32'(edge_count));
        end
      end
    end
  endfunction

  // power and reset monitor

  longint req_rise_edge = 0;
  longint req_fall_edge = 0;
  longint good_rise_edge = 0;
  longint good_fall_edge = -1000;
  longint rst_fall_edge = -1000;
  longint rst_rise_edge = 0;
  longint ack_rise_edge = 0;
  longint ack_fall_edge = 0;
  bit ack_may_fall = 1'b0;
  bit req_fall_check = 1'b0;
  bit ack_prev = 1'b0;
  int ack_low_edges = 0;

  function longint max3(longint a, longint b, longint d);
    longint m;
    m = (a > b) ? a : b;
    return (m > d) ? m : d;
  endfunction

  logic [3:0] ready_before_reset [CHANNELS];

  function bit any_in_ready();
    for (int c = 0; c < CHANNELS; c++) if (in_ready_of(c) != 4'b0000) return 1'b1;
    return 1'b0;
  endfunction

  function bit any_out_valid();
    for (int c = 0; c < CHANNELS; c++) if (out_valid_of(c) != 4'b0000) return 1'b1;
    return 1'b0;
  endfunction

  // with the tiles isolated and the outbound stages empty, the boundary shows the clamped tile outputs
  function void check_out_data_clamped(string what);
    for (int c = 0; c < CHANNELS; c++) begin
      if (out_data_of(c) != 32'h0) fail($sformatf("%s out_data %h while %s", chan_name(c), out_data_of(c), what));
    end
  endfunction

  function void check_power();
    bit rst_held;
    rst_held = !vif.rst_n && (edge_count >= rst_fall_edge + SYNC_EFFECT);
    if (rst_held) begin
      if (vif.pwr_ack) fail("pwr_ack is 1 while rst_n is low");
      if (any_out_valid()) fail("a boundary output is valid while rst_n is low");
      check_out_data_clamped("rst_n is low");
    end
    if (vif.pwr_ack && !ack_prev) begin
      ack_rise_edge = edge_count;
      if (!(vif.pwr_req || edge_count - req_fall_edge <= SYNC_EFFECT)) fail("pwr_ack rose while pwr_req is 0");
      if (!(vif.pwr_good || edge_count - good_fall_edge <= SYNC_EFFECT)) fail("pwr_ack rose while pwr_good is 0");
      if (edge_count - max3(req_rise_edge, good_rise_edge, rst_rise_edge) < MIN_POWER_UP) begin
        fail($sformatf("pwr_ack rose %0d edges after the request, shorter than a power-up with reload",
                       edge_count - max3(req_rise_edge, good_rise_edge, rst_rise_edge)));
      end
      ack_may_fall = !(vif.pwr_req && vif.pwr_good);
    end
    if (!vif.pwr_ack && ack_prev) begin
      ack_fall_edge = edge_count;
      if (!ack_may_fall) fail("pwr_ack fell with pwr_req and pwr_good high and no reset");
      if (req_fall_check) begin
        // the sequencer isolates and resets the tiles before it acknowledges the off request
        if (edge_count - req_fall_edge <= REQ_FALL_MIN_ACK) begin
          fail($sformatf("pwr_ack fell %0d edges after pwr_req, before the tiles can have been isolated and reset",
                         edge_count - req_fall_edge));
        end
        if (any_in_ready() || any_out_valid()) fail("pwr_ack fell while a boundary channel is still open");
        req_fall_check = 1'b0;
      end
    end
    if (vif.pwr_ack && !vif.pwr_good && edge_count >= good_fall_edge + GOOD_LOSS_ACK) fail("pwr_ack is still 1 after pwr_good fell");
    ack_low_edges = vif.pwr_ack ? 0 : ack_low_edges + 1;
    if (ack_low_edges >= 2 && any_in_ready()) fail("a boundary inbound ready is 1 while the array is not on");
    if (ack_low_edges >= GOOD_LOSS_CLEAR + 2 && any_out_valid()) fail("a boundary output is valid while the array is not on");
    if (ack_low_edges >= GOOD_LOSS_CLEAR + 2) check_out_data_clamped("the array is not on");
    ack_prev = vif.pwr_ack;
  endfunction

  // A word taken at the edge at which rst_n clears the inbound stages would be lost, so every
  // inbound ready is 0 from the cycle before that edge until the synchronized reset ends. The
  // readies of the cycle before, the last one that the synchronized reset does not reach, are
  // kept for the tests.
  function void check_reset_ready();
    if (edge_count == rst_fall_edge + RESET_ACTS - 1) begin
      for (int c = 0; c < CHANNELS; c++) ready_before_reset[c] = in_ready_of(c);
    end
    if (edge_count < rst_fall_edge + RESET_ACTS) return;
    if (vif.rst_n && edge_count > rst_rise_edge + RESET_SYNC_STAGES) return;
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_ready_of(c) !== 4'b0000) begin
        fail($sformatf("%s in_ready %b %s", chan_name(c), in_ready_of(c),
                       (edge_count == rst_fall_edge + RESET_ACTS) ? "in the cycle before the edge at which rst_n acts" : "while rst_n holds"));
      end
    end
  endfunction

  task sample();
    edge_count = edge_count + 1;
    if (checking) begin
      check_outputs();
      check_inputs();
      check_power();
      check_reset_ready();
    end
    if (model_dirty) begin
      model_dirty = 1'b0;
      model_run();
    end
  endtask

  // APB master on pclk

  longint apb_start_edge = 0;
  longint apb_done_edge = 0;
  bit apb_started = 1'b0;
  int apb_max_cycles = 0;

  // while set, the idle bus carries a full write to decoy_addr with PSEL low
  bit decoy = 1'b0;
  logic [11:0] decoy_addr = '0;
  logic [31:0] decoy_data = '0;

  // now = 1 starts the setup phase at once; the caller stands away from a pclk edge.
  // hold = 1 keeps PSEL high after the transfer for a next one that starts at once.
  task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                            output logic [31:0] rdata, output bit err, output bit aborted, input bit now = 1'b0,
                            input bit hold = 1'b0);
    int waits;
    bit done;
    aborted = 1'b0;
    rdata = '0;
    err = 1'b0;
    if (!now) @(negedge vif.pclk);
    vif.apb_psel = 1'b1;
    vif.apb_penable = 1'b0;
    vif.apb_pwrite = write;
    vif.apb_paddr = addr;
    vif.apb_pwdata = write ? wdata : rnd();
    vif.apb_pstrb = write ? strb : 4'b0000;
    vif.apb_pprot = 3'(rnd());
    apb_start_edge = edge_count;
    apb_started = 1'b1;
    @(negedge vif.pclk);
    vif.apb_penable = 1'b1;
    waits = 0;
    // loops with waits end on a flag: Verilator loses a task's locals at a break there
    done = 1'b0;
    while (!done) begin
      @(posedge vif.pclk);
      if (!vif.presetn) begin
        aborted = 1'b1;
        done = 1'b1;
      end else if (vif.apb_pready) begin
        done = 1'b1;
      end else begin
        waits++;
        if (waits > 3000) begin
          fail($sformatf("APB access to %h never completed", addr));
          done = 1'b1;
        end
      end
    end
    rdata = vif.apb_prdata;
    err = vif.apb_pslverr;
    apb_done_edge = edge_count;
    if (!aborted && vif.rst_n && edge_count - rst_rise_edge > 200 && waits + 2 > apb_max_cycles) apb_max_cycles = waits + 2;
    @(negedge vif.pclk);
    vif.apb_penable = 1'b0;
    if (!hold || aborted) begin
      vif.apb_psel = 1'b0;
      vif.apb_pwrite = decoy;
      vif.apb_paddr = decoy ? decoy_addr : 12'(rnd());
      vif.apb_pwdata = decoy ? decoy_data : rnd();
      vif.apb_pstrb = decoy ? 4'b1111 : 4'(rnd());
      apb_started = 1'b0;
    end
  endtask

  task apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 1'b0, input bit now = 1'b0);
    bit err;
    bit aborted;
    apb_access(1'b0, addr, '0, 4'b0000, data, err, aborted, now);
    if (aborted) fail($sformatf("APB read of %h was cut by presetn", addr));
    if (err != expect_err) fail($sformatf("APB read of %h gave PSLVERR %0d, expected %0d", addr, err, expect_err));
    if (expect_err && data != 32'h0) fail($sformatf("APB read of %h with PSLVERR returned %h, expected 0", addr, data));
  endtask

  task apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'b1111,
                           input bit expect_err = 1'b0, input bit now = 1'b0);
    bit err;
    bit aborted;
    logic [31:0] unused;
    apb_access(1'b1, addr, data, strb, unused, err, aborted, now);
    if (aborted) fail($sformatf("APB write of %h was cut by presetn", addr));
    if (err != expect_err) fail($sformatf("APB write of %h gave PSLVERR %0d, expected %0d", addr, err, expect_err));
  endtask

  function logic [31:0] shadow_word(int t, int w);
    return {img_shadow[t][4*w+3], img_shadow[t][4*w+2], img_shadow[t][4*w+1], img_shadow[t][4*w]};
  endfunction

  function void shadow_set(int t, int w, logic [31:0] value);
    for (int b = 0; b < 4; b++) img_shadow[t][4*w+b] = value[8*b +: 8];
  endfunction

  function void shadow_clear();
    for (int t = 0; t < TILES; t++) for (int b = 0; b < CFG_BYTES; b++) img_shadow[t][b] = 8'h00;
  endfunction

  task image_write(int t, int w, logic [31:0] value, logic [3:0] strb = 4'b1111);
    logic [31:0] merged;
    logic [11:0] addr;
    addr = image_addr(t, w) | 12'(rnd() % 4);
    apb_write(addr, value, strb);
    merged = shadow_word(t, w);
    for (int b = 0; b < 4; b++) if (strb[b]) merged[8*b +: 8] = value[8*b +: 8];
    shadow_set(t, w, merged);
  endtask

  // write only the words of img_next that differ from the image
  task write_image();
    logic [31:0] value;
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < IMAGE_WORDS; w++) begin
        value = {img_next[t][4*w+3], img_next[t][4*w+2], img_next[t][4*w+1], img_next[t][4*w]};
        if (value != shadow_word(t, w)) image_write(t, w, value);
      end
    end
  endtask

  task check_image();
    logic [31:0] data;
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < IMAGE_WORDS; w++) begin
        apb_read(image_addr(t, w), data);
        if (data != shadow_word(t, w)) fail($sformatf("IMAGE tile %0d word %0d reads %h, expected %h", t, w, data, shadow_word(t, w)));
      end
    end
  endtask

  task check_image_sample(int words);
    logic [31:0] data;
    int t;
    int w;
    for (int k = 0; k < words; k++) begin
      t = rnd_range(0, TILES - 1);
      w = rnd_range(0, IMAGE_WORDS - 1);
      apb_read(image_addr(t, w), data);
      if (data != shadow_word(t, w)) fail($sformatf("IMAGE tile %0d word %0d reads %h, expected %h", t, w, data, shadow_word(t, w)));
    end
  endtask

  // the outcome of one access as the register map gives it, with the array off
  function void apb_expect(input bit write, input logic [11:0] addr, input logic [31:0] status_value,
                           input logic [31:0] verify_value, output logic [31:0] data, output bit err);
    logic [9:0] word_addr;
    word_addr = addr[11:2];
    data = '0;
    err = 1'b0;
    if (word_addr == ADDR_ID[11:2]) begin
      data = write ? 32'h0 : ID_VALUE;
      err = write;
    end else if (word_addr == ADDR_CTRL[11:2]) begin
      err = 1'b0;
    end else if (word_addr == ADDR_STATUS[11:2]) begin
      data = write ? 32'h0 : status_value;
      err = write;
    end else if (word_addr == ADDR_VERIFY[11:2]) begin
      data = write ? 32'h0 : verify_value;
      err = write;
    end else if (word_addr[9:7] == 3'b010 && int'(word_addr[3:0]) < IMAGE_WORDS) begin
      data = write ? 32'h0 : shadow_word(int'(word_addr[6:4]), int'(word_addr[3:0]));
    end else begin
      err = 1'b1;
    end
  endfunction

  // Transfers back to back with PSEL held high between them, reads and writes mixed over
  // the whole map, and about half of the writes read back in the very next transfer. The
  // slave starts an access on PSEL alone, so a held PSEL must not start one more.
  task apb_chain(int transfers, logic [31:0] status_value, logic [31:0] verify_value);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] merged;
    logic [11:0] addr;
    logic [3:0] strb;
    bit write;
    bit err;
    bit aborted;
    bit expect_err;
    bit readback;
    int t;
    int w;
    readback = 1'b0;
    addr = ADDR_ID;
    for (int k = 0; k < transfers; k++) begin
      if (readback) begin
        write = 1'b0;
        readback = 1'b0;
      end else begin
        t = rnd_range(0, TILES - 1);
        w = rnd_range(0, 15);
        case (rnd_range(0, 9))
          0: addr = ADDR_ID;
          1: addr = ADDR_CTRL;
          2: addr = ADDR_STATUS;
          3: addr = ADDR_VERIFY;
          4: addr = 12'h010 + 12'(4 * rnd_range(0, 251));
          5: addr = 12'h600 + 12'(4 * rnd_range(0, 383));
          default: addr = image_addr(t, w);
        endcase
        addr = addr | 12'(rnd() % 4);
        write = rnd_pct(50);
        readback = write && rnd_pct(60);
      end
      value = rnd();
      strb = 4'(rnd());
      apb_expect(write, addr, status_value, verify_value, expected, expect_err);
      apb_access(write, addr, value, strb, rdata, err, aborted, k > 0, k < transfers - 1);
      if (aborted) fail($sformatf("APB transfer %0d of a chain was cut by presetn", k));
      if (err != expect_err) begin
        fail($sformatf("APB %s of %h, transfer %0d of a chain, gave PSLVERR %0d, expected %0d",
                       write ? "write" : "read", addr, k, err, expect_err));
      end
      if (!write && rdata != expected) begin
        fail($sformatf("APB read of %h, transfer %0d of a chain, gave %h, expected %h", addr, k, rdata, expected));
      end
      if (write && !expect_err && addr[11:9] == 3'b010) begin
        merged = shadow_word(int'(addr[8:6]), int'(addr[5:2]));
        for (int b = 0; b < 4; b++) if (strb[b]) merged[8*b +: 8] = value[8*b +: 8];
        shadow_set(int'(addr[8:6]), int'(addr[5:2]), merged);
      end
    end
  endtask

  typedef struct packed {
    logic [3:0] state;
    logic ack;
    logic busy;
    logic verify_failed;
    logic good;
    logic req;
  } status_t;

  task read_status(output status_t status);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    status.state = data[3:0];
    status.ack = data[4];
    status.busy = data[5];
    status.verify_failed = data[6];
    status.good = data[7];
    status.req = data[8];
  endtask

  // STATUS read back to back through a sequence: the codes seen follow the state
  // table's order from first to last, and the load is busy only in LOAD
  task watch_states(int first, int last, string what);
    status_t status;
    int order [10];
    int previous;
    int position;
    bit saw_load;
    int polls;
    status.state = 4'hF;
    order = '{ST_OFF, ST_WAIT_GOOD, ST_RESET, ST_RELEASE, ST_RING_OPEN, ST_LOAD, ST_OPEN, ST_ON, ST_CLOSE, ST_DOWN};
    previous = -1;
    saw_load = 1'b0;
    polls = 0;
    while (polls < 100 && int'(status.state) != last) begin
      polls++;
      read_status(status);
      position = -1;
      // the power-down runs ON, CLOSE, DOWN, OFF: rank OFF after DOWN there
      for (int j = 0; j < 10; j++) if (order[j] == int'(status.state)) position = j;
      if (last == ST_OFF && int'(status.state) == ST_OFF) position = 10;
      if (position < 0) fail($sformatf("%s: STATUS state code %0d is not in the table", what, status.state));
      if (position < previous) fail($sformatf("%s: STATUS went back to state %0d", what, status.state));
      if (int'(status.state) == ST_LOAD) begin
        saw_load = 1'b1;
      end else if (status.busy) begin
        fail($sformatf("%s: STATUS shows the load busy in state %0d", what, status.state));
      end
      previous = position;
    end
    if (int'(status.state) != last) fail($sformatf("%s: STATUS never reached state %0d", what, last));
    if (last == ST_ON && !saw_load) fail($sformatf("%s: STATUS never showed LOAD", what));
  endtask

  task expect_state(int state, int polls = 6);
    status_t status;
    for (int k = 0; k < polls; k++) begin
      read_status(status);
      if (int'(status.state) == state) return;
    end
    fail($sformatf("STATUS state %0d, expected %0d", status.state, state));
  endtask

  // a word that waited at a cleared inbound stage is taken once the array is on again
  task check_stages_open(string what);
    bit first;
    first = 1'b1;
    wait_clk(8);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 4; s++) begin
        if (waiting_at_off[c][s] && pend[c][s] && in_sub_count[c][s] == count_at_off[c][s] && first) begin
          fail($sformatf("%s: %s sub-channel %0d still waits, ready %b, though its inbound stage was cleared", what, chan_name(c), s, in_ready_of(c)));
          first = 1'b0;
        end
        waiting_at_off[c][s] = 1'b0;
      end
    end
  endtask

  task check_on_status();
    status_t status;
    logic [31:0] data;
    read_status(status);
    if (int'(status.state) != ST_ON || !status.ack || status.busy || status.verify_failed || !status.good || !status.req) begin
      fail($sformatf("STATUS after power-up: state %0d ack %0d busy %0d verify failed %0d good %0d req %0d",
                     status.state, status.ack, status.busy, status.verify_failed, status.good, status.req));
    end
    apb_read(ADDR_VERIFY, data);
    if (data[8:0] != 9'd0) fail($sformatf("VERIFY reports %0d mismatches after the reload", data[8:0]));
  endtask

  // power manager and resets

  task set_req(bit value);
    @(negedge vif.clk);
    if (value == vif.pwr_req) return;
    vif.pwr_req = value;
    if (value) begin
      req_rise_edge = edge_count;
      refresh_epoch();
    end else begin
      req_fall_edge = edge_count;
      ack_may_fall = 1'b1;
      disrupt = 1'b1;
      req_fall_check = vif.pwr_ack && vif.pwr_good && vif.rst_n;
    end
  endtask

  task set_good(bit value);
    @(negedge vif.clk);
    if (value == vif.pwr_good) return;
    vif.pwr_good = value;
    if (value) begin
      good_rise_edge = edge_count;
      refresh_epoch();
    end else begin
      good_fall_edge = edge_count;
      ack_may_fall = 1'b1;
      disrupt = 1'b1;
      req_fall_check = 1'b0;
    end
  endtask

  task wait_clk(int cycles);
    repeat (cycles) @(negedge vif.clk);
  endtask

  task wait_edge(longint target);
    while (edge_count < target) @(negedge vif.clk);
  endtask

  task wait_ack(bit value, int limit, string what);
    int waited;
    waited = 0;
    while (vif.pwr_ack != value && waited < limit) begin
      @(negedge vif.clk);
      waited++;
    end
    if (vif.pwr_ack != value) fail($sformatf("pwr_ack did not become %0d (%s)", value, what));
  endtask

  // the array is stopped: start the next epoch
  task confirm_off();
    @(negedge vif.clk);
    new_epoch();
  endtask

  task power_up(bit req_first = 1'b0);
    if (req_first) begin
      set_req(1'b1);
      wait_clk(rnd_range(0, 30));
      set_good(1'b1);
    end else begin
      set_good(1'b1);
      wait_clk(rnd_range(0, 30));
      set_req(1'b1);
    end
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up");
    check_on_status();
    check_stages_open("power-up");
    disrupt = 1'b0;
  endtask

  task power_down();
    set_req(1'b0);
    wait_ack(1'b0, 400, "power-down");
    confirm_off();
    expect_state(ST_OFF);
  endtask

  // a reload through CTRL keeps pwr_ack at 1; STATUS shows when the array left ON
  task reload();
    status_t status;
    int polls;
    disrupt = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (int'(status.state) == ST_ON && polls < 4);
    if (int'(status.state) == ST_ON) fail("CTRL reload request did not leave ON");
    wait_clk(12);
    confirm_off();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((int'(status.state) != ST_ON || status.busy) && polls < 200);
    if (int'(status.state) != ST_ON) fail("reload did not return to ON");
    check_on_status();
    check_stages_open("reload");
    disrupt = 1'b0;
  endtask

  task pulse_rst_n(int cycles);
    @(negedge vif.clk);
    hold_rst_n();
    repeat (cycles) @(negedge vif.clk);
    release_rst_n();
  endtask

  // rst_n low at once; the next rising edge of clk is the first to see it
  function void hold_rst_n();
    vif.rst_n = 1'b0;
    rst_fall_edge = edge_count;
    ack_may_fall = 1'b1;
    disrupt = 1'b1;
    req_fall_check = 1'b0;
  endfunction

  task release_rst_n();
    wait_edge(rst_fall_edge + SYNC_EFFECT);
    // the image, sequencer and edge stages are cleared by now
    shadow_clear();
    new_epoch();
    vif.rst_n = 1'b1;
    rst_rise_edge = edge_count;
  endtask

  task pulse_presetn(int cycles);
    @(negedge vif.pclk);
    vif.presetn = 1'b0;
    repeat (cycles) @(negedge vif.pclk);
    vif.presetn = 1'b1;
  endtask

  // Both resets at their minimum from the simulator's start state, in the order that chip
  // integration must keep at power-on: presetn low for four pclk cycles, rst_n until then.
  // The ports are judged from the edge at which rst_n has acted.
  task reset_both();
    checking = 1'b0;
    vif.rst_n = 1'b0;
    vif.presetn = 1'b0;
    rst_fall_edge = 0;
    fork
      begin
        wait_edge(SYNC_EFFECT);
        ack_prev = vif.pwr_ack;
        checking = 1'b1;
      end
      begin
        repeat (4) @(posedge vif.pclk);
        @(negedge vif.pclk);
        vif.presetn = 1'b1;
        @(negedge vif.clk);
        vif.rst_n = 1'b1;
        rst_rise_edge = edge_count;
      end
    join
    repeat (2) @(negedge vif.pclk);
    shadow_clear();
    new_epoch();
  endtask

  // traffic control

  // offer n words (or -1 for no end) on every input sub-channel that its tile routes
  function void feed_all(int n);
    int e;
    int t;
    int p;
    e = in_epoch % 2;
    for (int c = 0; c < CHANNELS; c++) begin
      t = chan_tile(c);
      p = chan_port(c);
      for (int s = 0; s < 4; s++) feed[c][s] = (s < subs_of(width_of(e, t, p)) && sub_routed(e, t, p, s)) ? n : 0;
    end
  endfunction

  function void counts_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      out_count[c] = 0;
      in_count[c] = 0;
    end
  endfunction

  function void feed_stop();
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) feed[c][s] = 0;
  endfunction

  function void release_holds();
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) out_hold[c][s] = 1'b0;
  endfunction

  function void set_rates(int in_percent, int out_percent, int in_bursts, int out_bursts);
    in_rate = in_percent;
    out_rate = out_percent;
    in_burst = in_bursts;
    out_burst = out_bursts;
  endfunction

  function int outstanding();
    int e;
    int n;
    e = out_epoch % 2;
    n = 0;
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) n += exp_q[e][c][s].size();
    return n;
  endfunction

  function bit any_pending();
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) if (pend[c][s] || feed[c][s] > 0) return 1'b1;
    return 1'b0;
  endfunction

  // Endless sources of a channel stop on the same word count in the epoch, so that
  // its sub-channels, which may be merged into one output word, stay balanced.
  function void feed_finish();
    longint target;
    for (int c = 0; c < CHANNELS; c++) begin
      target = 0;
      for (int s = 0; s < 4; s++) begin
        if (feed[c][s] < 0 && epoch_sub_count[c][s] + longint'(pend[c][s]) > target) target = epoch_sub_count[c][s] + longint'(pend[c][s]);
      end
      for (int s = 0; s < 4; s++) begin
        if (feed[c][s] < 0) feed[c][s] = int'(target - epoch_sub_count[c][s] - longint'(pend[c][s]));
      end
    end
  endfunction

  // stop the sources, let every word the model predicts come out, and check none is missing
  task drain(string what, int limit = 6000);
    int waited;
    feed_finish();
    release_holds();
    if (out_rate < 50) out_rate = 50;
    out_burst = 0;
    waited = 0;
    while ((any_pending() || outstanding() > 0 || model_dirty || edge_count - last_out_edge < 40) && waited < limit) begin
      @(negedge vif.clk);
      waited++;
    end
    if (any_pending()) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < 4; s++) begin
          if (pend[c][s] || feed[c][s] > 0) begin
            fail($sformatf("%s: %s sub-channel %0d still has %0d words to send after %0d cycles (ready %b)", what, chan_name(c), s,
                           feed[c][s] + int'(pend[c][s]), waited, in_ready_of(c)));
          end
        end
      end
    end
    if (outstanding() > 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < 4; s++) begin
          if (exp_q[out_epoch % 2][c][s].size() > 0) begin
            fail($sformatf("%s: %s sub-channel %0d lost %0d words (next %h)", what, chan_name(c), s,
                           exp_q[out_epoch % 2][c][s].size(), exp_q[out_epoch % 2][c][s].peek()));
          end
        end
      end
    end
  endtask

  task run_traffic(string what, int words, int in_percent, int out_percent, int in_bursts, int out_bursts);
    longint words_before;
    words_before = out_total;
    set_rates(in_percent, out_percent, in_bursts, out_bursts);
    feed_all(words);
    drain(what, 60 * words + 4000);
    if (out_total == words_before) fail($sformatf("%s: no word reached a boundary output", what));
    note($sformatf("%s: %0d words out", what, out_total - words_before));
  endtask

  task bring_up(bit req_first = 1'b0);
    write_image();
    power_up(req_first);
  endtask

  // smoke: APB map, strobes and error responses with the array off

  task test_smoke();
    bit err;
    bit aborted;
    logic [31:0] data;
    logic [11:0] addr;
    logic [31:0] value;
    logic [3:0] strb;
    status_t status;
    int t;
    int w;

    apb_read(ADDR_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
    for (int k = 1; k < 4; k++) begin
      apb_read(ADDR_ID | 12'(k), data);
      if (data != ID_VALUE) fail($sformatf("ID at offset %0d reads %h", k, data));
    end
    apb_write(ADDR_ID, rnd(), 4'b1111, 1'b1);
    apb_read(ADDR_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %h after a write", data));

    // status with the array off
    read_status(status);
    if (int'(status.state) != ST_OFF || status.ack || status.busy || status.good || status.req) begin
      fail($sformatf("STATUS after reset: state %0d ack %0d busy %0d good %0d req %0d", status.state, status.ack, status.busy, status.good, status.req));
    end
    set_good(1'b1);
    wait_clk(10);
    read_status(status);
    if (!status.good || status.req || int'(status.state) != ST_OFF) fail("STATUS does not show pwr_good alone");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, 1'b1);
    apb_write(ADDR_VERIFY, 32'hFFFF_FFFF, 4'b1111, 1'b1);
    apb_read(ADDR_VERIFY, data);
    if (data != 32'h0) fail($sformatf("VERIFY reads %h before any reload", data));
    apb_read(ADDR_CTRL, data);
    if (data != 32'h0) fail($sformatf("CTRL reads %h", data));

    // a reload asked while off is ignored
    apb_write(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 3; k++) begin
      read_status(status);
      if (int'(status.state) != ST_OFF || status.busy) fail($sformatf("CTRL reload while off moved the sequencer to %0d", status.state));
    end
    set_good(1'b0);

    // every image word, full strobes
    for (t = 0; t < TILES; t++) for (w = 0; w < IMAGE_WORDS; w++) image_write(t, w, rnd());
    check_image();

    // again from the last word down, back to back: a write that also lands in another word
    // is overwritten in one of the two orders but not in both
    for (t = TILES - 1; t >= 0; t--) begin
      for (w = IMAGE_WORDS - 1; w >= 0; w--) begin
        value = rnd();
        apb_access(1'b1, image_addr(t, w), value, 4'b1111, data, err, aborted,
                   t < TILES - 1 || w < IMAGE_WORDS - 1, t > 0 || w > 0);
        if (err || aborted) fail($sformatf("IMAGE tile %0d word %0d: a write gave PSLVERR %0d", t, w, err));
        shadow_set(t, w, value);
      end
    end
    check_image();

    // unmapped addresses and the unused words of each image window
    for (int k = 0; k < 24; k++) begin
      case (k % 4)
        0: addr = 12'h010 + 12'(4 * rnd_range(0, 251));
        1: addr = image_addr(rnd_range(0, TILES - 1), rnd_range(12, 15));
        2: addr = 12'h600 + 12'(4 * rnd_range(0, 383));
        default: addr = (k < 8) ? 12'h3FC : 12'hFFC;
      endcase
      addr = addr | 12'(rnd() % 4);
      apb_read(addr, data, 1'b1);
      apb_write(addr, rnd(), 4'(rnd()), 1'b1);
    end
    for (t = 0; t < TILES; t++) begin
      apb_read(image_addr(t, 12), data, 1'b1);
      apb_write(image_addr(t, 15), rnd(), 4'b1111, 1'b1);
    end
    apb_write(12'h400 + 12'h200, rnd(), 4'b1111, 1'b1);
    check_image();

    // strobed writes, some read back at once
    for (int k = 0; k < 80; k++) begin
      t = rnd_range(0, TILES - 1);
      w = rnd_range(0, IMAGE_WORDS - 1);
      value = rnd();
      strb = 4'(rnd());
      image_write(t, w, value, strb);
      if (rnd_pct(50)) begin
        apb_read(image_addr(t, w), data);
        if (data != shadow_word(t, w)) fail($sformatf("IMAGE tile %0d word %0d reads %h after strobes %b, expected %h", t, w, data, strb, shadow_word(t, w)));
      end
    end
    check_image();

    // back to back with PSEL held, pwr_req and pwr_good low
    apb_chain(64, 32'h0, 32'h0);
    check_image();

    // a write with no strobe set changes no byte of any image word
    for (t = 0; t < TILES; t++) begin
      for (w = 0; w < IMAGE_WORDS; w++) begin
        apb_access(1'b1, image_addr(t, w), ~shadow_word(t, w), 4'b0000, data, err, aborted,
                   t + w > 0, t < TILES - 1 || w < IMAGE_WORDS - 1);
        if (err || aborted) fail($sformatf("IMAGE tile %0d word %0d: a write with no strobe gave PSLVERR %0d", t, w, err));
      end
    end
    check_image();
    note($sformatf("longest APB access %0d pclk cycles", apb_max_cycles));
  endtask

  // power-up with reload: every tile takes its image (R3)

  task test_powerup();
    status_t status;
    logic [31:0] data;

    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();

    // pwr_req first: the sequencer waits for the rail
    set_req(1'b1);
    wait_clk(40);
    read_status(status);
    if (int'(status.state) != ST_WAIT_GOOD || !status.req || status.good || status.ack) begin
      fail($sformatf("STATUS while waiting for pwr_good: state %0d req %0d good %0d ack %0d", status.state, status.req, status.good, status.ack));
    end
    apb_read(ADDR_ID, data);
    wait_clk(rnd_range(0, 50));
    if (vif.pwr_ack) fail("pwr_ack rose without pwr_good");
    set_good(1'b1);
    watch_states(ST_WAIT_GOOD, ST_ON, "power-up");
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up");
    check_on_status();
    disrupt = 1'b0;
    note($sformatf("power-up took %0d edges from pwr_good", ack_rise_edge - good_rise_edge));
    check_image();
    run_traffic("first image", 48, 70, 70, 5, 5);

    // a second image with other widths, through a full power cycle
    set_req(1'b0);
    watch_states(ST_ON, ST_OFF, "power-down");
    wait_ack(1'b0, 400, "power-down");
    confirm_off();
    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    power_up(1'b0);
    run_traffic("second image", 48, 90, 60, 0, 10);

    // the same image again: the reload must give the same streams
    power_down();
    set_good(1'b0);
    wait_clk(20);
    power_up(1'b1);
    run_traffic("same image after a power cycle", 32, 100, 100, 0, 0);
  endtask

  // traffic in every width with stalls

  task configure_split_case();
    int perm [4];
    cfg_clear();
    // w0 enters tile 0 fused and crosses to tile 1, which splits each word in two
    cfg_width(0, PORT_W, 2);
    cfg_link_width(0, PORT_E, 2);
    cfg_link_width(1, PORT_E, 1);
    cfg_width(1, PORT_N, 1);
    cfg_width(2, PORT_N, 1);
    random_perm(perm, 1'b1);
    cfg_flow(0, PORT_W, PORT_E, perm);
    cfg_route(1, 4 * PORT_E + 0, 4 * PORT_W + 0);
    cfg_route(1, 4 * PORT_E + 1, 4 * PORT_W + 1);
    cfg_route(1, 4 * PORT_N + 2, 4 * PORT_W + 2);
    cfg_route(1, 4 * PORT_N + 3, 4 * PORT_W + 3);
    cfg_route(2, 4 * PORT_N + 0, 4 * PORT_W + 0);
    cfg_route(2, 4 * PORT_N + 1, 4 * PORT_W + 1);
  endtask

  task test_traffic();
    bit first;
    first = 1'b1;
    // one width everywhere, then random mixes with sparse and duplicate selects
    for (int round = 0; round < 5; round++) begin
      if (round < 4) cfg_paths(round, round >= 2, 1'b0, RETIME_DEPTH, 1'b0);
      else begin
        cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH, 1'b0);
        cfg_sparsify(12);
      end
      if (first) begin
        write_image();
        power_up(1'b0);
      end else if (round % 2 == 0) begin
        write_image();
        reload();
      end else begin
        power_down();
        write_image();
        power_up(1'b1);
      end
      first = 1'b0;
      run_traffic($sformatf("traffic round %0d", round), 32, 30 + 14 * round, 100 - 10 * round, 4 * round, 6 * round);
    end

    // a fused word split in two sub-channels with one of them stalled (R1)
    configure_split_case();
    write_image();
    reload();
    counts_clear();
    set_rates(100, 100, 0, 0);
    out_hold[1][1] = 1'b1;
    feed_all(60);
    wait_clk(400);
    if (out_count[1] != 0) fail("the stalled half of the split word moved");
    release_holds();
    drain("split word with one half stalled");
    if (out_count[1] != 60 || out_count[2] != 60) fail($sformatf("split word halves: %0d and %0d words, expected 60 each", out_count[1], out_count[2]));
  endtask

  // R4: loss of pwr_good in each sequencer state, pwr_req changed mid-sequence

  task lose_good(int settle, int state_after);
    set_good(1'b0);
    wait_edge(good_fall_edge + GOOD_LOSS_CLEAR);
    if (vif.pwr_ack) fail("pwr_ack still 1 after pwr_good was lost");
    confirm_off();
    wait_clk(settle);
    expect_state(state_after);
  endtask

  task test_power();
    longint t_on_good;
    longint t_on_req;
    longint start;
    status_t status;
    int polls;

    cfg_paths(4, 1'b1, 1'b0, 2);
    write_image();
    power_up(1'b0);
    set_rates(90, 80, 2, 2);
    feed_all(-1);
    wait_clk(300);

    // rail lost in ON with traffic in flight
    lose_good(20, ST_WAIT_GOOD);
    read_status(status);
    if (status.good || !status.req || status.ack) fail("STATUS after the loss of pwr_good");

    // back up, timing the whole sequence from pwr_good
    set_good(1'b1);
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up after pwr_good returned");
    t_on_good = ack_rise_edge - good_rise_edge;
    check_on_status();
    disrupt = 1'b0;
    wait_clk(200);

    // short states: pwr_good rises and falls again k cycles later
    lose_good(20, ST_WAIT_GOOD);
    for (int k = 0; k <= 20; k++) begin
      set_good(1'b1);
      wait_clk(k);
      lose_good(12, ST_WAIT_GOOD);
    end

    // in LOAD, found through STATUS
    set_good(1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (int'(status.state) != ST_LOAD && polls < 40);
    if (int'(status.state) != ST_LOAD || !status.busy) fail("STATUS never showed LOAD with the load busy");
    lose_good(12, ST_WAIT_GOOD);

    // late LOAD, OPEN and the first cycles of ON, timed from the calibrated sequence
    for (int k = 0; k <= 7; k++) begin
      set_good(1'b1);
      start = good_rise_edge;
      wait_edge(start + t_on_good - longint'(k));
      lose_good(12, ST_WAIT_GOOD);
    end

    // in ON, then pwr_good lost k cycles into a power-down (CLOSE and DOWN)
    for (int k = 0; k <= 14; k += (k < 4) ? 1 : 2) begin
      set_good(1'b1);
      wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up before a power-down");
      disrupt = 1'b0;
      wait_clk(rnd_range(20, 80));
      set_req(1'b0);
      wait_clk(k);
      set_good(1'b0);
      wait_edge(good_fall_edge + GOOD_LOSS_CLEAR);
      wait_ack(1'b0, 100, "power-down with pwr_good lost");
      confirm_off();
      expect_state(ST_OFF);
      // in OFF a loss of pwr_good changes nothing
      set_good(1'b1);
      wait_clk(rnd_range(0, 10));
      if (k == 0) begin
        set_good(1'b0);
        wait_clk(20);
        expect_state(ST_OFF);
        set_good(1'b1);
      end
      set_req(1'b1);
    end
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up after the CLOSE and DOWN sweep");
    t_on_req = ack_rise_edge - req_rise_edge;
    disrupt = 1'b0;
    wait_clk(200);

    // pwr_req withdrawn k cycles into a power-up, against the four-phase rule
    power_down();
    for (int k = 0; k <= 20; k++) begin
      set_req(1'b1);
      wait_clk(k);
      set_req(1'b0);
      wait_edge(req_fall_edge + 24);
      wait_ack(1'b0, 100, "withdrawn power-up");
      confirm_off();
      expect_state(ST_OFF);
    end
    set_req(1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (int'(status.state) != ST_LOAD && polls < 40);
    if (int'(status.state) != ST_LOAD) fail("STATUS never showed LOAD");
    set_req(1'b0);
    wait_edge(req_fall_edge + 24);
    wait_ack(1'b0, 100, "power-up withdrawn in LOAD");
    confirm_off();
    expect_state(ST_OFF);
    for (int k = 0; k <= 7; k++) begin
      set_req(1'b1);
      start = req_rise_edge;
      wait_edge(start + t_on_req - longint'(k));
      set_req(1'b0);
      wait_edge(req_fall_edge + 24);
      wait_ack(1'b0, 100, "late withdrawn power-up");
      confirm_off();
      expect_state(ST_OFF);
    end

    // pwr_req raised again k cycles into a power-down: acted on from OFF
    set_req(1'b1);
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up before the withdrawn power-downs");
    disrupt = 1'b0;
    for (int k = 0; k <= 12; k += (k < 3) ? 1 : k) begin
      wait_clk(rnd_range(20, 80));
      set_req(1'b0);
      wait_clk(k);
      set_req(1'b1);
      wait_ack(1'b0, 100, "power-down that was withdrawn");
      confirm_off();
      wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up from OFF after the withdrawn power-down");
      check_on_status();
      disrupt = 1'b0;
    end

    // the final epoch must be whole
    wait_clk(300);
    drain("traffic after the power sequence sweep");
  endtask

  // R5: partial words held in inbound stages, width changed, power-on

  task test_width();
    int accepted;
    int idle;
    logic [3:0] ready;
    int perm [4];

    // e0 enters tile 3 as four bytes and leaves on n3 as four bytes
    cfg_clear();
    random_perm(perm, 1'b1);
    cfg_width(3, PORT_E, 0);
    cfg_width(3, PORT_N, 0);
    cfg_flow(3, PORT_E, PORT_N, perm);
    write_image();
    power_up(1'b0);
    set_rates(100, 100, 0, 0);

    // fill lane 0 until the inbound stage stops taking words
    out_hold[3][0] = 1'b1;
    out_hold[3][2] = 1'b1;
    feed[8][0] = -1;
    idle = 0;
    for (int k = 0; k < 400 && idle < 40; k++) begin
      @(negedge vif.clk);
      ready = in_ready_of(8);
      idle = (pend[8][0] && !ready[0]) ? idle + 1 : 0;
    end
    if (idle < 40) fail("a stalled byte lane from e0 kept taking words");
    accepted = int'(in_count[8]);
    feed[8][0] = 0;
    wait_clk(5);
    // two words left in lane 0's stage, none in lane 1, one in lane 2, none in lane 3
    feed[8][2] = accepted - 1;
    feed[8][1] = 5;
    feed[8][3] = 7;
    wait_clk(200);
    if (in_count[8] != longint'(2 * accepted - 1 + 12)) begin
      fail($sformatf("inbound lanes took %0d words, expected %0d", in_count[8], 2 * accepted - 1 + 12));
    end
    note($sformatf("a stalled byte lane from e0 to n3 holds %0d words", accepted));

    // off with the words held, then fused in the image
    power_down();
    pend[8][0] = 1'b0;
    cfg_clear();
    cfg_width(3, PORT_E, 2);
    cfg_width(3, PORT_N, 2);
    random_perm(perm, 1'b0);
    cfg_flow(3, PORT_E, PORT_N, perm);
    write_image();
    power_up(1'b1);
    release_holds();
    counts_clear();
    run_traffic("fused stream after the width change", 40, 100, 100, 0, 0);
    if (out_count[3] != 40) fail($sformatf("n3 gave %0d fused words, expected 40", out_count[3]));

    // the same across the whole array: random fill, random new widths
    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    reload();
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) out_hold[c][s] = rnd_pct(60);
    set_rates(60, 100, 0, 0);
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) feed[c][s] = (feed_is_routed(c, s)) ? rnd_range(0, 12) : 0;
    wait_clk(300);
    power_down();
    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    power_up(1'b0);
    release_holds();
    run_traffic("whole array after width changes", 40, 80, 80, 2, 2);
  endtask

  function bit feed_is_routed(int c, int s);
    int e;
    e = in_epoch % 2;
    if (s >= subs_of(chan_width(e, c))) return 1'b0;
    return sub_routed(e, chan_tile(c), chan_port(c), s);
  endfunction

  // outbound words held at power-off are dropped

  task test_drop();
    int full;
    cfg_paths(4, 1'b0, 1'b0, 0);
    write_image();
    power_up(1'b0);
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) out_hold[c][s] = 1'b1;
    set_rates(100, 100, 0, 0);
    feed_all(-1);
    wait_clk(200);
    full = 0;
    for (int c = 0; c < CHANNELS; c++) if (out_valid_of(c) == 4'b1111) full++;
    if (full != CHANNELS) fail($sformatf("only %0d of 12 boundary outputs hold a word", full));
    feed_stop();

    // off with the outside ready held low: every waiting word must go
    power_down();
    if (any_out_valid()) fail("an outbound word is still valid after power-off");
    wait_clk(50);

    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    power_up(1'b1);
    release_holds();
    run_traffic("new stream after dropped outbound words", 40, 100, 70, 0, 4);

    // the same across a reload
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < 4; s++) out_hold[c][s] = 1'b1;
    feed_all(-1);
    wait_clk(200);
    feed_stop();
    cfg_paths(4, 1'b0, 1'b0, RETIME_DEPTH);
    write_image();
    fork
      reload();
      begin
        while (!quiet) @(negedge vif.clk);
        release_holds();
      end
    join
    run_traffic("new stream after a reload with words held", 40, 100, 100, 0, 0);
  endtask

  // image writes while the array runs change nothing until the next reload

  task test_image_running();
    int perm [4];
    logic [31:0] value;

    // w0 as four bytes with only lane 0 routed, to n0 lane 0; tile 0 turns its other flows
    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    cfg_width(0, PORT_W, 0);
    cfg_width(0, PORT_N, 0);
    for (int o = 0; o < 20; o++) cfg_unroute(0, o);
    cfg_route(0, 4 * PORT_N + 0, 4 * PORT_W + 0);
    random_perm(perm, 1'b0);
    cfg_flow(0, PORT_N, PORT_S, perm);
    random_perm(perm, 1'b0);
    cfg_flow(0, PORT_S, PORT_E, perm);
    random_perm(perm, 1'b0);
    cfg_flow(0, PORT_E, PORT_W, perm);
    write_image();
    power_up(1'b0);
    counts_clear();
    set_rates(80, 80, 2, 2);
    feed_all(200);
    feed[10][0] = 400;
    wait_clk(150);

    // the width of w0 changes to 32 bits in the image while lane 0 carries data
    img_next[0][0][2*PORT_W +: 2] = 2'd2;
    value = {img_next[0][3], img_next[0][2], img_next[0][1], img_next[0][0]};
    image_write(0, 0, value);
    if (in_count[10] == 0 || feed[10][0] == 0) fail("w0 lane 0 was not carrying data during the image write");
    // then every other word of the image
    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    check_image();
    drain("lane 0 of w0 while the image changed");
    if (out_count[0] != 400) fail($sformatf("n0 gave %0d of the 400 bytes of w0 lane 0", out_count[0]));

    // the new image takes effect at the reload
    reload();
    run_traffic("the image written while running, after the reload", 40, 90, 90, 2, 2);
  endtask

  // R7: traffic waiting at every edge stage across the isolation release

  task test_isolation();
    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    refresh_epoch();
    set_rates(100, 70, 0, 3);
    feed_all(-1);
    wait_clk(50);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < subs_of(chan_width(in_epoch % 2, c)); s++) begin
        if (feed_is_routed(c, s) && !pend[c][s]) fail($sformatf("%s sub-channel %0d has no word waiting", chan_name(c), s));
      end
    end
    power_up(1'b0);
    wait_clk(300);
    drain("words waiting across the power-up");

    // waiting across a reload, and across a power cycle, with sources that never pause
    feed_all(-1);
    set_rates(100, 100, 0, 0);
    wait_clk(100);
    reload();
    wait_clk(200);
    drain("words waiting across the reload");
    feed_all(-1);
    set_rates(100, 60, 0, 5);
    wait_clk(100);
    power_down();
    wait_clk(50);
    power_up(1'b1);
    wait_clk(200);
    drain("words waiting across a power cycle");

    // waiting across a lost rail
    feed_all(-1);
    wait_clk(100);
    lose_good(30, ST_WAIT_GOOD);
    set_good(1'b1);
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up after the rail returned");
    check_on_status();
    disrupt = 1'b0;
    wait_clk(200);
    drain("words waiting across a lost rail");
  endtask

  // R9: latency from boundary input to boundary output

  // every boundary channel loops back through its own tile
  task configure_loopback(int depth_base);
    int perm [4];
    int t;
    int p;
    int d;
    cfg_clear();
    random_perm(perm, 1'b1);
    for (int c = 0; c < CHANNELS; c++) begin
      t = chan_tile(c);
      p = chan_port(c);
      cfg_width(t, p, 2);
      cfg_flow(t, p, p, perm);
      d = (depth_base < 0) ? 0 : (c + depth_base) % 6;
      if (d == 5) d = 7;
      for (int b = 0; b < 4; b++) cfg_depth(t, 4 * p + b, d);
      lat_dst[c] = c;
      lat_expect[c][0] = 3 + ((d > RETIME_DEPTH) ? RETIME_DEPTH : d);
    end
  endtask

  task test_latency();
    int perm [4];
    configure_loopback(-1);
    write_image();
    power_up(1'b0);
    lat_check = 1'b1;
    set_rates(100, 100, 0, 0);

    // one word at a time into empty paths
    for (int c = 0; c < CHANNELS; c++) begin
      feed[c][0] = 1;
      wait_clk(12);
    end
    drain("single words, no retiming");
    // full-rate streams, every word three edges after it entered
    feed_all(64);
    drain("streams, no retiming");

    // one cycle of stall at the output delays every later word by exactly one cycle,
    // so a stream sent every cycle leaves with a single one-cycle gap
    lat_check = 1'b0;
    gap_chan = 5;
    gap_words = 0;
    gap_count = 0;
    gap_cycles = 0;
    feed[5][0] = 40;
    while (gap_words < 10) @(negedge vif.clk);
    out_hold[5][0] = 1'b1;
    @(negedge vif.clk);
    out_hold[5][0] = 1'b0;
    drain("stream with a one-cycle output stall");
    if (gap_words != 40 || gap_count != 1 || gap_cycles != 1) begin
      fail($sformatf("stream of 40 words with one stall cycle left with %0d gaps of %0d cycles in all", gap_count, gap_cycles));
    end
    gap_chan = -1;
    lat_check = 1'b1;

    // retiming depths 0 to 4, and 7 acting as the maximum
    lat_check = 1'b0;
    configure_loopback(0);
    write_image();
    reload();
    lat_check = 1'b1;
    feed_all(1);
    drain("single words with retiming");
    feed_all(50);
    drain("streams with retiming");

    // across tiles: two cycles a hop
    lat_check = 1'b0;
    for (int c = 0; c < CHANNELS; c++) lat_expect[c][0] = 0;
    cfg_clear();
    random_perm(perm, 1'b1);
    cfg_width(0, PORT_W, 2);
    cfg_link_width(0, PORT_E, 2);
    cfg_width(1, PORT_N, 2);
    cfg_flow(0, PORT_W, PORT_E, perm);
    cfg_flow(1, PORT_W, PORT_N, perm);
    cfg_width(0, PORT_N, 2);
    cfg_link_width(0, PORT_S, 2);
    cfg_width(4, PORT_N, 2);
    cfg_flow(0, PORT_N, PORT_S, perm);
    cfg_flow(4, PORT_S, PORT_N, perm);
    cfg_width(5, PORT_W, 2);
    cfg_width(4, PORT_W, 2);
    cfg_link_width(4, PORT_E, 2);
    cfg_link_width(5, PORT_E, 2);
    cfg_link_width(6, PORT_E, 2);
    cfg_width(7, PORT_E, 2);
    cfg_flow(4, PORT_W, PORT_E, perm);
    cfg_flow(5, PORT_W, PORT_E, perm);
    cfg_flow(6, PORT_W, PORT_E, perm);
    cfg_flow(7, PORT_W, PORT_E, perm);
    write_image();
    reload();
    for (int c = 0; c < CHANNELS; c++) lat_q[c][0].clear();
    lat_dst[10] = 1;
    lat_expect[1][0] = 5;
    lat_dst[0] = 4;
    lat_expect[4][0] = 5;
    lat_dst[11] = 9;
    lat_expect[9][0] = 9;
    lat_check = 1'b1;
    feed[10][0] = 1;
    feed[0][0] = 1;
    feed[11][0] = 1;
    drain("single words across tiles");
    feed[10][0] = 50;
    feed[0][0] = 50;
    feed[11][0] = 50;
    drain("streams across tiles");
    lat_check = 1'b0;
  endtask

  // image writes during a reload, and reloads through CTRL

  task test_reload();
    status_t status;
    logic [31:0] data;
    logic [31:0] previous_value;
    int polls;
    int t;
    int w;

    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    power_up(1'b0);
    set_rates(90, 90, 2, 2);
    feed_all(-1);
    wait_clk(200);

    // writes while the ring load runs are refused, reads give the image
    disrupt = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    read_status(status);
    if (int'(status.state) == ST_ON) fail("CTRL reload request did not leave ON");
    wait_clk(12);
    confirm_off();
    polls = 0;
    while (!(int'(status.state) == ST_LOAD && status.busy) && polls < 40) begin
      read_status(status);
      polls++;
    end
    if (!(int'(status.state) == ST_LOAD && status.busy)) fail("STATUS never showed the load running");
    for (int k = 0; k < 3; k++) begin
      t = rnd_range(0, TILES - 1);
      w = rnd_range(0, IMAGE_WORDS - 1);
      previous_value = shadow_word(t, w);
      apb_write(image_addr(t, w), ~previous_value, (k == 0) ? 4'b1111 : 4'(rnd() | 1), 1'b1);
      apb_read(image_addr(t, w), data);
      if (data != previous_value) fail($sformatf("IMAGE tile %0d word %0d reads %h during the load, expected %h", t, w, data, previous_value));
    end
    // a second request while the reload runs is ignored
    apb_write(ADDR_CTRL, 32'h1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((int'(status.state) != ST_ON || status.busy) && polls < 200);
    check_on_status();
    disrupt = 1'b0;
    for (int k = 0; k < 4; k++) begin
      read_status(status);
      if (int'(status.state) != ST_ON) fail("a CTRL request during the reload started a second one");
    end
    wait_clk(200);
    drain("traffic after the reload with refused writes");
    check_image();

    // CTRL written with bit 0 clear asks for nothing
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    for (int k = 0; k < 3; k++) begin
      read_status(status);
      if (int'(status.state) != ST_ON) fail("CTRL written with bit 0 clear started a reload");
    end

    // new PE settings written in ON, loaded by CTRL
    feed_all(-1);
    for (int tile = 0; tile < TILES; tile++) cfg_random_pe(tile);
    write_image();
    wait_clk(100);
    reload();
    wait_clk(300);
    drain("traffic after the reload of a new image");
    // pwr_req lowered during a reload, which pwr_ack = 1 allows: the sequencer ends in OFF
    feed_all(-1);
    wait_clk(100);
    disrupt = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (int'(status.state) != ST_LOAD && polls < 40);
    if (int'(status.state) != ST_LOAD) fail("STATUS never showed LOAD in the reload");
    if (!vif.pwr_ack) fail("pwr_ack fell during a reload");
    set_req(1'b0);
    wait_ack(1'b0, 400, "power-down during a reload");
    confirm_off();
    expect_state(ST_OFF);
    power_up(1'b1);
    wait_clk(200);
    drain("traffic after a power-down during a reload");

    for (int k = 0; k < 1; k++) begin
      cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH, 1'b0);
      cfg_sparsify(6);
      write_image();
      reload();
      run_traffic($sformatf("reload %0d", k), 30, 100, 80, 0, 3);
    end
  endtask

  // resets alone, together, from a random start and in each cycle of an APB transfer

  task access_after_reset(bit now);
    logic [31:0] data;
    apb_read(ADDR_ID, data, 1'b0, now);
    if (data != ID_VALUE) fail($sformatf("ID reads %h in the first access after a reset", data));
  endtask

  // a word on every boundary input sub-channel in the first clk cycle after a reset ends
  longint first_count [CHANNELS][4];

  task offer_first_words();
    int code;
    logic [3:0] mask;
    for (int c = 0; c < CHANNELS; c++) begin
      code = chan_width(in_epoch % 2, c);
      for (int s = 0; s < 4; s++) first_count[c][s] = in_sub_count[c][s];
      for (int s = 0; s < subs_of(code); s++) begin
        mask = sub_lanes(code, s);
        if (!pend[c][s]) begin
          pend[c][s] = 1'b1;
          pend_word[c][s] = rnd();
        end
        in_valid[c] = in_valid[c] | mask;
        in_data[c] = (in_data[c] & ~lane_bits(mask)) | (pend_word[c][s] & lane_bits(mask));
      end
      drive_channel(c);
    end
  endtask

  // each of those words is taken once the array is on, none before
  task check_first_words(string what, bit array_was_on);
    int code;
    int waited;
    bit missing;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 4; s++) begin
        if (!array_was_on && in_sub_count[c][s] != first_count[c][s]) begin
          fail($sformatf("%s: %s sub-channel %0d took a word before the array was on", what, chan_name(c), s));
        end
      end
    end
    waited = 0;
    do begin
      @(negedge vif.clk);
      waited++;
      missing = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        code = chan_width(in_epoch % 2, c);
        for (int s = 0; s < subs_of(code); s++) if (in_sub_count[c][s] == first_count[c][s]) missing = 1'b1;
      end
    end while (missing && waited < 8);
    for (int c = 0; c < CHANNELS; c++) begin
      code = chan_width(in_epoch % 2, c);
      for (int s = 0; s < subs_of(code); s++) begin
        if (in_sub_count[c][s] == first_count[c][s]) begin
          fail($sformatf("%s: the word offered on %s sub-channel %0d in the first cycle after the reset was not taken", what, chan_name(c), s));
        end
      end
    end
  endtask

  // One reset at its minimum length, rst_n, presetn or both, at a random cycle of a power-up,
  // a reload, a power-down or an APB access with the array on. The domain that was reset
  // starts again from its reset state, the other carries on, and an access in the first
  // cycle after the reset completes.
  task reset_at_random_point();
    int activity;
    int kind;
    int t;
    int w;
    int polls;
    bit hit_clk;
    bit hit_pclk;
    bit write;
    bit err;
    bit aborted;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    status_t status;
    string what;

    activity = rnd_range(0, 3);
    kind = rnd_range(0, 2);
    hit_clk = kind != 1;
    hit_pclk = kind != 0;
    case (kind)
      0: what = "rst_n";
      1: what = "presetn";
      default: what = "rst_n and presetn";
    endcase
    case (activity)
      0: what = {what, " in a power-up"};
      1: what = {what, " in a reload"};
      2: what = {what, " in a power-down"};
      default: what = {what, " in an APB access"};
    endcase
    if (activity == 0 && vif.pwr_req) power_down();
    if (activity != 0 && !vif.pwr_req) power_up(1'b0);

    t = rnd_range(0, TILES - 1);
    w = rnd_range(0, IMAGE_WORDS - 1);
    old_value = shadow_word(t, w);
    new_value = rnd();
    write = rnd_pct(50);
    aborted = 1'b0;
    case (activity)
      0: begin
        set_req(1'b1);
        wait_clk(rnd_range(0, MIN_POWER_UP + 20));
      end
      1: begin
        disrupt = 1'b1;
        apb_write(ADDR_CTRL, 32'h1);
        wait_clk(rnd_range(0, MIN_POWER_UP + 20));
      end
      2: begin
        set_req(1'b0);
        wait_clk(rnd_range(0, 16));
      end
      default: ;
    endcase
    fork
      if (activity == 3) apb_access(write, image_addr(t, w), new_value, 4'b1111, rdata, err, aborted);
      begin
        if (activity == 3) begin
          while (!apb_started) @(negedge vif.clk);
          wait_clk(rnd_range(0, 60));
        end
        fork
          if (hit_clk) pulse_rst_n(4);
          if (hit_pclk) pulse_presetn(4);
        join
      end
    join
    access_after_reset(1'b1);

    // the access itself: abandoned only by presetn, and a write lands whole or not at all
    if (activity == 3) begin
      if (aborted && !hit_pclk) fail($sformatf("%s: the access was abandoned without presetn", what));
      if (!aborted && !write && rdata != old_value && !(hit_clk && rdata == 32'h0)) begin
        fail($sformatf("%s: the read gave %h, expected %h", what, rdata, old_value));
      end
      apb_read(image_addr(t, w), data);
      if (write) begin
        if (hit_clk ? (data != 32'h0 && data != new_value) : aborted ? (data != old_value && data != new_value) : data != new_value) begin
          fail($sformatf("%s: the image word reads %h after a write of %h over %h", what, data, new_value, old_value));
        end
      end else if (data != (hit_clk ? 32'h0 : old_value)) begin
        fail($sformatf("%s: the image word reads %h after a read, expected %h", what, data, hit_clk ? 32'h0 : old_value));
      end
      shadow_set(t, w, data);
    end

    if (hit_clk) begin
      // a power-up from the cleared state, or OFF after a power-down
      apb_read(ADDR_VERIFY, data);
      if (data != 32'h0) fail($sformatf("%s: VERIFY reads %h after rst_n", what, data));
      check_image_sample(4);
      if (vif.pwr_req) begin
        wait_ack(1'b1, 4 * MIN_POWER_UP, what);
        check_on_status();
        disrupt = 1'b0;
      end else begin
        expect_state(ST_OFF);
      end
    end else begin
      // the array goes on as if nothing had happened
      case (activity)
        0: begin
          wait_ack(1'b1, 4 * MIN_POWER_UP, what);
          check_on_status();
          disrupt = 1'b0;
        end
        1: begin
          if (!vif.pwr_ack) fail($sformatf("%s: pwr_ack fell", what));
          polls = 0;
          do begin
            read_status(status);
            polls++;
          end while ((int'(status.state) != ST_ON || status.busy) && polls < 200);
          check_on_status();
          disrupt = 1'b0;
        end
        2: begin
          wait_ack(1'b0, 400, what);
          confirm_off();
          expect_state(ST_OFF);
        end
        default: begin
          if (!vif.pwr_ack) fail($sformatf("%s: pwr_ack fell", what));
        end
      endcase
    end
    note($sformatf("%s: the array recovered", what));
  endtask

  // with every input offering and every output taking, every inbound ready is still 1 in the
  // last cycle before the synchronized rst_n, so the check from the next cycle on has a fall to see
  task check_ready_before_reset(string what);
    for (int c = 0; c < CHANNELS; c++) begin
      if (ready_before_reset[c] !== 4'b1111) begin
        fail($sformatf("%s: %s in_ready %b in the last cycle before the synchronized rst_n, expected 1111", what, chan_name(c), ready_before_reset[c]));
      end
    end
  endtask

  task restore_array();
    status_t status;
    // pwr_req stayed 1, so the sequencer comes up on its own with the cleared image
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up after rst_n");
    check_on_status();
    check_image_sample(8);
    write_image();
    reload();
  endtask

  task test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit err;
    bit aborted;
    longint length_clk;
    int length_pclk;
    int t;
    int w;
    longint done_edge;
    bit saw_ready;
    longint first_in;
    longint first_edge;

    // twelve fused paths with no PE keep the image short to rewrite after each rst_n
    cfg_paths(2, 1'b0, 1'b1, 0);
    write_image();
    power_up(1'b0);
    set_rates(90, 90, 2, 2);
    feed_all(-1);
    wait_clk(rnd_range(100, 400));

    // rst_n alone, minimum length, in mid-traffic; in the first cycle after, an APB access and
    // a word on every boundary input, held until the array is on again
    pulse_rst_n(4);
    offer_first_words();
    access_after_reset(1'b1);
    check_image_sample(8);
    wait_ack(1'b1, 4 * MIN_POWER_UP, "power-up after rst_n");
    check_first_words("rst_n alone", 1'b0);
    restore_array();
    feed_all(-1);
    set_rates(100, 100, 0, 0);
    wait_clk(200);

    // rst_n alone at its minimum with every input offering in every cycle and every output
    // taking, falling and rising late in a clk cycle. The words taken at the two edges before
    // the synchronized reset are dropped with the stages, and none is taken after them.
    wait_clk(rnd_range(0, 40));
    #(0.45 * clk_period);
    hold_rst_n();
    repeat (4) @(negedge vif.clk);
    #(0.45 * clk_period);
    release_rst_n();
    check_ready_before_reset("rst_n alone with every input offering");
    restore_array();
    feed_all(-1);
    wait_clk(200);

    // presetn alone in mid-access, minimum length: the array keeps running
    t = rnd_range(0, TILES - 1);
    w = rnd_range(0, IMAGE_WORDS - 1);
    new_value = rnd();
    old_value = shadow_word(t, w);
    fork
      apb_access(1'b1, image_addr(t, w), new_value, 4'b1111, rdata, err, aborted);
      begin
        while (!apb_started) @(negedge vif.clk);
        repeat (2) @(negedge vif.pclk);
        pulse_presetn(4);
      end
      begin
        // every boundary input takes a word in every clk cycle from the fall of presetn
        // to the first cycle after it rises
        while (vif.presetn) @(negedge vif.clk);
        first_in = in_total;
        first_edge = edge_count;
        while (!vif.presetn) @(negedge vif.clk);
        @(negedge vif.clk);
        if (in_total - first_in != longint'(CHANNELS) * (edge_count - first_edge)) begin
          fail($sformatf("presetn alone: the boundary inputs took %0d words in %0d cycles, expected %0d a cycle",
                         in_total - first_in, edge_count - first_edge, CHANNELS));
        end
      end
    join
    apb_read(image_addr(t, w), data, 1'b0, 1'b1);
    if (data != old_value && data != new_value) fail($sformatf("image word after presetn cut a write: %h, expected %h or %h", data, old_value, new_value));
    shadow_set(t, w, data);
    check_image_sample(12);
    if (!vif.pwr_ack) fail("presetn alone took the array down");
    wait_clk(200);
    drain("traffic across presetn alone");

    // a long rst_n: an access that meets it waits, then runs on the reset state
    feed_all(-1);
    wait_clk(100);
    saw_ready = 1'b0;
    fork
      pulse_rst_n(120);
      begin
        wait_clk(10);
        fork
          apb_read(image_addr(0, 0), data);
          begin
            while (!vif.rst_n) begin
              @(posedge vif.pclk);
              if (!vif.rst_n && vif.apb_psel && vif.apb_penable && vif.apb_pready) saw_ready = 1'b1;
            end
          end
        join
      end
    join
    if (saw_ready) fail("an APB access completed while rst_n was low");
    check_ready_before_reset("a long rst_n");
    if (data != 32'h0) fail($sformatf("image read across rst_n gave %h, not the reset state", data));
    restore_array();

    // both together from a random start: mid-traffic and mid-access
    feed_all(-1);
    wait_clk(rnd_range(1, 600));
    t = rnd_range(0, TILES - 1);
    w = rnd_range(0, IMAGE_WORDS - 1);
    new_value = rnd();
    fork
      apb_access(1'b1, image_addr(t, w), new_value, 4'b1111, rdata, err, aborted);
      begin
        wait_clk(rnd_range(0, 40));
        fork
          pulse_rst_n(4);
          pulse_presetn(4);
        join
      end
    join
    access_after_reset(1'b1);
    // rst_n cleared the image; the cut write may have landed after that
    apb_read(image_addr(t, w), data);
    if (data != 32'h0 && data != new_value) fail($sformatf("write cut by both resets left %h", data));
    shadow_set(t, w, data);
    check_image_sample(8);
    restore_array();
    feed_all(-1);
    wait_clk(200);
    drain("traffic after both resets");

    // both together in the middle of a power-up
    power_down();
    set_req(1'b1);
    wait_clk(rnd_range(20, 600));
    fork
      pulse_rst_n(4);
      pulse_presetn(4);
    join
    access_after_reset(1'b1);
    restore_array();
    run_traffic("traffic after resets during a power-up", 24, 100, 100, 0, 0);

    // each cycle of an APB write, with the array off so that rst_n costs no power-up
    power_down();
    t = 2;
    w = 5;
    image_write(t, w, 32'h1234_5678);
    apb_access(1'b1, image_addr(t, w), 32'h1357_9BDF, 4'b1111, rdata, err, aborted);
    shadow_set(t, w, 32'h1357_9BDF);
    length_clk = apb_done_edge - apb_start_edge;
    note($sformatf("an APB write spans %0d clk edges", length_clk));
    for (int k = 0; k <= int'(length_clk) + 4; k++) begin
      old_value = rnd();
      new_value = rnd();
      fork
        apb_access(1'b1, image_addr(t, w), new_value, 4'b1111, rdata, err, aborted);
        begin
          while (!apb_started) @(negedge vif.clk);
          repeat (k) @(negedge vif.clk);
          pulse_rst_n(4);
        end
      join
      done_edge = apb_done_edge;
      if (err || aborted) fail($sformatf("write cut by rst_n at edge %0d ended with PSLVERR %0d", k, err));
      apb_read(image_addr(t, w), data, 1'b0, 1'b1);
      if (data != 32'h0 && data != new_value) fail($sformatf("write cut by rst_n at edge %0d left %h", k, data));
      if (done_edge < rst_fall_edge && data != 32'h0) fail($sformatf("write done before rst_n at edge %0d survived the reset", k));
      shadow_set(t, w, data);
      // the read side of the same crossing
      image_write(t, w, old_value);
      fork
        apb_access(1'b0, image_addr(t, w), '0, 4'b0000, rdata, err, aborted);
        begin
          while (!apb_started) @(negedge vif.clk);
          repeat (k) @(negedge vif.clk);
          pulse_rst_n(4);
        end
      join
      if (err || aborted) fail($sformatf("read cut by rst_n at edge %0d ended with PSLVERR %0d", k, err));
      if (rdata != old_value && rdata != 32'h0) fail($sformatf("read cut by rst_n at edge %0d gave %h", k, rdata));
      if (apb_done_edge < rst_fall_edge && rdata != old_value) fail($sformatf("read done before rst_n at edge %0d gave %h", k, rdata));
    end
    check_image_sample(8);

    // each pclk cycle of an APB write and read cut by presetn
    length_pclk = int'(length_clk / 10) + 2;
    for (int k = 0; k <= length_pclk + 1; k++) begin
      old_value = rnd();
      new_value = rnd();
      image_write(t, w, old_value);
      fork
        apb_access(1'b1, image_addr(t, w), new_value, 4'b1111, rdata, err, aborted);
        begin
          while (!apb_started) @(negedge vif.clk);
          repeat (k) @(negedge vif.pclk);
          pulse_presetn(4);
        end
      join
      apb_read(image_addr(t, w), data, 1'b0, 1'b1);
      if (!aborted && data != new_value) fail($sformatf("write completed before presetn at cycle %0d but reads %h", k, data));
      if (data != old_value && data != new_value) fail($sformatf("write cut by presetn at cycle %0d left %h", k, data));
      shadow_set(t, w, data);
      fork
        apb_access(1'b0, image_addr(t, w), '0, 4'b0000, rdata, err, aborted);
        begin
          while (!apb_started) @(negedge vif.clk);
          repeat (k) @(negedge vif.pclk);
          pulse_presetn(4);
        end
      join
      if (!aborted && rdata != data) fail($sformatf("read completed before presetn at cycle %0d gave %h", k, rdata));
      access_after_reset(1'b1);
    end
    check_image_sample(8);

    // A write waits in rst_n, presetn cuts it, and rst_n ends in each clk cycle around the
    // fall of its request: before, the write is carried out; after, it is abandoned. With
    // PSEL low the bus carries a write to another word, which must never take effect.
    for (int k = 0; k <= 14; k++) begin
      new_value = rnd() | 32'h1;
      decoy_addr = image_addr(t, (w + 1 + k % (IMAGE_WORDS - 1)) % IMAGE_WORDS);
      decoy_data = rnd() | 32'h1;
      @(negedge vif.clk);
      hold_rst_n();
      wait_clk(4);
      decoy = 1'b1;
      fork
        apb_access(1'b1, image_addr(t, w), new_value, 4'b1111, rdata, err, aborted);
        begin
          while (!apb_started) @(negedge vif.clk);
          @(negedge vif.pclk);
          pulse_presetn(4);
        end
        begin
          while (vif.presetn) @(negedge vif.clk);
          repeat (16 + k) @(negedge vif.clk);
          release_rst_n();
        end
      join
      decoy = 1'b0;
      if (!aborted) fail($sformatf("a write held in rst_n completed across presetn (rst_n end %0d)", k));
      apb_read(image_addr(t, w), data, 1'b0, 1'b1);
      if (data != 32'h0 && data != new_value) fail($sformatf("write cut by presetn in rst_n (end %0d) left %h", k, data));
      shadow_set(t, w, data);
      apb_read(decoy_addr, data);
      if (data != 32'h0) fail($sformatf("a write driven with PSEL low took effect at %h (rst_n end %0d)", decoy_addr, k));
      shadow_set(t, int'(decoy_addr[5:2]), data);
    end

    // one reset at its minimum length at a random point of each sequence
    for (int k = 0; k < 5; k++) reset_at_random_point();
    if (vif.pwr_req) power_down();

    // and the array still comes up and carries traffic
    cfg_paths(4, 1'b1, 1'b0, RETIME_DEPTH);
    write_image();
    power_up(1'b0);
    run_traffic("traffic after the reset sweep", 24, 90, 90, 0, 0);
  endtask

  // workload: every channel fused, every PE busy, all boundary channels at full rate

  task configure_stressmark();
    int perm [4];
    random_perm(perm, 1'b1);
    cfg_clear();
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 4; p++) cfg_width(t, p, 2);
      cfg_flow(t, PORT_N, PORT_PE, perm);
      cfg_flow(t, PORT_PE, PORT_S, perm);
      cfg_flow(t, PORT_S, PORT_N, perm);
      cfg_flow(t, PORT_W, PORT_E, perm);
      cfg_flow(t, PORT_E, PORT_W, perm);
      cfg_pe(t, 1'b0, 1'b1, 15, rnd_range(1, 255), 16'(rnd()), 16'(rnd()));
    end
  endtask

  task test_workload();
    longint start_edge;
    longint start_words;
    longint window;
    int ready_channels;
    real figure;

    configure_stressmark();
    write_image();
    power_up(1'b0);
    set_rates(100, 100, 0, 0);
    feed_all(-1);

    // wait until every boundary output streams, then measure
    ready_channels = 0;
    while (ready_channels < CHANNELS) begin
      @(negedge vif.clk);
      ready_channels = 0;
      for (int c = 0; c < CHANNELS; c++) if (out_count[c] > 0) ready_channels++;
    end
    wait_clk(50);
    start_edge = edge_count;
    start_words = out_total;
    $display("FIGURE stressmark_start_ns %0.3f", $realtime);
    window = 3000;
    wait_edge(start_edge + window);
    $display("FIGURE stressmark_end_ns %0.3f", $realtime);
    figure = real'(out_total - start_words) / real'(edge_count - start_edge);
    $display("FIGURE boundary_words_per_cycle %0.2f", figure);
    if (figure < 12.0) note("the boundary outputs did not all run every cycle");
    drain("stressmark");
  endtask

  // run control

  task finish_run();
    if (run_done) return;
    run_done = 1'b1;
    note($sformatf("%0d words in, %0d words out, %0d errors", in_total, out_total, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // construction and the test sequence

  function new(virtual cluster_bench_if bench_if);
    vif = bench_if;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    prng = prng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (prng == 0) prng = 64'h1;
    for (int t = 0; t < TILES; t++) begin
      tile_m[t] = new();
      for (int e = 0; e < 3; e++) cfg_dec[e][t] = new();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 4; s++) begin
        lat_q[c][s] = new();
        for (int e = 0; e < 2; e++) exp_q[e][c][s] = new();
      end
    end
    traffic_clear();
    for (int e = 0; e < 3; e++) begin
      for (int t = 0; t < TILES; t++) for (int b = 0; b < CFG_BYTES; b++) cfg_ep[e][t][b] = 8'h00;
      decode(e);
    end
    shadow_clear();
    model_reset();
  endfunction

  task run();
    fork
      forever begin
        @(negedge vif.clk);
        drive();
      end
      forever begin
        @(posedge vif.clk);
        sample();
      end
    join_none
    note($sformatf("test %s seed %0d", test_name, seed));
    reset_both();
    case (test_name)
      "smoke": test_smoke();
      "powerup": test_powerup();
      "traffic": test_traffic();
      "power": test_power();
      "width": test_width();
      "drop": test_drop();
      "image": test_image_running();
      "isolation": test_isolation();
      "latency": test_latency();
      "reload": test_reload();
      "resets": test_resets();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    finish_run();
  endtask

endclass

module cluster_tb;

  localparam real WATCHDOG_NS = 150000.0;

  cluster_bench_if bench_if ();
  cluster_bench bench;

  wire [39:0] scan_out;

  cluster dut (
    .clk(bench_if.clk),
    .rst_n(bench_if.rst_n),
    .pclk(bench_if.pclk),
    .presetn(bench_if.presetn),
    .apb_psel(bench_if.apb_psel),
    .apb_penable(bench_if.apb_penable),
    .apb_pwrite(bench_if.apb_pwrite),
    .apb_paddr(bench_if.apb_paddr),
    .apb_pwdata(bench_if.apb_pwdata),
    .apb_pstrb(bench_if.apb_pstrb),
    .apb_pprot(bench_if.apb_pprot),
    .apb_prdata(bench_if.apb_prdata),
    .apb_pready(bench_if.apb_pready),
    .apb_pslverr(bench_if.apb_pslverr),
    .pwr_req(bench_if.pwr_req),
    .pwr_good(bench_if.pwr_good),
    .pwr_ack(bench_if.pwr_ack),
    .ch_n_in_data(bench_if.ch_n_in_data_pin),
    .ch_n_in_valid(bench_if.ch_n_in_valid_pin),
    .ch_n_in_ready(bench_if.ch_n_in_ready),
    .ch_n_out_data(bench_if.ch_n_out_data),
    .ch_n_out_valid(bench_if.ch_n_out_valid),
    .ch_n_out_ready(bench_if.ch_n_out_ready_pin),
    .ch_s_in_data(bench_if.ch_s_in_data_pin),
    .ch_s_in_valid(bench_if.ch_s_in_valid_pin),
    .ch_s_in_ready(bench_if.ch_s_in_ready),
    .ch_s_out_data(bench_if.ch_s_out_data),
    .ch_s_out_valid(bench_if.ch_s_out_valid),
    .ch_s_out_ready(bench_if.ch_s_out_ready_pin),
    .ch_e_in_data(bench_if.ch_e_in_data_pin),
    .ch_e_in_valid(bench_if.ch_e_in_valid_pin),
    .ch_e_in_ready(bench_if.ch_e_in_ready),
    .ch_e_out_data(bench_if.ch_e_out_data),
    .ch_e_out_valid(bench_if.ch_e_out_valid),
    .ch_e_out_ready(bench_if.ch_e_out_ready_pin),
    .ch_w_in_data(bench_if.ch_w_in_data_pin),
    .ch_w_in_valid(bench_if.ch_w_in_valid_pin),
    .ch_w_in_ready(bench_if.ch_w_in_ready),
    .ch_w_out_data(bench_if.ch_w_out_data),
    .ch_w_out_valid(bench_if.ch_w_out_valid),
    .ch_w_out_ready(bench_if.ch_w_out_ready_pin),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out)
  );

  // clk takes its period from the run, pclk runs at 10 ns with a seed-dependent
  // phase that never meets a clk edge
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever #(period / 2.0) bench_if.clk = ~bench_if.clk;
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.13 + 0.07 * real'(phase_seed % 11));
    forever #5.0 bench_if.pclk = ~bench_if.pclk;
  end

  initial begin
    bench = new(bench_if);
    bench.run();
  end

  // A netlist starts in a random state, and a tile's reset pipeline keeps its
  // random start until the tile clock first runs, so the tiles' RTL
  // assertions stay off until the first power-up has finished.
  initial begin
    $assertoff;
    wait (bench_if.rst_n);
    wait (bench_if.pwr_ack);
    $asserton;
  end

  initial begin
    #(WATCHDOG_NS);
    bench.fail("watchdog: the run did not finish");
    bench.finish_run();
  end

endmodule
