`timescale 1ns/1ps

module isolation_sim_tb;

  localparam int TILES = 8;
  localparam int IMAGE_WORDS = 12;
  localparam int WORDS = 16;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_VERIFY = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5046_4301;
  localparam int STATE_ON = 7;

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
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pwr_req = 1'b0;
  logic pwr_good = 1'b0;
  logic pwr_ack;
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
  logic [39:0] scan_out;

  cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(3'b000),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_req(pwr_req),
    .pwr_good(pwr_good),
    .pwr_ack(pwr_ack),
    .ch_n_in_data(ch_n_in_data),
    .ch_n_in_valid(ch_n_in_valid),
    .ch_n_in_ready(ch_n_in_ready),
    .ch_n_out_data(ch_n_out_data),
    .ch_n_out_valid(ch_n_out_valid),
    .ch_n_out_ready(ch_n_out_ready),
    .ch_s_in_data(ch_s_in_data),
    .ch_s_in_valid(ch_s_in_valid),
    .ch_s_in_ready(ch_s_in_ready),
    .ch_s_out_data(ch_s_out_data),
    .ch_s_out_valid(ch_s_out_valid),
    .ch_s_out_ready(ch_s_out_ready),
    .ch_e_in_data(ch_e_in_data),
    .ch_e_in_valid(ch_e_in_valid),
    .ch_e_in_ready(ch_e_in_ready),
    .ch_e_out_data(ch_e_out_data),
    .ch_e_out_valid(ch_e_out_valid),
    .ch_e_out_ready(ch_e_out_ready),
    .ch_w_in_data(ch_w_in_data),
    .ch_w_in_valid(ch_w_in_valid),
    .ch_w_in_ready(ch_w_in_ready),
    .ch_w_out_data(ch_w_out_data),
    .ch_w_out_valid(ch_w_out_valid),
    .ch_w_out_ready(ch_w_out_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out)
  );

  `include "probes.svh"

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  // Icarus can keep the first result of $isunknown over a concatenation of
  // nets, so unknowns are found by a reduction instead.
  function automatic bit unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // isolation: a tile's outputs are X while its enable is closed or unknown
  logic [7:0] channel_closed_value;
  logic [7:0] ring_closed_value;
  bit calibrated = 1'b0;
  bit [7:0] channel_forced = '0;
  bit [7:0] ring_forced = '0;
  bit isolated;
  int release_seen [TILES];
  bit known_before_release [TILES];

  initial begin
    for (int t = 0; t < TILES; t++) begin
      isolate_channel(t);
      isolate_ring(t);
    end
    channel_forced = '1;
    ring_forced = '1;
  end

  always @(channel_enable or ring_enable or calibrated) begin
    for (int t = 0; t < TILES; t++) begin
      isolated = !calibrated || channel_enable[t] !== ~channel_closed_value[t];
      if (isolated && !channel_forced[t]) begin
        isolate_channel(t);
        channel_forced[t] = 1'b1;
      end else if (!isolated && channel_forced[t]) begin
        open_channel(t);
        channel_forced[t] = 1'b0;
        release_seen[t]++;
        if (!known_before_release[t]) fail($sformatf("tile %0d has unknown registers when its channel enable is released", t));
      end
      isolated = !calibrated || ring_enable[t] !== ~ring_closed_value[t];
      if (isolated && !ring_forced[t]) begin
        isolate_ring(t);
        ring_forced[t] = 1'b1;
      end else if (!isolated && ring_forced[t]) begin
        open_ring(t);
        ring_forced[t] = 1'b0;
      end
    end
  end

  // the always-on side: every register and output port known from the end of reset
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int isolated_cycles = 0;
  int tiles_known = 0;
  int releases = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if (channel_forced != 0 || ring_forced != 0) isolated_cycles++;
      if (top_unknown()) begin
        unknown_cycles++;
        if (unknown_cycles <= 3) begin
          fail($sformatf("unknown always-on register, channel clamps closed %b, ring clamps closed %b", channel_forced, ring_forced));
          report_top_unknown();
        end
      end
      if (unknown({apb_prdata, apb_pready, apb_pslverr, pwr_ack, ch_n_in_ready, ch_n_out_data, ch_n_out_valid,
                      ch_s_in_ready, ch_s_out_data, ch_s_out_valid, ch_e_in_ready, ch_e_out_data, ch_e_out_valid,
                      ch_w_in_ready, ch_w_out_data, ch_w_out_valid, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 3) begin
          fail($sformatf("unknown output port, channel clamps closed %b, ring clamps closed %b", channel_forced, ring_forced));
          report_port_unknown();
        end
      end
      // R6: a tile's registers are read in the cycle before its channel enable opens
      for (int t = 0; t < TILES; t++) begin
        if (channel_forced[t] && !ring_forced[t]) known_before_release[t] = !tile_unknown(t);
      end
    end
  end

  task automatic report_port_unknown();
    if (unknown(apb_prdata)) $display("  apb_prdata %h", apb_prdata);
    if (unknown({apb_pready, apb_pslverr, pwr_ack})) $display("  apb_pready %b apb_pslverr %b pwr_ack %b", apb_pready, apb_pslverr, pwr_ack);
    if (unknown({ch_n_in_ready, ch_n_out_valid, ch_n_out_data})) $display("  ch_n in_ready %h out_valid %h out_data %h", ch_n_in_ready, ch_n_out_valid, ch_n_out_data);
    if (unknown({ch_s_in_ready, ch_s_out_valid, ch_s_out_data})) $display("  ch_s in_ready %h out_valid %h out_data %h", ch_s_in_ready, ch_s_out_valid, ch_s_out_data);
    if (unknown({ch_e_in_ready, ch_e_out_valid, ch_e_out_data})) $display("  ch_e in_ready %h out_valid %h out_data %h", ch_e_in_ready, ch_e_out_valid, ch_e_out_data);
    if (unknown({ch_w_in_ready, ch_w_out_valid, ch_w_out_data})) $display("  ch_w in_ready %h out_valid %h out_data %h", ch_w_in_ready, ch_w_out_valid, ch_w_out_data);
    if (unknown(scan_out)) $display("  scan_out %h", scan_out);
  endtask

  // APB master on pclk
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 3000);
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %h never completed", addr));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, addr, data, unused, error);
    if (error !== 1'b0) fail($sformatf("APB write of %h gave PSLVERR", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, '0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read of %h gave PSLVERR", addr));
  endtask

  // Tile 0 passes its west input to its north output, so that boundary
  // channel ch_w 0 feeds ch_n 0; the other tiles get random images, which no
  // traffic reaches.
  logic [7:0] image [TILES][48];

  function automatic logic [11:0] image_address(int t, int w);
    return 12'h400 + 12'(64 * t) + 12'(4 * w);
  endfunction

  function automatic logic [31:0] image_word(int t, int w);
    return {image[t][4*w+3], image[t][4*w+2], image[t][4*w+1], image[t][4*w]};
  endfunction

  task automatic make_image();
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < 48; b++) image[t][b] = 8'($urandom(seed));
    end
    for (int b = 0; b < 47; b++) image[0][b] = 8'h00;
    image[0][0] = 8'hAA;
    for (int lane = 0; lane < 4; lane++) image[0][7 + lane] = 8'(13 + lane);
  endtask

  task automatic write_image();
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < IMAGE_WORDS; w++) apb_write(image_address(t, w), image_word(t, w));
    end
  endtask

  task automatic check_image();
    logic [31:0] data;
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < IMAGE_WORDS; w++) begin
        apb_read(image_address(t, w), data);
        if (data !== image_word(t, w)) fail($sformatf("IMAGE tile %0d word %0d reads %h, expected %h", t, w, data, image_word(t, w)));
      end
    end
  endtask

  // state ON, pwr_ack, no load, no verify failure, pwr_good and pwr_req; VERIFY 0
  int verify_total = 0;

  task automatic check_on();
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if (data[3:0] !== 4'(STATE_ON) || data[8:4] !== 5'b11001) fail($sformatf("STATUS %h after power-up", data));
    apb_read(ADDR_VERIFY, data);
    if (unknown(data[8:0]) || data[8:0] != 0) fail($sformatf("VERIFY %h after the ring load", data));
    if (!unknown(data[8:0])) verify_total += int'(data[8:0]);
  endtask

  // words from ch_w 0 through tile 0 to ch_n 0, checked in order
  int received_total = 0;

  task automatic traffic();
    logic [31:0] words [WORDS];
    int sent;
    int received;
    int waited;
    for (int k = 0; k < WORDS; k++) words[k] = $urandom(seed);
    sent = 0;
    received = 0;
    waited = 0;
    ch_n_out_ready[3:0] = 4'hF;
    while (received < WORDS && waited < 400) begin
      @(negedge clk);
      ch_w_in_valid[3:0] = sent < WORDS ? 4'hF : 4'h0;
      ch_w_in_data[31:0] = sent < WORDS ? words[sent] : '0;
      @(posedge clk);
      waited++;
      if (ch_w_in_valid[3:0] == 4'hF && ch_w_in_ready[0] === 1'b1) sent++;
      if (ch_n_out_valid[3:0] === 4'hF) begin
        if (ch_n_out_data[31:0] !== words[received]) begin
          fail($sformatf("word %0d at ch_n 0 is %h, expected %h", received, ch_n_out_data[31:0], words[received]));
        end
        received++;
      end
    end
    @(negedge clk);
    ch_w_in_valid[3:0] = 4'h0;
    if (received < WORDS) fail($sformatf("%0d of %0d words arrived at ch_n 0", received, WORDS));
    received_total += received;
  endtask

  // pwr_ack must stay 1 through a reload
  bit ack_held = 1'b0;

  always @(negedge clk) begin
    if (ack_held && pwr_ack !== 1'b1) fail("pwr_ack left 1 during the reload");
  end

  task automatic wait_ack(bit value, int limit);
    int waited;
    waited = 0;
    while (pwr_ack !== value && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pwr_ack !== value) fail($sformatf("pwr_ack did not become %0d within %0d cycles", value, limit));
  endtask

  task automatic reload();
    logic [31:0] data;
    int polls;
    ack_held = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while ((data[3:0] !== 4'(STATE_ON) || data[5] !== 1'b0 || channel_forced != 0) && polls < 400);
    if (data[3:0] !== 4'(STATE_ON)) fail("the reload did not return to ON");
    ack_held = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    void'($value$plusargs("seed=%d", seed));

    // reset both domains from an unknown state, with the array off
    repeat (8) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(negedge clk);
    if (unknown({channel_enable, ring_enable})) fail($sformatf("isolation enables %b %b after reset", channel_enable, ring_enable));
    channel_closed_value = channel_enable;
    ring_closed_value = ring_enable;
    calibrated = 1'b1;
    checking = 1'b1;

    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    make_image();
    write_image();

    // power-up with the tiles' outputs unknown until their clamps open
    @(negedge clk);
    pwr_req = 1'b1;
    repeat (20) @(negedge clk);
    pwr_good = 1'b1;
    wait_ack(1'b1, 4000);
    check_on();
    check_image();
    traffic();

    // reload through CTRL, again with the outputs unknown while isolated
    reload();
    check_on();
    traffic();

    for (int t = 0; t < TILES; t++) begin
      releases += release_seen[t];
      if (release_seen[t] != 2) fail($sformatf("tile %0d channel enable released %0d times, expected 2", t, release_seen[t]));
      if (known_before_release[t]) tiles_known++;
    end
    if (errors == 0 && unknown_cycles == 0) begin
      $display("ISOLATION PASS unknowns=0 isolated_cycles=%0d top_registers=%0d tile_registers=%0d releases=%0d verify=%0d words=%0d cycles=%0d",
               isolated_cycles, TOP_REGISTERS, TILE_REGISTERS, releases, verify_total, received_total, cycle);
    end else begin
      $display("ISOLATION FAIL unknowns=%0d isolated_cycles=%0d errors=%0d releases=%0d verify=%0d words=%0d cycles=%0d",
               unknown_cycles, isolated_cycles, errors, releases, verify_total, received_total, cycle);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("ISOLATION FAIL watchdog errors=%0d cycles=%0d", errors, cycle);
    $finish;
  end

endmodule
