module tile_tb;
  import puffin_model_pkg::*;

  localparam int MAX_ERRORS = 40;

  // cycle-accurate view of the channel datapath, valid for configurations that leave the PE out
  class timing_model;
    int occupancy [16];
    bit stage [4][4][8];
    bit ready [16];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (occupancy[k]) begin
        occupancy[k] = 0;
        ready[k] = 1'b0;
      end
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 8; k++)
            stage[p][b][k] = 1'b0;
    endfunction

    function bit out_valid(tile_config cfg, int port, int base);
      return stage[port][base][cfg.sub_depth(port, base)];
    endfunction

    // one edge: pipelines advance and pop first, then the pushes of this edge land
    function int advance(tile_config cfg, bit out_ready_low [4][4], bit push [4][4]);
      int overflow;
      overflow = 0;
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < sub_count(cfg.width[p]); k++) begin
          int base;
          int depth;
          bit available;
          logic [3:0] mask;
          base = sub_lowest(cfg.width[p], k);
          if (!cfg.sub_active(p, base))
            continue;
          depth = cfg.sub_depth(p, base);
          if (stage[p][base][depth] && !out_ready_low[p][base])
            continue;
          mask = cfg.port_sub_mask(p, base);
          available = 1'b1;
          for (int b = 0; b < 4; b++)
            if (mask[b] && cfg.lane_used(4*p + b) && occupancy[cfg.source[4*p + b]] == 0)
              available = 1'b0;
          for (int s = depth; s > 0; s--)
            stage[p][base][s] = stage[p][base][s - 1];
          stage[p][base][0] = available;
          if (available)
            for (int b = 0; b < 4; b++)
              if (mask[b] && cfg.lane_used(4*p + b))
                occupancy[cfg.source[4*p + b]]--;
        end

      for (int p = 0; p < 4; p++)
        for (int k = 0; k < sub_count(cfg.width[p]); k++) begin
          int base;
          logic [3:0] mask;
          base = sub_lowest(cfg.width[p], k);
          mask = cfg.port_sub_mask(p, base);
          if (push[p][base])
            for (int b = 0; b < 4; b++)
              if (mask[b] && cfg.routed[4*p + b]) begin
                occupancy[4*p + b]++;
                if (occupancy[4*p + b] > 4)
                  overflow++;
              end
        end

      for (int p = 0; p < 4; p++)
        for (int k = 0; k < sub_count(cfg.width[p]); k++) begin
          int base;
          bit free;
          logic [3:0] mask;
          base = sub_lowest(cfg.width[p], k);
          mask = cfg.port_sub_mask(p, base);
          free = cfg.sub_routed(p, base);
          for (int b = 0; b < 4; b++)
            if (mask[b] && cfg.routed[4*p + b] && occupancy[4*p + b] >= 4)
              free = 1'b0;
          for (int b = 0; b < 4; b++)
            if (mask[b])
              ready[4*p + b] = free;
        end
      return overflow;
    endfunction
  endclass

  // ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] in_data [4];
  logic [3:0] in_valid [4];
  logic [3:0] in_ready [4];
  logic [31:0] out_data [4];
  logic [3:0] out_valid [4];
  logic [3:0] out_ready [4];
  logic [7:0] cfg_in_data = 8'h00;
  logic cfg_shift = 1'b0;
  logic cfg_commit = 1'b0;
  logic [7:0] cfg_out_data;
  logic [3:0] scan_out;

  tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .n_in_data(in_data[0]),
    .n_in_valid(in_valid[0]),
    .n_in_ready(in_ready[0]),
    .n_out_data(out_data[0]),
    .n_out_valid(out_valid[0]),
    .n_out_ready(out_ready[0]),
    .e_in_data(in_data[1]),
    .e_in_valid(in_valid[1]),
    .e_in_ready(in_ready[1]),
    .e_out_data(out_data[1]),
    .e_out_valid(out_valid[1]),
    .e_out_ready(out_ready[1]),
    .s_in_data(in_data[2]),
    .s_in_valid(in_valid[2]),
    .s_in_ready(in_ready[2]),
    .s_out_data(out_data[2]),
    .s_out_valid(out_valid[2]),
    .s_out_ready(out_ready[2]),
    .w_in_data(in_data[3]),
    .w_in_valid(in_valid[3]),
    .w_in_ready(in_ready[3]),
    .w_out_data(out_data[3]),
    .w_out_valid(out_valid[3]),
    .w_out_ready(out_ready[3]),
    .cfg_in_data(cfg_in_data),
    .cfg_shift(cfg_shift),
    .cfg_commit(cfg_commit),
    .cfg_out_data(cfg_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  // the bench's state and its per-cycle work; the module around it only moves pins and time
  class tile_bench;
    // values driven and seen at the pins
    logic drive_rst_n;
    logic [31:0] drive_in_data [4];
    logic [3:0] drive_in_valid [4];
    logic [3:0] drive_out_ready [4];
    logic [7:0] drive_cfg_data;
    logic drive_cfg_shift;
    logic drive_cfg_commit;
    logic [3:0] pin_in_ready [4];
    logic [31:0] pin_out_data [4];
    logic [3:0] pin_out_valid [4];
    logic [7:0] pin_cfg_out;

    // models
    tile_model model;
    cfg_ring_model ring;
    timing_model timing;

    // run state
    string test_name;
    int errors = 0;
    int edge_index = 0;
    int settle = 0;
    bit timing_exact = 1'b0;
    bit reset_acted = 1'b0;
    bit reset_pin_1 = 1'b0;
    bit reset_pin_2 = 1'b0;
    bit relax_now = 1'b1;
    bit relax_prev = 1'b1;
    bit rst_drive = 1'b0;
    bit checks_on = 1'b0;
    bit seen_judged = 1'b0;

    // samples of the outputs after an edge
    logic [3:0] seen_in_ready [4];
    logic [3:0] ready_after_pin_low [4];
    logic [31:0] seen_out_data [4];
    logic [3:0] seen_out_valid [4];
    logic [7:0] seen_cfg_out;
    logic [31:0] prev_out_data [4];
    logic [3:0] prev_out_valid [4];
    bit prev_out_taken [4][4];

    // senders on the four inputs
    bit send_hold [4][4];
    logic [31:0] send_word [4][4];
    bit send_enable [4];
    int send_budget [4][4];
    int offer_percent [4];
    int data_mode [4];
    int partial_percent = 0;
    bit first_cycle_offer = 1'b0;

    // the neighbours' width codes, which a reset of the tile alone leaves as they were
    logic [1:0] link_width [4];
    bit neighbours_kept = 1'b0;

    // receivers on the four outputs
    int ready_percent [4];
    int ready_mode [4];
    int burst_left [4];
    bit burst_low [4];
    int stall_edge [4];
    bit junk_ready = 1'b0;
    bit ready_low_drive [4][4];

    // configuration ring operations, {commit, shift, data}
    word_queue ring_ops;

    // one-to-one flows whose latency is checked
    bit flow_tracked [4][4];
    int flow_port [4][4];
    int flow_base [4][4];
    word_queue input_edges [4][4];
    word_queue latency_log [4][4];
    word_queue out_edge_log [4][4];

    // counters
    int words_in [4];
    int words_in_sub [4][4];
    int words_out [4];
    int total_words_out = 0;
    int quiet_cycles = 0;
    int ready_low_held [4];

    function new(string name);
      test_name = name;
      model = new();
      ring = new();
      timing = new();
      ring_ops = new();
      drive_rst_n = 1'b0;
      drive_cfg_data = 8'h00;
      drive_cfg_shift = 1'b0;
      drive_cfg_commit = 1'b0;
      for (int p = 0; p < 4; p++) begin
        words_in[p] = 0;
        words_out[p] = 0;
        link_width[p] = 2'd0;
        burst_left[p] = 0;
        burst_low[p] = 1'b0;
        ready_low_held[p] = 0;
        prev_out_valid[p] = '0;
        prev_out_data[p] = '0;
        ready_after_pin_low[p] = '0;
        drive_in_data[p] = '0;
        drive_in_valid[p] = '0;
        drive_out_ready[p] = '0;
        for (int b = 0; b < 4; b++) begin
          input_edges[p][b] = new();
          latency_log[p][b] = new();
          out_edge_log[p][b] = new();
          flow_tracked[p][b] = 1'b0;
          flow_port[p][b] = 0;
          flow_base[p][b] = 0;
          send_hold[p][b] = 1'b0;
          send_word[p][b] = '0;
          prev_out_taken[p][b] = 1'b0;
          ready_low_drive[p][b] = 1'b0;
          words_in_sub[p][b] = 0;
        end
      end
      set_traffic(0, 100);
      stop_senders();
    endfunction

    function void show_config(string what);
      string text;
      text = "";
      for (int k = 0; k < CFG_BYTES; k++)
        text = {text, $sformatf(" %02h", ring.active[k])};
      $display("configuration of %s:%s", what, text);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_ERRORS)
        $display("BENCH FAIL edge %0d (%0t): %s", edge_index, $time, message);
    endfunction

    // stimulus helpers
    function logic [31:0] new_data(int port);
      logic [31:0] word;
      word = $urandom;
      case (data_mode[port])
        1: for (int b = 0; b < 4; b++)
             word[8*b +: 8] = ($urandom_range(0, 1) == 1) ? 8'h80 : 8'h7f;
        2: for (int h = 0; h < 2; h++)
             word[16*h +: 16] = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
        3: for (int b = 0; b < 4; b++)
             word[8*b +: 8] = 8'($urandom_range(0, 3));
        4: for (int b = 0; b < 4; b++)
             word[8*b +: 8] = 8'(-$urandom_range(0, 3));
        5: for (int h = 0; h < 2; h++)
             word[16*h +: 16] = 16'(($urandom_range(0, 1) == 1 ? 1 : -1) * $urandom_range(253, 257));
        default: ;
      endcase
      return word;
    endfunction

    function bit decide_ready(int p);
      if (stall_edge[p] >= 0 && edge_index + 1 == stall_edge[p])
        return 1'b0;
      if (ready_mode[p] == 1) begin
        if (burst_left[p] == 0) begin
          burst_low[p] = !burst_low[p];
          burst_left[p] = burst_low[p] ? $urandom_range(10, 40) : $urandom_range(2, 6);
        end
        burst_left[p]--;
        return !burst_low[p];
      end
      return $urandom_range(0, 99) < ready_percent[p];
    endfunction

    function void drive();
      drive_rst_n = rst_drive;

      // ring
      if (ring_ops.size() > 0) begin
        logic [31:0] op;
        op = ring_ops.pop();
        drive_cfg_commit = op[9];
        drive_cfg_shift = op[8];
        drive_cfg_data = op[7:0];
      end else begin
        drive_cfg_commit = 1'b0;
        drive_cfg_shift = 1'b0;
        drive_cfg_data = 8'($urandom);
      end

      // inputs, whole sub-channels
      for (int p = 0; p < 4; p++) begin
        logic [1:0] code;
        code = link_width[p];
        drive_in_data[p] = $urandom;
        drive_in_valid[p] = 4'b0000;
        for (int k = 0; k < sub_count(code); k++) begin
          int base;
          logic [3:0] mask;
          base = sub_lowest(code, k);
          mask = sub_mask(code, base);
          if (!send_hold[p][base] && send_enable[p] && send_budget[p][base] != 0
              && $urandom_range(0, 99) < offer_percent[p]) begin
            send_hold[p][base] = 1'b1;
            send_word[p][base] = new_data(p);
            if (send_budget[p][base] > 0)
              send_budget[p][base]--;
          end
          if (send_hold[p][base]) begin
            drive_in_valid[p] |= mask;
            for (int b = 0; b < 4; b++)
              if (mask[b])
                drive_in_data[p][8*b +: 8] = send_word[p][base][8*b +: 8];
          end else if (first_cycle_offer) begin
            drive_in_valid[p] |= mask;
          end else if (code != 2'd0 && $urandom_range(0, 99) < partial_percent) begin
            logic [3:0] part;
            part = 4'($urandom) & mask;
            if (part == mask)
              part = part & ~(4'b0001 << base);
            drive_in_valid[p] |= part;
          end
        end
      end

      // outputs, the lowest lane's ready is the one that counts
      for (int p = 0; p < 4; p++) begin
        logic [1:0] code;
        code = model.cfg.width[p];
        for (int k = 0; k < sub_count(code); k++) begin
          int base;
          logic [3:0] mask;
          bit ready_bit;
          base = sub_lowest(code, k);
          mask = sub_mask(code, base);
          ready_bit = decide_ready(p);
          ready_low_drive[p][base] = ready_bit;
          for (int b = 0; b < 4; b++)
            if (mask[b])
              drive_out_ready[p][b] = (b == base || !junk_ready) ? ready_bit : 1'($urandom);
        end
      end
    endfunction

    // checks on the state after an edge
    function void sample_and_check();
      for (int p = 0; p < 4; p++) begin
        seen_in_ready[p] = pin_in_ready[p];
        seen_out_data[p] = pin_out_data[p];
        seen_out_valid[p] = pin_out_valid[p];
      end
      seen_cfg_out = pin_cfg_out;
      seen_judged = checks_on;
      if (!checks_on)
        return;

      if (seen_cfg_out !== ring.out_data())
        fail($sformatf("cfg_out_data %h, expected %h", seen_cfg_out, ring.out_data()));

      for (int p = 0; p < 4; p++) begin
        logic [1:0] code;
        code = model.cfg.width[p];
        for (int b = 0; b < 4; b++)
          if (!model.cfg.lane_used(4*p + b) && seen_out_data[p][8*b +: 8] !== 8'h00)
            fail($sformatf("port %0d unused output lane %0d carries %h", p, b, seen_out_data[p][8*b +: 8]));
        if ($isunknown(seen_out_valid[p]) || $isunknown(seen_in_ready[p]))
          fail($sformatf("port %0d valid %b ready %b unknown", p, seen_out_valid[p], seen_in_ready[p]));

        for (int k = 0; k < sub_count(code); k++) begin
          int base;
          logic [3:0] mask;
          bit valid;
          bit ready;
          base = sub_lowest(code, k);
          mask = sub_mask(code, base);
          valid = seen_out_valid[p][base];
          ready = seen_in_ready[p][base];
          for (int b = 0; b < 4; b++)
            if (mask[b]) begin
              if (seen_out_valid[p][b] !== valid)
                fail($sformatf("port %0d output sub-channel %0d valid %b not alike on its lanes", p, base, seen_out_valid[p]));
              if (seen_in_ready[p][b] !== ready)
                fail($sformatf("port %0d input sub-channel %0d ready %b not alike on its lanes", p, base, seen_in_ready[p]));
            end
          if (valid && !model.cfg.sub_active(p, base))
            fail($sformatf("port %0d inactive output sub-channel %0d valid", p, base));
          if (ready && !model.cfg.sub_routed(p, base))
            fail($sformatf("port %0d input sub-channel %0d ready with no routed lane", p, base));
          if (valid && reset_acted)
            fail($sformatf("port %0d output sub-channel %0d valid in reset", p, base));

          // a presented word holds until it is taken, or until the reset acts
          if (!relax_now && !relax_prev && !reset_acted && prev_out_valid[p][base] && !prev_out_taken[p][base]) begin
            if (!valid)
              fail($sformatf("port %0d output sub-channel %0d dropped valid before the transfer", p, base));
            else if ((seen_out_data[p] & {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}})
                     !== (prev_out_data[p] & {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}}))
              fail($sformatf("port %0d output sub-channel %0d changed data before the transfer", p, base));
          end

          if (timing_exact && settle == 0 && !relax_now) begin
            if (valid !== timing.out_valid(model.cfg, p, base))
              fail($sformatf("port %0d output sub-channel %0d valid %b, cycle model %b", p, base, valid,
                             timing.out_valid(model.cfg, p, base)));
            if (ready !== timing.ready[4*p + base])
              fail($sformatf("port %0d input sub-channel %0d ready %b, cycle model %b", p, base, ready,
                             timing.ready[4*p + base]));
          end
        end
      end
    endfunction

    // registered outputs cannot follow the inputs driven in the same cycle
    function void check_stable();
      if (!checks_on)
        return;
      for (int p = 0; p < 4; p++)
        if (pin_in_ready[p] !== seen_in_ready[p] || pin_out_valid[p] !== seen_out_valid[p] || pin_out_data[p] !== seen_out_data[p])
          fail($sformatf("port %0d outputs changed within the cycle after the inputs", p));
      if (pin_cfg_out !== seen_cfg_out)
        fail("cfg_out_data changed within the cycle");
    endfunction

    function void out_transfer(int p, int base);
      logic [3:0] mask;
      logic [31:0] expected;
      mask = model.cfg.port_sub_mask(p, base);
      words_out[p]++;
      total_words_out++;
      if (model.expected_count(p, base) == 0) begin
        fail($sformatf("port %0d output sub-channel %0d sent %h with no word expected", p, base, seen_out_data[p]));
        return;
      end
      expected = model.pop_expected(p, base);
      for (int b = 0; b < 4; b++)
        if (mask[b] && seen_out_data[p][8*b +: 8] !== expected[8*b +: 8])
          fail($sformatf("port %0d output sub-channel %0d word %h, expected %h (lanes %b)", p, base,
                         seen_out_data[p], expected, mask));
      if (flow_tracked[p][base]) begin
        int source_port;
        int source_base;
        source_port = flow_port[p][base];
        source_base = flow_base[p][base];
        if (input_edges[source_port][source_base].size() == 0) begin
          fail($sformatf("port %0d output sub-channel %0d word with no tracked input", p, base));
        end else begin
          logic [31:0] in_edge;
          in_edge = input_edges[source_port][source_base].pop();
          latency_log[p][base].push(32'(edge_index + 1) - in_edge);
          out_edge_log[p][base].push(32'(edge_index + 1));
        end
      end
    endfunction

    function void reset_state();
      model.reset();
      ring.reset();
      timing.clear();
      for (int p = 0; p < 4; p++) begin
        if (!neighbours_kept)
          link_width[p] = 2'd0;
        for (int b = 0; b < 4; b++) begin
          if (!neighbours_kept)
            send_hold[p][b] = 1'b0;
          input_edges[p][b].clear();
        end
      end
    endfunction

    // transfers at the coming edge, then the models step over it
    function void process_edge();
      bit acting;
      bit pushes [4][4];
      bit any;
      acting = !reset_pin_2;
      any = 1'b0;

      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++) begin
          pushes[p][b] = 1'b0;
          prev_out_taken[p][b] = 1'b0;
        end

      // A word taken at the edge at which the reset acts would be lost, so no input lane
      // may be ready in the cycle before it, nor while the reset holds.
      if (acting && seen_judged)
        for (int p = 0; p < 4; p++)
          for (int b = 0; b < 4; b++)
            if (seen_in_ready[p][b] !== 1'b0)
              fail($sformatf("port %0d input lane %0d ready %b %s", p, b, seen_in_ready[p][b],
                             reset_acted ? "while the reset holds" : "in the cycle before the edge at which the reset acts"));

      // readies of the cycle after the first edge that samples the pin low
      if (!reset_pin_1 && reset_pin_2)
        for (int p = 0; p < 4; p++)
          ready_after_pin_low[p] = seen_in_ready[p];

      for (int p = 0; p < 4; p++) begin
        logic [1:0] code;
        code = model.cfg.width[p];
        for (int k = 0; k < sub_count(code); k++) begin
          int base;
          base = sub_lowest(code, k);
          // outputs of a netlist start random, and mean nothing until the reset has acted
          if (checks_on && seen_out_valid[p][base] && ready_low_drive[p][base]) begin
            out_transfer(p, base);
            prev_out_taken[p][base] = 1'b1;
            any = 1'b1;
          end
        end
        code = link_width[p];
        for (int k = 0; k < sub_count(code); k++) begin
          int base;
          logic [3:0] mask;
          base = sub_lowest(code, k);
          mask = sub_mask(code, base);
          if ((drive_in_valid[p] & mask) == mask && seen_in_ready[p][base]) begin
            pushes[p][base] = 1'b1;
            any = 1'b1;
            words_in[p]++;
            words_in_sub[p][base]++;
            if (send_hold[p][base] && !first_cycle_offer) begin
              send_hold[p][base] = 1'b0;
              if (!acting) begin
                if (!model.input_transfer(p, base, drive_in_data[p]))
                  fail($sformatf("port %0d input sub-channel %0d took a word with no routed lane", p, base));
                input_edges[p][base].push(32'(edge_index + 1));
              end
            end else begin
              fail($sformatf("port %0d input sub-channel %0d took a word that was not offered", p, base));
            end
          end else if (send_hold[p][base] && (drive_in_valid[p] & mask) == mask && !seen_in_ready[p][base]) begin
            ready_low_held[p]++;
          end
        end
      end
      quiet_cycles = any ? 0 : quiet_cycles + 1;

      if (!acting)
        if (timing.advance(model.cfg, ready_low_drive, pushes) != 0 && timing_exact && settle == 0 && !relax_now)
          fail("input FIFO overflow in the cycle model");

      if (acting) begin
        reset_state();
      end else begin
        ring.clock(drive_cfg_shift, drive_cfg_commit, drive_cfg_data);
        if (drive_cfg_commit) begin
          model.commit(ring.active);
          for (int p = 0; p < 4; p++)
            link_width[p] = model.cfg.width[p];
          timing.clear();
          timing_exact = !model.cfg.uses_pe();
          settle = 3;
        end else if (settle > 0) begin
          settle--;
        end
      end

      reset_acted = acting;
      relax_prev = relax_now;
      relax_now = !acting && (!rst_drive || !reset_pin_1);
      reset_pin_2 = reset_pin_1;
      reset_pin_1 = rst_drive;
      for (int p = 0; p < 4; p++) begin
        prev_out_valid[p] = seen_out_valid[p];
        prev_out_data[p] = seen_out_data[p];
      end
      edge_index++;
    endfunction

    // traffic knobs
    function void set_traffic(int offer, int ready);
      for (int p = 0; p < 4; p++) begin
        offer_percent[p] = offer;
        ready_percent[p] = ready;
        ready_mode[p] = 0;
        send_enable[p] = 1'b1;
        stall_edge[p] = -1;
        data_mode[p] = 0;
        for (int b = 0; b < 4; b++)
          send_budget[p][b] = -1;
      end
      partial_percent = 0;
      junk_ready = 1'b0;
    endfunction

    function void stop_senders();
      for (int p = 0; p < 4; p++)
        send_enable[p] = 1'b0;
    endfunction

    // the neighbours leave reset with the tile, holding nothing
    function void withdraw_senders();
      stop_senders();
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          send_hold[p][b] = 1'b0;
    endfunction

    function void queue_ring_load(tile_image img, bit gaps);
      for (int k = CFG_BYTES - 1; k >= 0; k--) begin
        if (gaps)
          repeat ($urandom_range(0, 1))
            ring_ops.push(32'h0000_0000 | 32'($urandom_range(0, 255)));
        ring_ops.push(32'h0000_0100 | 32'(img.bytes[k]));
      end
    endfunction

    function int unused_select();
      return ($urandom_range(0, 1) == 1) ? 0 : $urandom_range(21, 31);
    endfunction

    function void shuffle(ref int values [20], input int count);
      for (int i = count - 1; i > 0; i--) begin
        int j;
        int t;
        j = $urandom_range(0, i);
        t = values[i];
        values[i] = values[j];
        values[j] = t;
      end
    endfunction

    // channel lanes to channel lanes, a random permutation with some lanes unused
    function void random_channel_routes(tile_image img, int used_percent);
      int lanes [20];
      for (int k = 0; k < 20; k++)
        lanes[k] = k;
      shuffle(lanes, 16);
      for (int o = 0; o < 16; o++) begin
        if ($urandom_range(0, 99) < used_percent)
          img.route(o, lanes[o]);
        else
          img.set_select(o, unused_select());
        img.set_depth(o, $urandom_range(0, 7));
      end
    endfunction

    // channel and PE lanes mixed. The PE never feeds itself and runs one result per sample,
    // and each half's results go to a single output sub-channel, where the stream model is exact.
    function void random_pe_routes(tile_image img, int used_percent);
      int lanes [20];
      int results [20];
      bit claimed [16];
      bit split;
      int next;
      split = 1'($urandom_range(0, 1));
      img.set_pe(split, 1'b1, $urandom_range(0, 31), $urandom_range(0, 255));
      img.set_coef(16'($urandom), 16'($urandom));
      for (int k = 0; k < 20; k++)
        lanes[k] = k;
      shuffle(lanes, 16);
      next = 0;
      for (int o = 16; o < 20; o++) begin
        if ($urandom_range(0, 99) < used_percent + 10)
          img.route(o, lanes[next]);
        else
          img.set_select(o, unused_select());
        next++;
        img.set_depth(o, $urandom_range(0, 7));
      end

      for (int o = 0; o < 16; o++)
        claimed[o] = 1'b0;
      for (int h = 0; h < (split ? 2 : 1); h++) begin
        int port;
        int base;
        int count;
        int taken;
        logic [1:0] code;
        logic [3:0] mask;
        count = split ? 2 : 4;
        for (int r = 0; r < count; r++)
          results[r] = 16 + (split ? 2*h : 0) + r;
        shuffle(results, count);
        port = $urandom_range(0, 3);
        code = img.bytes[0][2*port +: 2];
        base = sub_lowest(code, $urandom_range(0, sub_count(code) - 1));
        mask = sub_mask(code, base);
        taken = 0;
        for (int b = 0; b < 4; b++)
          if (mask[b] && !claimed[4*port + b] && taken < count && $urandom_range(0, 99) < 90) begin
            img.route(4*port + b, results[taken]);
            claimed[4*port + b] = 1'b1;
            taken++;
          end
      end

      for (int o = 0; o < 16; o++) begin
        if (!claimed[o]) begin
          if (next < 16 && $urandom_range(0, 99) < used_percent) begin
            img.route(o, lanes[next]);
            next++;
          end else begin
            img.set_select(o, unused_select());
          end
        end
        img.set_depth(o, $urandom_range(0, 7));
      end
    endfunction

    function void require_words(string what, int minimum, int start_words);
      if (total_words_out - start_words < minimum)
        fail($sformatf("%s: %0d words left the tile, at least %0d needed", what, total_words_out - start_words, minimum));
    endfunction

    function void track_flow(int out_port, int out_base, int in_port, int in_base);
      flow_tracked[out_port][out_base] = 1'b1;
      flow_port[out_port][out_base] = in_port;
      flow_base[out_port][out_base] = in_base;
      latency_log[out_port][out_base].clear();
      out_edge_log[out_port][out_base].clear();
    endfunction

    // the model's arithmetic against worked examples
    function void check_model_examples();
      tile_config cfg;
      pe_model pe;
      bit produced;
      logic [31:0] result;
      tile_image img;
      img = new();
      cfg = new();
      pe = new();

      img.set_pe(1'b0, 1'b1, 0, 0);
      img.set_coef(16'd3, 16'hfffe);
      cfg.decode(img.bytes);
      pe.configure(cfg);
      result = pe.sample(0, 32'h0032_0064, produced);
      if (result !== 32'hffce_0190 || !produced)
        fail($sformatf("model example 16-bit product %h", result));
      img.set_pe(1'b0, 1'b1, 2, 0);
      cfg.decode(img.bytes);
      pe.configure(cfg);
      result = pe.sample(0, 32'h0032_0064, produced);
      if (result !== 32'hfff4_0064)
        fail($sformatf("model example 16-bit rounding %h", result));
      img.set_pe(1'b0, 1'b0, 1, 3);
      img.set_coef(16'd1, 16'd0);
      cfg.decode(img.bytes);
      pe.configure(cfg);
      result = pe.sample(0, 32'h0000_ffff, produced);
      if (produced)
        fail("model example block result too early");
      result = pe.sample(0, 32'h0000_ffff, produced);
      result = pe.sample(0, 32'h0001_ffff, produced);
      if (result !== 32'h0001_ffff || !produced)
        fail($sformatf("model example block result %h", result));
      img.set_pe(1'b0, 1'b1, 0, 0);
      img.set_coef(16'h7fff, 16'h0000);
      cfg.decode(img.bytes);
      pe.configure(cfg);
      result = pe.sample(0, 32'h8000_7fff, produced);
      if (result !== 32'h8000_7fff)
        fail($sformatf("model example 16-bit saturation %h", result));
      img.set_pe(1'b1, 1'b1, 0, 0);
      img.set_coef(16'h7f03, 16'h00fe);
      cfg.decode(img.bytes);
      pe.configure(cfg);
      result = pe.sample(0, 32'h0000_050a, produced);
      if (result !== 32'h0000_fb28)
        fail($sformatf("model example split half 0 %h", result));
      result = pe.sample(1, 32'h007f_0000, produced);
      if (result !== 32'h007f_0000)
        fail($sformatf("model example split half 1 saturation %h", result));
    endfunction

    // a fused word per channel, routed with a lane permutation; the lowest lane's depth counts
    function void retime_image(tile_image img, int field, logic [1:0] code);
      img.clear();
      for (int p = 0; p < 4; p++)
        img.set_width(p, code);
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++) begin
          int out_port;
          out_port = (p + 1) % 4;
          img.route(4*out_port + b, 4*p + (b ^ 1));
          img.set_depth(4*out_port + b, (b == sub_base(code, b)) ? field : $urandom_range(0, 7));
        end
    endfunction

    function void check_latencies(string what, int expected_before, int expected_after, int stall_at);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < sub_count(model.cfg.width[p]); k++) begin
          int base;
          int count;
          base = sub_lowest(model.cfg.width[p], k);
          count = latency_log[p][base].size();
          if (count < 5)
            fail($sformatf("%s: port %0d sub-channel %0d moved only %0d words", what, p, base, count));
          while (latency_log[p][base].size() > 0) begin
            int latency;
            int out_edge;
            int expected;
            latency = int'(latency_log[p][base].pop());
            out_edge = int'(out_edge_log[p][base].pop());
            expected = (stall_at >= 0 && out_edge > stall_at) ? expected_after : expected_before;
            if (latency != expected)
              fail($sformatf("%s: port %0d sub-channel %0d word out at edge %0d took %0d cycles, expected %0d",
                             what, p, base, out_edge, latency, expected));
          end
        end
    endfunction
  endclass

  tile_bench bench;
  tile_image image;
  event cycle_done;

  // clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  task automatic capture();
    for (int p = 0; p < 4; p++) begin
      bench.pin_in_ready[p] = in_ready[p];
      bench.pin_out_data[p] = out_data[p];
      bench.pin_out_valid[p] = out_valid[p];
    end
    bench.pin_cfg_out = cfg_out_data;
  endtask

  task automatic finish_run();
    if (bench.errors > 0)
      $display("BENCH FAIL %s: %0d errors", bench.test_name, bench.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // each cycle: judge the state after the edge, drive, confirm nothing followed the inputs, account for the next edge
  task automatic cycle_engine();
    forever begin
      @(posedge clk);
      #(period_ns * 0.2);
      capture();
      bench.sample_and_check();
      #(period_ns * 0.2);
      bench.drive();
      rst_n = bench.drive_rst_n;
      cfg_in_data = bench.drive_cfg_data;
      cfg_shift = bench.drive_cfg_shift;
      cfg_commit = bench.drive_cfg_commit;
      for (int p = 0; p < 4; p++) begin
        in_data[p] = bench.drive_in_data[p];
        in_valid[p] = bench.drive_in_valid[p];
        out_ready[p] = bench.drive_out_ready[p];
      end
      #(period_ns * 0.4);
      capture();
      bench.check_stable();
      bench.process_edge();
      if (bench.errors > MAX_ERRORS)
        finish_run();
      ->cycle_done;
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      @(cycle_done);
  endtask

  // reset for a number of cycles at the pin; returns in the first cycle the tile is out of reset
  task automatic reset_tile(int cycles);
    bench.rst_drive = 1'b0;
    run_cycles(cycles);
    bench.rst_drive = 1'b1;
    run_cycles(2);
  endtask

  task automatic wait_ring();
    while (bench.ring_ops.size() > 0)
      @(cycle_done);
  endtask

  // reset, ring load, commit and settle, with the inputs idle
  task automatic configure(tile_image img, int reset_cycles = 4);
    bench.stop_senders();
    reset_tile(reset_cycles);
    bench.queue_ring_load(img, 1'b1);
    bench.ring_ops.push(32'h0000_0200);
    wait_ring();
    run_cycles(4);
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        bench.flow_tracked[p][b] = 1'b0;
  endtask

  // no new words; every expected word must leave
  task automatic drain(string what);
    int limit;
    bench.stop_senders();
    for (int p = 0; p < 4; p++) begin
      bench.ready_percent[p] = 100;
      bench.ready_mode[p] = 0;
      bench.stall_edge[p] = -1;
    end
    bench.partial_percent = 0;
    limit = 3000;
    bench.quiet_cycles = 0;
    while (!(bench.model.outstanding() == 0 && bench.quiet_cycles >= 40) && limit > 0) begin
      run_cycles(1);
      limit--;
    end
    if (bench.model.outstanding() != 0) begin
      bench.show_config(what);
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          if (bench.model.expected_count(p, b) != 0)
            bench.fail($sformatf("%s: port %0d output sub-channel %0d still owes %0d words", what, p, b,
                           bench.model.expected_count(p, b)));
    end
  endtask

  // tests
  task automatic test_smoke();
    int start_words;
    bench.check_model_examples();
    image.clear();
    for (int p = 0; p < 4; p++)
      image.set_width(p, 2'd2);
    for (int b = 0; b < 4; b++) begin
      image.route(4 + b, 0 + b);
      image.route(12 + b, 4 + 3 - b);
      image.route(0 + b, 8 + b);
      image.route(8 + b, 12 + ((b + 1) % 4));
    end

    // a shift in the commit's own cycle leaves the committed copy as it was before it
    bench.stop_senders();
    reset_tile(4);
    bench.queue_ring_load(image, 1'b0);
    bench.ring_ops.push(32'h0000_03a5);
    wait_ring();
    run_cycles(4);

    bench.track_flow(1, 0, 0, 0);
    bench.track_flow(3, 0, 1, 0);
    bench.track_flow(0, 0, 2, 0);
    bench.track_flow(2, 0, 3, 0);
    bench.set_traffic(100, 100);
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        bench.send_budget[p][b] = 1;
    start_words = bench.total_words_out;
    run_cycles(10);
    for (int p = 0; p < 4; p++)
      if (bench.latency_log[p][0].size() != 1 || bench.latency_log[p][0].peek() != 2)
        bench.fail($sformatf("smoke: first word on port %0d took %0d cycles, expected 2", p,
                       (bench.latency_log[p][0].size() > 0) ? int'(bench.latency_log[p][0].peek()) : -1));
    bench.set_traffic(80, 90);
    run_cycles(300);
    drain("smoke");
    bench.require_words("smoke", 600, start_words);
  endtask

  task automatic test_widths();
    int start_words;
    start_words = bench.total_words_out;
    for (int rotation = 0; rotation < 8; rotation++) begin
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, 2'((p + rotation) % 4));
      bench.random_channel_routes(image, 90);
      configure(image);
      bench.set_traffic(85, 75);
      run_cycles(400);
      drain($sformatf("widths rotation %0d", rotation));
    end
    bench.require_words("widths", 2000, start_words);
  endtask

  task automatic test_stalls();
    int start_words;
    start_words = bench.total_words_out;
    for (int round = 0; round < 8; round++) begin
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, 2'($urandom_range(0, 3)));
      bench.random_channel_routes(image, 80);
      configure(image);
      bench.set_traffic($urandom_range(40, 100), $urandom_range(20, 70));
      bench.partial_percent = 20;
      bench.junk_ready = 1'b1;
      if (round >= 6)
        for (int p = 0; p < 4; p++)
          bench.ready_mode[p] = 1;
      run_cycles(500);
      drain($sformatf("stalls round %0d", round));
    end
    bench.require_words("stalls", 1200, start_words);
  endtask

  task automatic test_retime();
    int start_words;
    start_words = bench.total_words_out;
    for (int field = 0; field < 8; field++)
      for (int pass = 0; pass < 2; pass++) begin
        logic [1:0] code;
        int depth;
        int stall_at;
        code = (pass == 0) ? 2'd2 : 2'd1;
        depth = (field > RETIME_DEPTH) ? RETIME_DEPTH : field;
        bench.retime_image(image, field, code);
        configure(image);
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < sub_count(code); k++) begin
            int base;
            base = sub_lowest(code, k);
            bench.track_flow((p + 1) % 4, base, p, base);
          end

        // lone words
        bench.set_traffic(0, 100);
        for (int n = 0; n < 6; n++) begin
          for (int p = 0; p < 4; p++)
            bench.offer_percent[p] = 100;
          for (int p = 0; p < 4; p++)
            for (int b = 0; b < 4; b++)
              bench.send_budget[p][b] = 1;
          run_cycles(depth + 8);
        end
        bench.check_latencies($sformatf("retime field %0d lone words", field), depth + 2, depth + 2, -1);

        // a stream with a one-cycle stall at every output
        bench.set_traffic(100, 100);
        stall_at = bench.edge_index + 20 + int'($urandom_range(0, 3));
        for (int p = 0; p < 4; p++)
          bench.stall_edge[p] = stall_at;
        run_cycles(60);
        bench.stop_senders();
        run_cycles(depth + 6);
        bench.check_latencies($sformatf("retime field %0d one-cycle stall", field), depth + 2, depth + 3, stall_at);
        drain($sformatf("retime field %0d", field));
      end
    bench.require_words("retime", 2000, start_words);
  endtask

  // PE in both modes; returns the saturations seen
  int pe_port_depth = 0;

  task automatic pe_job(bit split, bit running, int shift, int length, int cycles, int mode);
    image.clear();
    image.set_width(0, split ? 2'd1 : 2'd2);
    image.set_width(2, split ? 2'd1 : 2'd2);
    image.set_width(1, 2'd2);
    image.set_width(3, 2'd2);
    for (int b = 0; b < 4; b++) begin
      image.route(16 + b, 0 + b);
      image.route(8 + b, 16 + b);
      image.route(12 + b, 4 + b);
    end
    for (int b = 0; b < 4; b++)
      image.set_depth(16 + b, pe_port_depth);
    pe_port_depth = (pe_port_depth + 1) % 8;
    image.set_pe(split, running, shift, length);
    image.set_coef(16'($urandom), 16'($urandom));
    if (mode == 2)
      image.set_coef(16'h8000, 16'h7fff);
    if (mode == 3 || mode == 4)
      image.set_coef(16'h0101, 16'h0000);
    if (mode == 5)
      image.set_coef(16'd257 << (shift - 1), 16'h0000);
    configure(image);
    bench.set_traffic(90, 70);
    bench.data_mode[0] = mode;
    run_cycles(cycles);
    drain($sformatf("pe split %0d running %0d shift %0d length %0d", split, running, shift, length));
  endtask

  task automatic test_pe();
    int start_words;
    int results;
    int saturations;
    start_words = bench.total_words_out;

    results = bench.model.pe.results;
    saturations = bench.model.pe.saturations;
    pe_job(1'b0, 1'b1, 0, 0, 200, 0);
    pe_job(1'b0, 1'b1, 17, 0, 200, 0);
    pe_job(1'b0, 1'b1, 31, 0, 100, 2);
    pe_job(1'b0, 1'b0, 3, 5, 300, 0);
    pe_job(1'b0, 1'b0, 24, 0, 700, 0);
    pe_job(1'b0, 1'b0, 16, 7, 300, 2);
    pe_job(1'b0, 1'b1, 1, 1, 200, 5);
    pe_job(1'b0, 1'b1, 2, 1, 200, 5);
    if (bench.model.pe.saturations == saturations)
      bench.fail("pe: no saturation in 16-bit mode");
    if (bench.model.pe.results - results < 250)
      bench.fail($sformatf("pe: only %0d 16-bit results", bench.model.pe.results - results));

    results = bench.model.pe.results;
    saturations = bench.model.pe.saturations;
    pe_job(1'b1, 1'b1, 0, 0, 200, 0);
    pe_job(1'b1, 1'b1, 5, 0, 200, 0);
    pe_job(1'b1, 1'b0, 2, 3, 300, 1);
    pe_job(1'b1, 1'b0, 9, 16, 400, 0);
    pe_job(1'b1, 1'b0, 0, 0, 700, 0);
    pe_job(1'b1, 1'b1, 1, 0, 400, 3);
    pe_job(1'b1, 1'b1, 2, 0, 700, 3);
    pe_job(1'b1, 1'b1, 1, 0, 400, 4);
    pe_job(1'b1, 1'b1, 0, 0, 300, 4);
    if (bench.model.pe.saturations == saturations)
      bench.fail("pe: no saturation in split mode");
    if (bench.model.pe.results - results < 250)
      bench.fail($sformatf("pe: only %0d split results", bench.model.pe.results - results));
    bench.require_words("pe", 3000, start_words);
  endtask

  // R1: a fused input fanned to two 16-bit outputs, one of them stalled
  task automatic test_fanout();
    int start_words;
    start_words = bench.total_words_out;
    image.clear();
    image.set_width(3, 2'd2);
    image.set_width(1, 2'd1);
    image.set_width(0, 2'd1);
    image.route(4 + 0, 12 + 0);
    image.route(4 + 1, 12 + 1);
    image.route(0 + 2, 12 + 2);
    image.route(0 + 3, 12 + 3);
    configure(image);
    bench.set_traffic(0, 100);
    bench.offer_percent[3] = 100;
    bench.ready_mode[0] = 1;
    bench.ready_low_held[3] = 0;
    run_cycles(1500);
    if (bench.ready_low_held[3] < 100)
      bench.fail($sformatf("fanout: the fused input was held back in only %0d cycles", bench.ready_low_held[3]));
    if (bench.words_out[1] - bench.words_out[0] > 8 || bench.words_out[0] - bench.words_out[1] > 8)
      bench.fail("fanout: the two halves drifted apart");
    drain("fanout");
    if (bench.words_out[0] != bench.words_out[1])
      bench.fail($sformatf("fanout: %0d words north, %0d east", bench.words_out[0], bench.words_out[1]));
    bench.require_words("fanout", 250, start_words);
  endtask

  // R2: a PE-fed output stalled while the PE is fed every cycle
  task automatic test_pe_stall();
    int start_words;
    int results;
    int words;
    start_words = bench.total_words_out;
    for (int split = 0; split < 2; split++) begin
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, (split != 0) ? 2'd1 : 2'd2);
      for (int b = 0; b < 4; b++)
        image.route(16 + b, 0 + b);

      // in split mode half 1 goes east and keeps its pace while half 0 is stalled
      for (int b = 0; b < 4; b++)
        image.route((split != 0 && b >= 2) ? 4 + b - 2 : 8 + b, 16 + b);
      image.set_pe(split[0], 1'b1, 12, 0);
      image.set_coef(16'($urandom), 16'($urandom));
      configure(image);
      bench.set_traffic(0, 100);
      bench.offer_percent[0] = 100;
      bench.ready_mode[2] = 1;
      bench.ready_low_held[0] = 0;
      results = bench.model.pe.results;
      words = bench.words_out[1];
      run_cycles(1200);
      if (bench.ready_low_held[0] < 100)
        bench.fail($sformatf("pe_stall: the PE input was held back in only %0d cycles", bench.ready_low_held[0]));
      if (split != 0 && bench.words_out[1] - words < 1150)
        bench.fail($sformatf("pe_stall: the free half gave %0d results in 1200 cycles", bench.words_out[1] - words));
      drain($sformatf("pe_stall split %0d", split));
      if (bench.model.pe.results - results < 100)
        bench.fail($sformatf("pe_stall: only %0d results", bench.model.pe.results - results));
    end

    // blocks of 24 samples into a south output that never takes a word: its output register
    // and the two words of each half's buffer hold three results, and each half takes one
    // sample per cycle while its buffer has room, so each half takes at least 72 samples
    for (int split = 0; split < 2; split++) begin
      int taken [4];
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, (split != 0) ? 2'd1 : 2'd2);
      for (int b = 0; b < 4; b++) begin
        image.route(16 + b, 0 + b);
        image.route(8 + b, 16 + b);
      end
      image.set_pe(split[0], 1'b0, 6, 24);
      image.set_coef(16'($urandom), 16'($urandom));
      configure(image);
      bench.set_traffic(0, 0);
      bench.offer_percent[0] = 100;
      for (int b = 0; b < 4; b++)
        taken[b] = bench.words_in_sub[0][b];
      run_cycles(240);
      for (int k = 0; k < ((split != 0) ? 2 : 1); k++)
        if (bench.words_in_sub[0][2*k] - taken[2*k] < 3 * 24)
          bench.fail($sformatf("pe_stall: half %0d took %0d samples behind a stopped output, at least %0d expected",
                               k, bench.words_in_sub[0][2*k] - taken[2*k], 3 * 24));
      drain($sformatf("pe_stall buffer split %0d", split));
    end
    bench.require_words("pe_stall", 250, start_words);
  endtask

  // split halves from separate sources, fused at the output; then a job on one half
  task automatic test_split();
    int start_words;
    int results;
    start_words = bench.total_words_out;
    for (int running = 0; running < 2; running++) begin
      image.clear();
      image.set_width(1, 2'd1);
      image.set_width(3, 2'd1);
      image.set_width(2, 2'd2);
      image.route(16, 4 + 0);
      image.route(17, 4 + 1);
      image.route(18, 12 + 0);
      image.route(19, 12 + 1);
      for (int b = 0; b < 4; b++)
        image.route(8 + b, 16 + b);
      image.set_pe(1'b1, running[0], 4, 4);
      image.set_coef(16'($urandom), 16'($urandom));
      configure(image);
      bench.set_traffic(0, 80);
      bench.offer_percent[1] = 100;
      run_cycles(10);
      bench.offer_percent[3] = 100;
      run_cycles(300);
      bench.offer_percent[3] = 30;
      run_cycles(300);
      bench.offer_percent[1] = 25;
      bench.offer_percent[3] = 100;
      run_cycles(300);

      // both halves fed every cycle with the output always ready: one result per cycle each
      if (running == 1) begin
        int words;
        for (int p = 0; p < 4; p++)
          bench.ready_percent[p] = 100;
        bench.offer_percent[1] = 100;
        run_cycles(40);
        words = bench.words_out[2];
        run_cycles(200);
        if (bench.words_out[2] - words < 196)
          bench.fail($sformatf("split at full rate: %0d fused results in 200 cycles", bench.words_out[2] - words));
      end
      drain($sformatf("split halves apart, running %0d", running));
    end

    image.clear();
    image.set_width(1, 2'd1);
    image.set_width(0, 2'd1);
    image.route(16, 4 + 0);
    image.route(17, 4 + 1);
    image.route(0, 16);
    image.route(1, 17);
    image.set_pe(1'b1, 1'b1, 3, 0);
    image.set_coef(16'($urandom), 16'($urandom));
    configure(image);
    bench.set_traffic(0, 70);
    bench.offer_percent[1] = 100;
    results = bench.model.pe.results;
    run_cycles(400);
    drain("split one half");
    if (bench.model.pe.results - results < 200)
      bench.fail($sformatf("split one half: only %0d results", bench.model.pe.results - results));
    bench.require_words("split", 600, start_words);
  endtask

  // unrouted lanes, unrouted PE result lanes, conflicting selects
  task automatic test_routing();
    int start_words;
    int words;
    start_words = bench.total_words_out;

    // every channel input lane to every channel output lane
    for (int rotation = 0; rotation < 16; rotation++) begin
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, 2'($urandom_range(0, 3)));
      for (int o = 0; o < 16; o++) begin
        image.route(o, (o + rotation) % 16);
        image.set_depth(o, $urandom_range(0, 7));
      end
      configure(image);
      bench.set_traffic(90, 80);
      run_cycles(100);
      drain($sformatf("lane rotation %0d", rotation));
    end

    // every PE result lane to every channel output lane, every channel lane into every PE input lane
    for (int port = 0; port < 4; port++)
      for (int rotation = 0; rotation < 4; rotation++) begin
        int feed;
        feed = (port + 1) % 4;
        image.clear();
        for (int p = 0; p < 4; p++)
          image.set_width(p, 2'($urandom_range(0, 3)));
        image.set_width(port, 2'd2);
        for (int j = 0; j < 4; j++) begin
          image.route(16 + j, 4*feed + (j + rotation) % 4);
          image.route(4*port + (j + rotation) % 4, 16 + j);
        end
        for (int t = 0; t < 4; t++)
          if (t != port && (t + 2) % 4 != feed)
            for (int b = 0; b < 4; b++)
              image.route(4*t + b, 4*((t + 2) % 4) + b);
        image.set_pe(1'b0, 1'b1, $urandom_range(0, 20), 0);
        image.set_coef(16'($urandom), 16'($urandom));
        configure(image);
        bench.set_traffic(90, 80);
        words = bench.words_out[port];
        run_cycles(100);
        drain($sformatf("PE lanes on port %0d, rotation %0d", port, rotation));
        if (bench.words_out[port] - words < 40)
          bench.fail($sformatf("PE lanes on port %0d, rotation %0d: only %0d results", port, rotation,
                               bench.words_out[port] - words));
      end

    image.clear();
    image.set_width(0, 2'd2);
    image.set_width(1, 2'd1);
    image.route(4 + 0, 0 + 2);
    image.route(4 + 1, 0 + 3);
    configure(image);
    bench.set_traffic(0, 100);
    bench.offer_percent[0] = 100;
    words = bench.words_in[0];
    run_cycles(300);
    if (bench.words_in[0] - words < 280)
      bench.fail($sformatf("unrouted low lanes: input took %0d words in 300 cycles", bench.words_in[0] - words));
    drain("unrouted input lanes");

    image.clear();
    image.set_width(3, 2'd2);
    image.set_width(2, 2'd1);
    for (int b = 0; b < 4; b++)
      image.route(16 + b, 12 + b);
    image.route(8 + 0, 16 + 0);
    image.route(8 + 1, 16 + 1);
    image.set_pe(1'b0, 1'b1, 8, 0);
    image.set_coef(16'($urandom), 16'($urandom));
    configure(image);
    bench.set_traffic(0, 100);
    bench.offer_percent[3] = 100;
    words = bench.words_out[2];
    run_cycles(300);
    if (bench.words_out[2] - words < 250)
      bench.fail($sformatf("unrouted PE lanes: %0d results in 300 cycles", bench.words_out[2] - words));
    drain("unrouted PE result lanes");

    // e lane 0 wins n lane 0 from w lane 0 and s lane 0; w lane 1 still carries n lane 1
    image.clear();
    image.set_width(0, 2'd1);
    image.set_width(1, 2'd0);
    image.set_width(2, 2'd0);
    image.set_width(3, 2'd1);
    image.route(4 + 0, 0);
    image.route(12 + 0, 0);
    image.route(8 + 0, 0);
    image.route(12 + 1, 1);
    image.route(4 + 2, 2);
    image.route(8 + 3, 3);
    configure(image);
    if (bench.model.cfg.lane_used(12) || bench.model.cfg.lane_used(8) || !bench.model.cfg.lane_used(4))
      bench.fail("conflicting selects decoded wrongly");
    bench.set_traffic(90, 60);
    run_cycles(400);
    drain("conflicting selects");
    if (bench.words_out[2] == 0)
      bench.fail("conflicting selects: south lane 3 moved nothing");

    // new images without a reset between them
    test_recommit();
    bench.require_words("routing", 5000, start_words);
  endtask

  task automatic test_reset();
    int start_words;
    int held;
    int taken;
    start_words = bench.total_words_out;

    // mid-traffic with the neighbours reset too, then an offer and a ring shift in the first
    // cycle out of reset; the reserved byte goes first and is not 0, so a lost first shift shows
    image.clear();
    for (int p = 0; p < 4; p++)
      image.set_width(p, 2'($urandom_range(0, 3)));
    bench.random_channel_routes(image, 90);
    image.bytes[CFG_BYTES - 1] = 8'($urandom_range(1, 255));
    configure(image);
    bench.set_traffic(90, 70);
    run_cycles(150);
    bench.rst_drive = 1'b0;
    run_cycles(6);
    bench.rst_drive = 1'b1;
    bench.withdraw_senders();
    run_cycles(2);
    bench.first_cycle_offer = 1'b1;
    bench.queue_ring_load(image, 1'b0);
    bench.ring_ops.push(32'h0000_0200);
    run_cycles(1);
    bench.first_cycle_offer = 1'b0;
    wait_ring();
    run_cycles(4);
    bench.set_traffic(90, 70);
    run_cycles(300);
    drain("after a mid-traffic reset");

    // the tile's reset alone, at its minimum length: the neighbours keep their widths and
    // hold the words they offer until the tile, reloaded with the same image, takes them
    for (int round = 0; round < 3; round++) begin
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, 2'($urandom_range(0, 3)));
      bench.random_channel_routes(image, 90);
      image.bytes[CFG_BYTES - 1] = 8'($urandom_range(1, 255));
      configure(image);
      bench.set_traffic(90, 60);
      run_cycles($urandom_range(80, 150));
      bench.neighbours_kept = 1'b1;
      bench.rst_drive = 1'b0;
      run_cycles(4);
      bench.rst_drive = 1'b1;
      run_cycles(2);
      bench.queue_ring_load(image, 1'b0);
      bench.ring_ops.push(32'h0000_0200);
      wait_ring();
      held = 0;
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          held += int'(bench.send_hold[p][b]);
      if (held == 0)
        bench.fail($sformatf("reset alone, round %0d: no neighbour held a word across the reset", round));
      taken = bench.words_in[0] + bench.words_in[1] + bench.words_in[2] + bench.words_in[3];
      run_cycles(200);
      if (bench.words_in[0] + bench.words_in[1] + bench.words_in[2] + bench.words_in[3] - taken < 100)
        bench.fail($sformatf("reset alone, round %0d: the tile took few words after its reload", round));
      drain($sformatf("after a reset of the tile alone, round %0d", round));
      bench.neighbours_kept = 1'b0;
    end

    // minimum length from a random state, ring half shifted; the reload starts in the first cycle
    for (int round = 0; round < 6; round++) begin
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, 2'($urandom_range(0, 3)));
      if (round % 2 == 1)
        bench.random_pe_routes(image, 90);
      else
        bench.random_channel_routes(image, 90);
      configure(image);
      bench.set_traffic($urandom_range(50, 100), $urandom_range(30, 100));
      run_cycles($urandom_range(50, 150));
      repeat ($urandom_range(5, 30))
        bench.ring_ops.push(32'h0000_0100 | 32'($urandom_range(1, 255)));
      run_cycles($urandom_range(3, 8));
      bench.rst_drive = 1'b0;
      run_cycles(4);
      bench.rst_drive = 1'b1;
      bench.ring_ops.clear();
      bench.withdraw_senders();
      run_cycles(2);
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, 2'($urandom_range(0, 3)));
      bench.random_channel_routes(image, 90);
      image.bytes[CFG_BYTES - 1] = 8'($urandom_range(1, 255));
      bench.queue_ring_load(image, 1'b0);
      bench.ring_ops.push(32'h0000_0200);
      wait_ring();
      run_cycles(4);
      bench.set_traffic(90, 80);
      run_cycles(200);
      drain($sformatf("after a minimum reset, round %0d", round));
    end

    test_reset_offering();
    bench.require_words("reset", 1500, start_words);
  endtask

  // The tile's reset alone with every input offering a word in every cycle and every output
  // ready, every input lane routed one to one, so that every input ready is high when the
  // pin falls. The pin falls at a different cycle of the stream in each round, and the
  // neighbours hold their words across the reset and the reload of the same image.
  task automatic test_reset_offering();
    int taken;
    for (int round = 0; round < 6; round++) begin
      logic [1:0] code;
      code = 2'(2 - round % 3);
      bench.retime_image(image, $urandom_range(0, RETIME_DEPTH), code);

      // each later round starts from a drained tile, so its image is committed without a reset
      if (round == 0) begin
        configure(image);
      end else begin
        bench.queue_ring_load(image, 1'b0);
        bench.ring_ops.push(32'h0000_0200);
        wait_ring();
        run_cycles(4);
      end
      bench.set_traffic(100, 100);
      run_cycles(8 + 7 * round + $urandom_range(0, 6));
      bench.neighbours_kept = 1'b1;
      bench.rst_drive = 1'b0;
      run_cycles(4 + round % 3);
      bench.rst_drive = 1'b1;
      run_cycles(2);
      for (int p = 0; p < 4; p++)
        if (bench.ready_after_pin_low[p] !== 4'b1111)
          bench.fail($sformatf("reset while offering, round %0d: port %0d input ready %b in the cycle after the pin fell, expected 1111",
                               round, p, bench.ready_after_pin_low[p]));
      bench.queue_ring_load(image, 1'b0);
      bench.ring_ops.push(32'h0000_0200);
      wait_ring();
      taken = bench.words_in[0] + bench.words_in[1] + bench.words_in[2] + bench.words_in[3];
      run_cycles(40);
      if (bench.words_in[0] + bench.words_in[1] + bench.words_in[2] + bench.words_in[3] - taken < 4 * 30)
        bench.fail($sformatf("reset while offering, round %0d: the tile took few words after its reload", round));
      drain($sformatf("after a reset while every input offers, round %0d", round));
      bench.neighbours_kept = 1'b0;
    end
  endtask

  // A commit with no reset before it, after every word has left: whole words one to one,
  // so that no byte stays in a FIFO, then a new image that leaves some lanes unused.
  task automatic test_recommit();
    for (int round = 0; round < 6; round++) begin
      logic [1:0] code;
      code = 2'($urandom_range(0, 3));
      bench.retime_image(image, $urandom_range(0, 7), code);
      configure(image);
      bench.set_traffic(90, 70);
      run_cycles(200);
      drain($sformatf("recommit round %0d, first image", round));
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, code);
      bench.random_channel_routes(image, 50);
      bench.queue_ring_load(image, 1'b1);
      bench.ring_ops.push(32'h0000_0200);
      wait_ring();
      run_cycles(4);
      bench.set_traffic(90, 70);
      run_cycles(200);
      drain($sformatf("recommit round %0d, second image", round));
    end
  endtask

  task automatic test_random();
    int start_words;
    start_words = bench.total_words_out;
    for (int round = 0; round < 12; round++) begin
      image.clear();
      for (int p = 0; p < 4; p++)
        image.set_width(p, 2'($urandom_range(0, 3)));
      if (round % 4 == 3)
        bench.random_channel_routes(image, 95);
      else
        bench.random_pe_routes(image, 90);
      for (int o = 0; o < 20; o++)
        if ($urandom_range(0, 99) < 4)
          image.set_select(o, $urandom_range(1, 16));
      configure(image);
      bench.set_traffic($urandom_range(50, 100), $urandom_range(30, 100));
      bench.junk_ready = 1'($urandom_range(0, 1));
      bench.partial_percent = $urandom_range(0, 10);
      run_cycles(400);
      drain($sformatf("random round %0d", round));
    end
    bench.require_words("random", 2000, start_words);
  endtask

  // every channel fused and busy, the PE multiplying random data
  task automatic test_workload();
    int start;
    int counted [5];
    int window;
    real figure;
    image.clear();
    for (int p = 0; p < 4; p++)
      image.set_width(p, 2'd2);
    for (int b = 0; b < 4; b++) begin
      image.route(16 + b, 0 + b);
      image.route(8 + b, 16 + b);
      image.route(12 + b, 4 + b);
      image.route(4 + b, 12 + b);
      image.route(0 + b, 8 + b);
      image.set_depth(0 + b, 1);
      image.set_depth(12 + b, 2);
    end
    image.set_pe(1'b0, 1'b1, 15, 0);
    image.set_coef(16'($urandom_range(1, 65535)), 16'($urandom_range(1, 65535)));
    configure(image);
    bench.set_traffic(100, 100);
    run_cycles(64);

    // crossbar words: the four channel outputs, and the PE samples, each of which is one word of the north input
    window = 3000;
    for (int p = 0; p < 4; p++)
      counted[p] = bench.words_out[p];
    counted[4] = bench.words_in[0];
    start = bench.edge_index;
    $display("FIGURE stressmark_start_ns %0.3f", $realtime);
    run_cycles(window);
    $display("FIGURE stressmark_end_ns %0.3f", $realtime);
    figure = 0.0;
    for (int p = 0; p < 4; p++)
      figure += real'(bench.words_out[p] - counted[p]);
    figure += real'(bench.words_in[0] - counted[4]);
    figure = figure / real'(bench.edge_index - start);
    $display("FIGURE words_per_cycle %0.3f", figure);
    $display("FIGURE cycles %0d", bench.edge_index);
    drain("workload");
  endtask

  // watchdog
  initial begin
    int limit_cycles;
    limit_cycles = 200000;
    #1;
    #(period_ns * limit_cycles);
    $display("BENCH FAIL watchdog: %s ran past %0d cycles", bench.test_name, limit_cycles);
    $finish;
  end

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name))
      name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    bench = new(name);
    image = new();
    for (int p = 0; p < 4; p++) begin
      in_valid[p] = '0;
      in_data[p] = '0;
      out_ready[p] = '0;
    end
    fork
      cycle_engine();
    join_none
    $display("tile_tb: test %s seed %0d period %0.3f ns", name, seed, period_ns);

    // the pin is low from time 0 for the minimum of four cycles, and the tile
    // starts in whatever state the simulator gives it; every output is judged
    // from the third edge on, the first at which the reset has acted
    bench.rst_drive = 1'b0;
    run_cycles(2);
    bench.checks_on = 1'b1;
    run_cycles(1);
    bench.rst_drive = 1'b1;
    run_cycles(2);

    case (bench.test_name)
      "smoke": test_smoke();
      "widths": test_widths();
      "stalls": test_stalls();
      "retime": test_retime();
      "pe": test_pe();
      "fanout": test_fanout();
      "pe_stall": test_pe_stall();
      "split": test_split();
      "routing": test_routing();
      "reset": test_reset();
      "random": test_random();
      "workload": test_workload();
      "recommit": test_recommit();
      "reset_offering": test_reset_offering();
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    finish_run();
  end

endmodule
