package puffin_model_pkg;

  // the tile's default, which the cluster also uses
  localparam int RETIME_DEPTH = 4;

  localparam int LANES = 4;
  localparam int PORTS = 5;
  localparam int XBAR_LANES = 20;
  localparam int CFG_BYTES = 48;
  localparam int PE_PORT = 4;

  typedef logic [7:0] cfg_bytes_t [CFG_BYTES];

  // sub-channels of a width code
  function automatic int sub_base(logic [1:0] code, int lane);
    case (code)
      2'd0: return lane;
      2'd1: return lane & 2;
      default: return 0;
    endcase
  endfunction

  function automatic logic [3:0] sub_mask(logic [1:0] code, int lane);
    case (code)
      2'd0: return 4'b0001 << lane;
      2'd1: return (lane < 2) ? 4'b0011 : 4'b1100;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic int sub_count(logic [1:0] code);
    case (code)
      2'd0: return 4;
      2'd1: return 2;
      default: return 1;
    endcase
  endfunction

  // k-th sub-channel of a code as its lowest lane
  function automatic int sub_lowest(logic [1:0] code, int k);
    case (code)
      2'd0: return k;
      2'd1: return 2 * k;
      default: return 0;
    endcase
  endfunction

  function automatic longint wrap_signed(longint value, int bits);
    longint shifted;
    shifted = value <<< (64 - bits);
    return shifted >>> (64 - bits);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // result component from an accumulator value: rounding, arithmetic shift, saturation
  function automatic longint pe_scale(longint accumulator, int shift, int bits, output bit saturated);
    longint rounded;
    longint result;
    rounded = accumulator;
    if (shift > 0)
      rounded = accumulator + (longint'(1) <<< (shift - 1));
    rounded = rounded >>> shift;
    result = saturate(rounded, bits);
    saturated = (result != rounded);
    return result;
  endfunction

  // configuration image as written to the ring
  class tile_image;
    logic [7:0] bytes [CFG_BYTES];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (bytes[k])
        bytes[k] = 8'h00;
    endfunction

    function void set_width(int port, logic [1:0] code);
      bytes[0][2*port +: 2] = code;
    endfunction

    function void set_pe(bit split, bit running, int shift, int length);
      bytes[1][0] = split;
      bytes[1][1] = running;
      bytes[1][6:2] = shift[4:0];
      bytes[2] = length[7:0];
    endfunction

    function void set_coef(logic [15:0] real_part, logic [15:0] imag_part);
      bytes[3] = real_part[7:0];
      bytes[4] = real_part[15:8];
      bytes[5] = imag_part[7:0];
      bytes[6] = imag_part[15:8];
    endfunction

    function void set_select(int out_lane, int value);
      bytes[7 + out_lane][4:0] = value[4:0];
    endfunction

    function void route(int out_lane, int in_lane);
      set_select(out_lane, in_lane + 1);
    endfunction

    function void set_depth(int out_lane, int depth);
      bytes[27 + out_lane][2:0] = depth[2:0];
    endfunction

    function void copy(tile_image other);
      foreach (bytes[k])
        bytes[k] = other.bytes[k];
    endfunction
  endclass

  // active configuration as the datapath sees it
  class tile_config;
    int max_depth;
    logic [1:0] width [4];
    bit split;
    bit running;
    int shift;
    int length;
    logic [15:0] coef_real;
    logic [15:0] coef_imag;
    int select_value [XBAR_LANES];
    int source [XBAR_LANES];
    int depth_field [XBAR_LANES];
    bit routed [XBAR_LANES];

    function new(int depth_limit = RETIME_DEPTH);
      cfg_bytes_t zero;
      max_depth = depth_limit;
      foreach (zero[k])
        zero[k] = 8'h00;
      decode(zero);
    endfunction

    function void decode(cfg_bytes_t image);
      int lane;
      for (int p = 0; p < 4; p++)
        width[p] = image[0][2*p +: 2];
      split = image[1][0];
      running = image[1][1];
      shift = int'(image[1][6:2]);
      length = (image[2] == 8'd0) ? 256 : int'(image[2]);
      coef_real = {image[4], image[3]};
      coef_imag = {image[6], image[5]};
      foreach (routed[k]) begin
        routed[k] = 1'b0;
        source[k] = -1;
      end

      // the lowest output lane wins an input lane that several select
      for (int o = 0; o < XBAR_LANES; o++) begin
        select_value[o] = int'(image[7 + o][4:0]);
        depth_field[o] = int'(image[27 + o][2:0]);
        if (select_value[o] >= 1 && select_value[o] <= XBAR_LANES) begin
          lane = select_value[o] - 1;
          if (!routed[lane]) begin
            routed[lane] = 1'b1;
            source[o] = lane;
          end
        end
      end
    endfunction

    function logic [1:0] port_code(int port);
      if (port == PE_PORT)
        return split ? 2'd1 : 2'd2;
      return width[port];
    endfunction

    function logic [3:0] port_sub_mask(int port, int lane);
      return sub_mask(port_code(port), lane);
    endfunction

    function int port_sub_base(int port, int lane);
      return sub_base(port_code(port), lane);
    endfunction

    function bit lane_used(int out_lane);
      return source[out_lane] >= 0;
    endfunction

    // an output sub-channel, named by its port and lowest lane
    function bit sub_active(int port, int base);
      logic [3:0] mask;
      mask = port_sub_mask(port, base);
      for (int b = 0; b < LANES; b++)
        if (mask[b] && lane_used(4*port + b))
          return 1'b1;
      return 1'b0;
    endfunction

    function int sub_depth(int port, int base);
      return (depth_field[4*port + base] > max_depth) ? max_depth : depth_field[4*port + base];
    endfunction

    // an input sub-channel of a neighbor channel, or a PE result half
    function bit sub_routed(int port, int base);
      logic [3:0] mask;
      mask = port_sub_mask(port, base);
      for (int b = 0; b < LANES; b++)
        if (mask[b] && routed[4*port + b])
          return 1'b1;
      return 1'b0;
    endfunction

    function logic [3:0] routed_mask(int port);
      logic [3:0] mask;
      for (int b = 0; b < LANES; b++)
        mask[b] = routed[4*port + b];
      return mask;
    endfunction

    function logic [3:0] used_mask(int port);
      logic [3:0] mask;
      for (int b = 0; b < LANES; b++)
        mask[b] = lane_used(4*port + b);
      return mask;
    endfunction

    function bit pe_half_routed(int half);
      return split ? sub_routed(PE_PORT, 2*half) : sub_routed(PE_PORT, 0);
    endfunction

    function bit uses_pe();
      for (int o = 0; o < XBAR_LANES; o++)
        if ((o >= 16 && lane_used(o)) || source[o] >= 16)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // complex multiply-accumulate of both modes, one block counter per half
  class pe_model;
    bit split;
    bit running;
    int shift;
    int length;
    logic [15:0] coef_real;
    logic [15:0] coef_imag;
    longint acc_real [2];
    longint acc_imag [2];
    int count [2];
    int saturations;
    int results;

    function new();
      saturations = 0;
      results = 0;
      split = 1'b0;
      running = 1'b0;
      shift = 0;
      length = 256;
      coef_real = '0;
      coef_imag = '0;
      restart();
    endfunction

    function void restart();
      for (int h = 0; h < 2; h++) begin
        acc_real[h] = 0;
        acc_imag[h] = 0;
        count[h] = 0;
      end
    endfunction

    function void configure(tile_config cfg);
      split = cfg.split;
      running = cfg.running;
      shift = cfg.shift;
      length = cfg.length;
      coef_real = cfg.coef_real;
      coef_imag = cfg.coef_imag;
      restart();
    endfunction

    // one sample of a half; the sample and the result are PE port words with the half's lanes in place
    function logic [31:0] sample(int half, logic [31:0] word, output bit produced);
      longint xr;
      longint xi;
      longint cr;
      longint ci;
      longint pr;
      longint pi;
      longint yr;
      longint yi;
      int bits;
      int out_bits;
      bit sat_real;
      bit sat_imag;
      logic [31:0] result;

      if (split) begin
        xr = longint'(signed'(word[16*half +: 8]));
        xi = longint'(signed'(word[16*half + 8 +: 8]));
        cr = longint'(signed'(coef_real[8*half +: 8]));
        ci = longint'(signed'(coef_imag[8*half +: 8]));
        bits = 24;
        out_bits = 8;
      end else begin
        xr = longint'(signed'(word[15:0]));
        xi = longint'(signed'(word[31:16]));
        cr = longint'(signed'(coef_real));
        ci = longint'(signed'(coef_imag));
        bits = 40;
        out_bits = 16;
      end
      pr = xr * cr - xi * ci;
      pi = xr * ci + xi * cr;

      // first sample of a block loads the accumulator
      if (count[half] == 0) begin
        acc_real[half] = wrap_signed(pr, bits);
        acc_imag[half] = wrap_signed(pi, bits);
      end else begin
        acc_real[half] = wrap_signed(acc_real[half] + pr, bits);
        acc_imag[half] = wrap_signed(acc_imag[half] + pi, bits);
      end
      count[half]++;
      produced = running || (count[half] == length);
      if (count[half] == length)
        count[half] = 0;

      result = '0;
      if (produced) begin
        yr = pe_scale(acc_real[half], shift, out_bits, sat_real);
        yi = pe_scale(acc_imag[half], shift, out_bits, sat_imag);
        saturations += int'(sat_real) + int'(sat_imag);
        results++;
        if (split) begin
          result[16*half +: 8] = yr[7:0];
          result[16*half + 8 +: 8] = yi[7:0];
        end else begin
          result[15:0] = yr[15:0];
          result[31:16] = yi[15:0];
        end
      end
      return result;
    endfunction
  endclass

  // shadow and active copies of the configuration ring
  class cfg_ring_model;
    logic [7:0] shadow [CFG_BYTES];
    logic [7:0] active [CFG_BYTES];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (shadow[k]) begin
        shadow[k] = 8'h00;
        active[k] = 8'h00;
      end
    endfunction

    // one clock edge; a commit takes the copy from before a shift in the same edge
    function void clock(bit shift, bit commit, logic [7:0] in_data);
      if (commit)
        foreach (shadow[k])
          active[k] = shadow[k];
      if (shift) begin
        for (int k = CFG_BYTES - 1; k > 0; k--)
          shadow[k] = shadow[k - 1];
        shadow[0] = in_data;
      end
    endfunction

    function logic [7:0] out_data();
      return shadow[CFG_BYTES - 1];
    endfunction
  endclass

  // Each queue sits in an object of its own, because push_back on an indexed
  // element of an unpacked array of queues inside a loop corrupts the array in Verilator 5.
  class byte_queue;
    logic [7:0] items [$];

    function void push(logic [7:0] value);
      items.push_back(value);
    endfunction

    function logic [7:0] pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class word_queue;
    logic [31:0] items [$];

    function void push(logic [31:0] value);
      items.push_back(value);
    endfunction

    function logic [31:0] pop();
      return items.pop_front();
    endfunction

    function logic [31:0] peek();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Word streams of one tile, independent of timing. Each output sub-channel's
  // expected words follow from the bytes pushed into the input lanes. The PE's
  // output buffer is not modelled, so the streams are exact only while the used
  // result lanes of each PE half go to a single output sub-channel. A half whose
  // results feed two sub-channels stops when either of them stops, and the model
  // does not see that.
  class tile_model;
    tile_config cfg;
    pe_model pe;
    byte_queue lane_queue [XBAR_LANES];
    word_queue expect_queue [PORTS][LANES];
    int taken [PORTS][LANES];
    int pushed [4][LANES];

    function new(int depth_limit = RETIME_DEPTH);
      cfg = new(depth_limit);
      pe = new();
      foreach (lane_queue[k])
        lane_queue[k] = new();
      for (int p = 0; p < PORTS; p++)
        for (int b = 0; b < LANES; b++)
          expect_queue[p][b] = new();
      reset();
    endfunction

    function void flush();
      foreach (lane_queue[k])
        lane_queue[k].clear();
      for (int p = 0; p < PORTS; p++)
        for (int b = 0; b < LANES; b++) begin
          expect_queue[p][b].clear();
          taken[p][b] = 0;
          if (p < 4)
            pushed[p][b] = 0;
        end
    endfunction

    function void reset();
      cfg_bytes_t zero;
      foreach (zero[k])
        zero[k] = 8'h00;
      cfg.decode(zero);
      pe.configure(cfg);
      flush();
    endfunction

    function void commit(cfg_bytes_t image);
      cfg.decode(image);
      pe.configure(cfg);
    endfunction

    // a transfer into input sub-channel (port, base); returns 0 if the sub-channel has no routed lane
    function bit input_transfer(int port, int base, logic [31:0] data);
      logic [3:0] mask;
      if (!cfg.sub_routed(port, base))
        return 1'b0;
      mask = cfg.port_sub_mask(port, base);
      for (int b = 0; b < LANES; b++)
        if (mask[b] && cfg.routed[4*port + b])
          lane_queue[4*port + b].push(data[8*b +: 8]);
      pushed[port][base]++;
      evaluate();
      return 1'b1;
    endfunction

    function bit sub_ready_to_take(int port, int base);
      logic [3:0] mask;
      if (!cfg.sub_active(port, base))
        return 1'b0;
      if (port == PE_PORT && !cfg.pe_half_routed(cfg.split ? base / 2 : 0))
        return 1'b0;
      mask = cfg.port_sub_mask(port, base);
      for (int b = 0; b < LANES; b++)
        if (mask[b] && cfg.lane_used(4*port + b))
          if (lane_queue[cfg.source[4*port + b]].size() == 0)
            return 1'b0;
      return 1'b1;
    endfunction

    function logic [31:0] take_word(int port, int base);
      logic [3:0] mask;
      logic [31:0] word;
      logic [7:0] value;
      int source;
      mask = cfg.port_sub_mask(port, base);
      word = '0;
      for (int b = 0; b < LANES; b++)
        if (mask[b] && cfg.lane_used(4*port + b)) begin
          source = cfg.source[4*port + b];
          value = lane_queue[source].pop();
          word[8*b +: 8] = value;
        end
      taken[port][base]++;
      return word;
    endfunction

    function void pe_result(int half, logic [31:0] result);
      logic [3:0] mask;
      mask = cfg.split ? sub_mask(2'd1, 2*half) : 4'b1111;
      for (int b = 0; b < LANES; b++)
        if (mask[b] && cfg.routed[16 + b])
          lane_queue[16 + b].push(result[8*b +: 8]);
    endfunction

    // moves every word that the queued bytes complete
    function void evaluate();
      bit progress;
      bit produced;
      int half;
      logic [31:0] word;
      logic [31:0] result;
      do begin
        progress = 1'b0;
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < sub_count(cfg.port_code(p)); k++) begin
            int base;
            base = sub_lowest(cfg.port_code(p), k);
            while (sub_ready_to_take(p, base)) begin
              word = take_word(p, base);
              progress = 1'b1;
              if (p == PE_PORT) begin
                half = cfg.split ? base / 2 : 0;
                result = pe.sample(half, word, produced);
                if (produced)
                  pe_result(half, result);
              end else begin
                expect_queue[p][base].push(word);
              end
            end
          end
      end while (progress);
    endfunction

    function int expected_count(int port, int base);
      return expect_queue[port][base].size();
    endfunction

    function logic [31:0] pop_expected(int port, int base);
      return expect_queue[port][base].pop();
    endfunction

    function logic [31:0] peek_expected(int port, int base);
      return expect_queue[port][base].peek();
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < LANES; b++)
          total += expect_queue[p][b].size();
      return total;
    endfunction
  endclass

endpackage
