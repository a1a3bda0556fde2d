// APB register crossing testbench
`timescale 1ns/1ps

// Flops and signals of the register block that the cases force or watch
`define LOST_STAGE1   dut.u_sync_cfg_lost.stage1
`define READ_REQUEST  dut.read_request
`define READ_ACK      dut.read_ack
`define CFG_REQUEST   dut.cfg_request
`define CFG_ACK       dut.cfg_ack

module evb_apb_cdc_tb;

  // Ports of the register block
  logic        pclk = 1'b0;
  logic        prst_n = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  wire  [7:0]  cfg_enable;
  wire  [12:0] cfg_limit;
  wire         cfg_loaded;
  logic [1:0]  count_stored = 2'd0;
  logic [1:0]  count_truncated = 2'd0;
  logic [1:0]  count_overflow = 2'd0;
  logic [3:0]  count_discarded = 4'd0;
  logic [3:0]  count_missing = 4'd0;
  logic        count_frame = 1'b0;
  logic [3:0]  count_check = 4'd0;

  evb_apb_regs dut (
    .pclk            (pclk),
    .prst_n          (prst_n),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_limit       (cfg_limit),
    .cfg_loaded      (cfg_loaded),
    .count_stored    (count_stored),
    .count_truncated (count_truncated),
    .count_overflow  (count_overflow),
    .count_discarded (count_discarded),
    .count_missing   (count_missing),
    .count_frame     (count_frame),
    .count_check     (count_check)
  );

  localparam bit [11:0] REG_GROUP_ENABLE = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h00C;
  localparam bit [11:0] REG_HITS_STORED  = 12'h010;
  localparam bit [11:0] REG_FRAMES_SENT  = 12'h024;

  localparam real CLK_NS = 12.5;
  localparam real PCLK_NS = 50.0;
  localparam real PCLK_OFFSET_NS = 17.3205;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int  READ_CYCLES = 12;

  // Failure and progress
  string late_failures[$];

  function automatic void fail(string reason);
    $display("BENCH FAIL apb_cdc: %s", reason);
    $fatal(1, "evb_apb_cdc_tb: %s", reason);
  endfunction

  function automatic void fail_later(string reason);
    $display("evb_apb_cdc_tb: failure noted: %s", reason);
    late_failures.push_back(reason);
  endfunction

  function automatic void note(string text);
    $display("evb_apb_cdc_tb: %s", text);
  endfunction

  // Clocks, asynchronous to each other
  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %0.0f ns", WATCHDOG_NS));
  end

  // ---------------------------------------------------------------------------
  // APB master
  // Inputs change at the falling edge of pclk, so the block samples them at the rising one.

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] value, output bit error, output int cycles);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 1;
    while (pready !== 1'b1) begin
      if (cycles > 40)
        fail($sformatf("APB access to %03h gets no pready in %0d cycles", address, cycles));
      @(negedge pclk);
      cycles++;
    end
    value = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    int cycles;
    apb_access(0, address, 32'd0, value, error, cycles);
    if (error)
      fail($sformatf("read of %03h ends with pslverr outside a core reset", address));
    if (cycles > READ_CYCLES)
      fail($sformatf("read of %03h takes %0d access cycles", address, cycles));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    int        cycles;
    apb_access(1, address, data, unused, error, cycles);
    if (error || cycles != 1)
      fail($sformatf("write of %08h to %03h ends with pslverr %0d after %0d access cycles", data, address, error,
                     cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Resets and counters

  // Both resets, then wait for the configuration and an idle STATUS
  task automatic start_both(input string name);
    bit [31:0] status;
    int        reads;

    rst_n = 1'b0;
    prst_n = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    prst_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (40) begin
      if (cfg_loaded === 1'b1)
        break;
      @(posedge pclk);
    end
    reads = 0;
    do begin
      apb_read(REG_STATUS, status);
      reads++;
      if (reads > 40)
        fail($sformatf("%s: STATUS reads %08h long after both resets", name, status));
    end while (status != 32'd0);
    if (cfg_loaded !== 1'b1 || cfg_enable !== 8'hFF)
      fail($sformatf("%s: STATUS is idle with cfg_loaded %b and cfg_enable %02h", name, cfg_loaded, cfg_enable));
    note($sformatf("%s: both resets done at %0.1f ns", name, $realtime));
  endtask

  // Count hits stored, two a cycle
  task automatic store_hits(input int pairs);
    repeat (pairs) begin
      @(negedge clk);
      count_stored = 2'd2;
    end
    @(negedge clk);
    count_stored = 2'd0;
    repeat (4) @(negedge clk);
  endtask

  // Keep a flop at its value through one more pclk edge, as a first stage that resolves late.
  // The value is copied first, because the simulator ignores a force under a condition
  // that reads the forced flop itself. A released flop keeps the forced value until its next edge.
  task automatic hold_lost_stage();
    bit old;
    old = `LOST_STAGE1;
    if (old)
      force `LOST_STAGE1 = 1'b1;
    else
      force `LOST_STAGE1 = 1'b0;
    @(posedge pclk);
    #1;
    release `LOST_STAGE1;
  endtask

  task automatic hold_read_ack();
    bit old;
    old = `READ_ACK;
    if (old)
      force `READ_ACK = 1'b1;
    else
      force `READ_ACK = 1'b0;
    @(posedge pclk);
    #1;
    release `READ_ACK;
  endtask

  // Release the core and check that it clears its counters and answers each read with its own counter
  task automatic after_core_reset(input string name);
    bit [31:0] value;
    bit [31:0] status;
    int        reads;

    @(posedge clk);
    #1;
    rst_n = 1'b1;
    reads = 0;
    do begin
      apb_read(REG_STATUS, status);
      reads++;
      if (reads > 40)
        fail($sformatf("%s: STATUS reads %08h long after rst_n rose", name, status));
    end while (status != 32'd0);
    apb_read(REG_FRAMES_SENT, value);
    if (value != 0)
      fail_later($sformatf("%s: FRAMES_SENT reads %0d after the core reset, not 0", name, value));
    apb_read(REG_HITS_STORED, value);
    if (value != 0)
      fail_later($sformatf("%s: HITS_STORED reads %0d after the core reset, not 0", name, value));
    store_hits(7);
    apb_read(REG_HITS_STORED, value);
    if (value != 14)
      fail_later($sformatf("%s: HITS_STORED reads %0d after 14 hits, not 14", name, value));
    apb_read(REG_FRAMES_SENT, value);
    if (value != 0)
      fail_later($sformatf("%s: FRAMES_SENT reads %0d, not 0", name, value));
  endtask

  // ---------------------------------------------------------------------------
  // Cases

  bit side_done;

  // A read of FRAMES_SENT (0) after one of HITS_STORED (182) meets a core reset before the core
  // takes its snapshot. One of the two crossings that the reset changes resolves an edge late.
  task automatic read_across_reset(input string name, input bit late_lost);
    bit [31:0] value;
    bit        error;
    int        cycles;

    start_both(name);
    store_hits(91);
    apb_read(REG_HITS_STORED, value);
    if (value != 182)
      fail($sformatf("%s: HITS_STORED reads %0d, expected 182", name, value));

    // assert the core reset 10 ns after the request of the next read toggles
    side_done = 1'b0;
    fork
      begin
        @(`READ_REQUEST);
        #10;
        if (`READ_ACK !== 1'b1)
          fail_later($sformatf("%s: read_ack is %b when the core reset comes, not 1", name, `READ_ACK));
        rst_n = 1'b0;
        note($sformatf("%s: core reset at %0.1f ns, 10 ns after the read request toggled", name, $realtime));
        if (late_lost)
          hold_lost_stage();
        else
          hold_read_ack();
        side_done = 1'b1;
      end
    join_none
    apb_access(0, REG_FRAMES_SENT, 32'd0, value, error, cycles);
    wait (side_done);
    note($sformatf("%s: FRAMES_SENT across the core reset reads %0d, pslverr %0d, %0d access cycles", name, value,
                   error, cycles));
    if (cycles > READ_CYCLES)
      fail_later($sformatf("%s: FRAMES_SENT read across the core reset takes %0d access cycles", name, cycles));
    if (value != 0)
      fail_later($sformatf("%s: FRAMES_SENT read across the core reset returns %0d with pslverr %0d, but the counter held 0 (HITS_STORED, read before it, is 182)",
                           name, value, error));

    repeat (20) @(posedge clk);
    after_core_reset(name);
  endtask

  // A GROUP_ENABLE write whose update is in flight meets a core reset, with the
  // cfg_lost first stage late. STATUS bit 1 must stay 1 until the core copy holds the value.
  realtime arrived;
  realtime released;
  bit      watching;
  bit [7:0] watched_value;

  always @(posedge clk)
    if (watching && rst_n && released > 0 && arrived < 0 && cfg_loaded === 1'b1 && cfg_enable === watched_value)
      arrived = $realtime;

  task automatic write_across_reset(input string name, input bit [7:0] enable);
    bit [31:0] status;
    bit        error;
    int        cycles;
    realtime   started;
    realtime   written;
    realtime   fell;

    start_both(name);
    arrived = -1.0;
    released = -1.0;
    fell = -1.0;
    watched_value = enable;
    watching = 1'b1;

    side_done = 1'b0;
    fork
      begin
        @(`CFG_REQUEST);
        #10;
        if (`CFG_ACK === `CFG_REQUEST)
          fail_later($sformatf("%s: the acknowledge is back when the core reset comes", name));
        rst_n = 1'b0;
        note($sformatf("%s: core reset at %0.1f ns, 10 ns after the update request toggled", name, $realtime));
        hold_lost_stage();
        repeat (16) @(posedge clk);
        #1;
        rst_n = 1'b1;
        released = $realtime;
        side_done = 1'b1;
      end
    join_none
    apb_write(REG_GROUP_ENABLE, {24'd0, enable});

    // STATUS bit 1 stays 1 until the value is in the core copy
    written = $realtime;
    forever begin
      started = $realtime;
      apb_access(0, REG_STATUS, 32'd0, status, error, cycles);
      if (error || cycles != 1)
        fail($sformatf("%s: STATUS read ends with pslverr %0d after %0d access cycles", name, error, cycles));
      if (!status[1]) begin
        if (arrived < 0 || arrived > started)
          fail_later($sformatf("%s: STATUS reads %08h at %0.1f ns, but GROUP_ENABLE %02h has not reached the core copy (cfg_enable %02h, cfg_loaded %b)",
                               name, status, $realtime, enable, cfg_enable, cfg_loaded));
        fell = $realtime;
        break;
      end
      if ($realtime - written > 4000.0)
        fail($sformatf("%s: STATUS bit 1 still 1 at %0.1f ns", name, $realtime));
    end
    wait (side_done);
    while (arrived < 0 && $realtime - released < 8 * PCLK_NS + 8 * CLK_NS + CLK_NS)
      @(posedge clk);
    watching = 1'b0;
    if (arrived < 0)
      fail_later($sformatf("%s: GROUP_ENABLE %02h has not reached the core copy %0.1f ns after rst_n rose (cfg_enable %02h, cfg_loaded %b)",
                           name, enable, $realtime - released, cfg_enable, cfg_loaded));
    else
      note($sformatf("%s: the core copy holds %02h %0.1f ns after rst_n rose, STATUS bit 1 fell %0.1f ns after it",
                     name, enable, arrived - released, fell - released));
    if (fell - released > 12 * PCLK_NS + 8 * CLK_NS + PCLK_NS)
      fail_later($sformatf("%s: STATUS bit 1 falls %0.1f ns after rst_n rose, beyond 12 pclk and 8 clk cycles", name,
                           fell - released));
  endtask

  initial begin : main
    note($sformatf("clk %0.2f ns, pclk %0.2f ns from %0.2f ns", CLK_NS, PCLK_NS, PCLK_OFFSET_NS));
    read_across_reset("read, cfg_lost late", 1);
    write_across_reset("write of 5A, cfg_lost late", 8'h5A);
    write_across_reset("write of A5, cfg_lost late", 8'hA5);
    read_across_reset("read, acknowledge late", 0);
    if (late_failures.size() != 0)
      fail(late_failures[0]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
