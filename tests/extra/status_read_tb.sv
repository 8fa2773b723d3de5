// Directed testbench of STATUS reads requested in the clk cycles around the first offer to the full list.
`timescale 1ns/1ps

module status_read_tb;

  // CLOCKS
  localparam int CTL_RATIO = 5;                    // clk cycles per ctl_clk cycle
  localparam int CTL_HIGH = 2;

  // SEARCH
  localparam int POSITIONS = 8;
  localparam int READOUT_DELAY = 160;              // top_seq, from the last in-window sample to the command
  localparam int COMMAND_TO_OFFER = 83;            // from the readout command to the first offer to the full list
  localparam int START_MARGIN = 64;                // clk cycles from the start's acknowledge to the strobe
  localparam int OFFSETS[4] = '{-2, -1, 0, 1};
  localparam int ENTRIES = 16;

  // LIMITS
  localparam int ACK_TIMEOUT = 40;                 // ctl_clk cycles
  localparam int LIST_TIMEOUT = 20000;             // clk cycles
  localparam longint WATCHDOG = 400000;

  // REGISTERS
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_WIN_LEN_M1 = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h006;
  localparam logic [11:0] ADDR_REPLICA_PTR = 12'h009;
  localparam logic [11:0] ADDR_REPLICA_DATA = 12'h00A;
  localparam int TRUNCATED_BIT = 14;

  real  period_ns;
  int   slot;                                      // clk cycles from one sample to the next
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         dfe_valid = 1'b0;
  logic         dfe_ssb = 1'b0;
  logic [11:0]  dfe_ant0_i = '0;
  logic [11:0]  dfe_ant0_q = '0;
  logic [11:0]  dfe_ant1_i = '0;
  logic [11:0]  dfe_ant1_q = '0;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic         cand_ready = 1'b1;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [11:0]  ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic [35:0]  scan_out;

  srch_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .dfe_valid  (dfe_valid),
    .dfe_ssb    (dfe_ssb),
    .dfe_ant0_i (dfe_ant0_i),
    .dfe_ant0_q (dfe_ant0_q),
    .dfe_ant1_i (dfe_ant1_i),
    .dfe_ant1_q (dfe_ant1_q),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready),
    .ctl_req    (ctl_req),
    .ctl_we     (ctl_we),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out)
  );

  longint cycle = 0;                               // rising clk edges so far
  bit     failed = 1'b0;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL status_read slot %0d: %s (cycle %0d, time %0t)", slot, reason, cycle, $time);
    $error("bench failure");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    if (!$value$plusargs("slot=%d", slot)) slot = 160;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ctl_clk rises at a falling edge of clk once in every five cycles and falls two cycles later. A new
  // ctl_phase holds it low until a cycle of that phase comes round, so that the bench can choose the clk
  // cycle in which a request is taken.
  int     ctl_phase = 0;
  longint ctl_rise = 0;

  always @(negedge clk) begin
    if (ctl_clk && cycle - ctl_rise == CTL_HIGH) begin
      ctl_clk = 1'b0;
    end else if (!ctl_clk && cycle - ctl_rise >= CTL_RATIO && cycle % CTL_RATIO == ctl_phase) begin
      ctl_clk = 1'b1;
      ctl_rise = cycle;
    end
  end

  // MONITORS
  // The monitors bound into the design write these. A mutant run flattens the top, so there they bind to
  // nothing, and the bench checks the reads against the offer's cycle from its own count alone.
  bit     monitors_bound = 1'b0;
  longint offer_cycle = -1;                        // first offer to the full list since the last clear
  longint load_cycle = -1;                         // last load of read data in the main domain
  int     collisions = 0;

  // FRONT END
  // One sample every slot cycles from the strobe on, with data that repeats in every pass.
  bit     streaming = 1'b0;
  int     sent = 0;
  longint next_sample = 0;

  function automatic logic [47:0] sample_value(input int index);
    logic [63:0] mixed;
    mixed = 64'(index + 1) * 64'h9E3779B97F4A7C15;
    return mixed[63:16];
  endfunction

  always @(negedge clk) begin
    dfe_valid = 1'b0;
    dfe_ssb = 1'b0;
    if (streaming && cycle + 1 == next_sample) begin
      {dfe_ant1_q, dfe_ant1_i, dfe_ant0_q, dfe_ant0_i} = sample_value(sent);
      dfe_ssb = (sent == 0);
      dfe_valid = 1'b1;
      sent = sent + 1;
      next_sample = next_sample + slot;
    end
  end

  // CANDIDATE PORT
  int lists = 0;
  int list_count = -1;

  always @(posedge clk) begin
    if (rst_n && cand_valid === 1'b1 && cand_ready && cand_data[63]) begin
      lists = lists + 1;
      list_count = int'(cand_data[4:0]);
    end
  end

  // REGISTER ACCESS
  // Requests rise at a falling edge of ctl_clk, except the timed read, and fall at the falling edge after
  // the acknowledge.
  task automatic raise_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    ctl_req = 1'b1;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = data;
  endtask

  task automatic finish_request(output logic [31:0] read_data);
    int waited = 0;
    do begin
      @(negedge ctl_clk);
      waited = waited + 1;
      if (waited > ACK_TIMEOUT) fail($sformatf("no ctl_ack for the request to %03h", ctl_addr));
    end while (ctl_ack !== 1'b1);
    read_data = ctl_rdata;
    @(negedge ctl_clk);
    ctl_req = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge ctl_clk);
    raise_request(1'b1, address, data);
    finish_request(unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge ctl_clk);
    raise_request(1'b0, address, 32'h0);
    finish_request(data);
  endtask

  // RESETS
  task automatic main_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // REPLICAS
  // The replica store keeps its contents across the main reset, so the three roots are loaded once.
  task automatic load_replicas();
    logic [63:0] mixed;
    write_register(ADDR_REPLICA_PTR, 32'h0);
    for (int group = 0; group < 192; group++) begin
      mixed = 64'(group + 7) * 64'hC2B2AE3D27D4EB4F;
      write_register(ADDR_REPLICA_DATA, {8'h00, mixed[55:32]});
    end
  endtask

  // PASS
  // Each pass starts from a main reset with the same settings and samples, so the first offer to the full
  // list comes the same number of cycles after the strobe. The read is raised a quarter cycle into the
  // chosen cycle and taken by the ctl_clk edge at the middle of it, the fastest crossing there is.
  int     offer_delay;
  string  results = "";

  task automatic search_pass(input int offset);
    logic [31:0] status;
    longint strobe_edge;
    longint expected_offer;
    longint request_cycle;
    bit expected;
    int lists_before;

    main_reset();
    write_register(ADDR_WIN_LEN_M1, 32'(POSITIONS - 1));
    write_register(ADDR_THRESHOLD, 32'h0);
    write_register(ADDR_CTRL, 32'h1);

    strobe_edge = cycle + START_MARGIN;
    expected_offer = strobe_edge + offer_delay;
    request_cycle = expected_offer + offset;
    ctl_phase = int'(request_cycle % CTL_RATIO);
    lists_before = lists;
    sent = 0;
    next_sample = strobe_edge;
    streaming = 1'b1;

    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (cycle < request_cycle);
    if (cycle != request_cycle) fail($sformatf("read for offset %0d raised late", offset));
    raise_request(1'b0, ADDR_STATUS, 32'h0);
    finish_request(status);

    while (lists == lists_before) begin
      @(posedge clk);
      if (cycle - request_cycle > LIST_TIMEOUT) fail("no status word after the search");
    end
    streaming = 1'b0;

    if (monitors_bound) begin
      if (offer_cycle != expected_offer)
        fail($sformatf("first offer to the full list in cycle %0d, %0d after the strobe, expected %0d", offer_cycle,
                       offer_cycle - strobe_edge, offer_delay));
      if (load_cycle != request_cycle + 2)
        fail($sformatf("read requested in cycle %0d loaded in cycle %0d, not by the fastest crossing", request_cycle,
                       load_cycle));
    end

    expected = (offset >= -1);
    if (monitors_bound)
      $display("read requested %0d cycles after the offer, STATUS loaded at the clk edge %0d after the request, LIST_TRUNCATED %0d",
               offset, load_cycle - request_cycle + 1, status[TRUNCATED_BIT]);
    else
      $display("read requested %0d cycles after the offer, LIST_TRUNCATED %0d", offset, status[TRUNCATED_BIT]);
    results = {results, $sformatf(" %0d:%0d", offset, status[TRUNCATED_BIT])};
    if (offset >= 0 && status[TRUNCATED_BIT] !== 1'b1)
      fail($sformatf("read requested %0d cycles after the offer to the full list shows LIST_TRUNCATED clear", offset));
    if (status[TRUNCATED_BIT] !== expected)
      fail($sformatf("read requested %0d cycles after the offer shows LIST_TRUNCATED %b, the fastest crossing gives %b",
                     offset, status[TRUNCATED_BIT], expected));

    if (list_count != ENTRIES) fail($sformatf("status word counts %0d entries", list_count));
    read_register(ADDR_STATUS, status);
    if (status[TRUNCATED_BIT] !== 1'b1 || status[0] !== 1'b0 || status[13:9] !== 5'(ENTRIES))
      fail($sformatf("STATUS %08h after the list", status));
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        while (cycle < WATCHDOG) @(posedge clk);
        fail("watchdog");
      end
    join_none

    // At 160 cycles a sample the sample after the window meets the readout command, which then leaves a
    // cycle later.
    offer_delay = (POSITIONS - 1) * slot + READOUT_DELAY + COMMAND_TO_OFFER;
    if (slot == READOUT_DELAY) offer_delay = offer_delay + 1;

    repeat (64) @(posedge clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge ctl_clk);
    load_replicas();

    foreach (OFFSETS[index]) search_pass(OFFSETS[index]);

    $display("LIST_TRUNCATED by request offset:%s; offer %0d cycles after the strobe at %0d cycles a sample", results,
             offer_delay, slot);
    if (monitors_bound) begin
      $display("%0d readout commands met a sample", collisions);
      if (slot == READOUT_DELAY && collisions != $size(OFFSETS))
        fail($sformatf("%0d of %0d readout commands met a sample", collisions, $size(OFFSETS)));
      if (slot != READOUT_DELAY && collisions != 0) fail($sformatf("%0d readout commands met a sample", collisions));
    end else begin
      $display("monitors not bound: offer cycle from the count of %0d cycles", offer_delay);
    end
    $display("checked %0d timed reads in %0d searches, %0d cycles", $size(OFFSETS), lists, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// The first offer to the full list since the last clear.
module offer_monitor (
  input logic clk,
  input logic reset_n,
  input logic clear,
  input logic insert,
  input logic full
);

  initial status_read_tb.monitors_bound = 1'b1;

  always @(posedge clk) begin
    if (reset_n !== 1'b1 || clear === 1'b1) begin
      status_read_tb.offer_cycle <= -1;
    end else if (insert === 1'b1 && full === 1'b1 && status_read_tb.offer_cycle < 0) begin
      status_read_tb.offer_cycle <= status_read_tb.cycle;
    end
  end

endmodule

module load_monitor (
  input logic clk,
  input logic access,
  input logic access_write
);

  always @(posedge clk) begin
    if (access === 1'b1 && access_write === 1'b0) status_read_tb.load_cycle <= status_read_tb.cycle;
  end

endmodule

// A sample and the readout command in the same cycle: the sample is launched and the command follows in the
// next cycle.
module collision_monitor (
  input logic        clk,
  input logic        reset_n,
  input logic        sample_valid,
  input logic        command_request,
  input logic        launch,
  input logic [63:0] launch_word
);

  logic collided = 1'b0;

  always @(posedge clk) begin
    if (collided && !(command_request === 1'b1 && sample_valid === 1'b0 && launch_word[63:62] === 2'b01))
      status_read_tb.fail("the readout command did not follow the sample that it met");
    if (reset_n === 1'b1 && sample_valid === 1'b1 && command_request === 1'b1) begin
      if (!(launch === 1'b1 && launch_word[63:62] === 2'b00)) status_read_tb.fail("a sample met the readout command and was not launched");
      status_read_tb.collisions = status_read_tb.collisions + 1;
    end
    collided <= reset_n === 1'b1 && sample_valid === 1'b1 && command_request === 1'b1;
  end

endmodule

bind top_rank offer_monitor u_offer_monitor (.clk(clk), .reset_n(reset_n), .clear(clear), .insert(insert),
                                             .full(entry_valid[15]));
bind top_ctl_cdc load_monitor u_load_monitor (.clk(clk), .access(access), .access_write(access_write));
bind top_seq collision_monitor u_collision_monitor (.clk(clk), .reset_n(reset_n), .sample_valid(sample_valid),
                                                    .command_request(command_request), .launch(launch),
                                                    .launch_word(launch_word));
