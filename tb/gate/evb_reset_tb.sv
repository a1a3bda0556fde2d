// Reset from unknown state

module evb_reset_tb;

    localparam realtime CLK_HALF = 6.25ns;
    localparam realtime PCLK_HALF = 25ns;
    localparam int RESET_CYCLES = 4;
    localparam int SETTLE_CYCLES = 16;
    localparam int CHECK_CYCLES = 8;

    // Ports of the netlist, all inputs quiet
    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         presetn = 1'b1;
    logic         bcr = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = 8'd0;
    wire  [7:0]   scan_out;
    logic [7:0]   cg_valid = 8'd0;
    logic [255:0] cg_data = 256'd0;
    wire  [7:0]   cg_ready;
    wire  [63:0]  frame_data;
    wire          frame_valid;
    logic         frame_ready = 1'b0;
    logic [11:0]  paddr = 12'd0;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [31:0]  pwdata = 32'd0;
    wire  [31:0]  prdata;
    wire          pready;
    wire          pslverr;

    evb dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .bcr         (bcr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .cg_valid    (cg_valid),
        .cg_data     (cg_data),
        .cg_ready    (cg_ready),
        .frame_data  (frame_data),
        .frame_valid (frame_valid),
        .frame_ready (frame_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .paddr       (paddr),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr)
    );

    // Clocks
    always #(CLK_HALF) clk = !clk;
    always #(PCLK_HALF) pclk = !pclk;

    // Output checks
    int    misses [string];
    string in_reset [string];
    int    failures;

    function automatic string padded(string text, int width);
        string result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    function automatic string bits_text(logic [7:0] value, int width);
        return width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value);
    endfunction

    // Note the value in reset, where every control output must be 0
    task automatic sample_reset(string name, logic [7:0] value, int width);
        logic [7:0] bits = value & ((8'd1 << width) - 8'd1);
        in_reset[name] = bits_text(value, width);
        if (bits !== 8'd0) begin
            misses[name]++;
        end
    endtask

    // Count the cycles after reset with an unknown value, or with scan_out not 0
    task automatic sample_after(string name, logic [7:0] value, int width, bit must_be_zero);
        logic [7:0] bits = value & ((8'd1 << width) - 8'd1);
        if ($isunknown(bits) || (must_be_zero && bits != 8'd0)) begin
            misses[name]++;
        end
    endtask

    task automatic report(string name, logic [7:0] value, int width, string rule);
        string verdict = misses.exists(name) ? "FAIL" : "PASS";
        $display("reset: %s in reset %s after %s %s%s", padded(name, 11), padded(in_reset[name], 8),
                 padded(bits_text(value, width), 8), verdict, rule == "" ? "" : {"  ", rule});
        if (misses.exists(name)) begin
            failures++;
        end
    endtask

    task automatic sample_all(bit after_reset);
        if (after_reset) begin
            sample_after("cg_ready", cg_ready, 8, 1'b0);
            sample_after("frame_valid", {7'd0, frame_valid}, 1, 1'b0);
            sample_after("pready", {7'd0, pready}, 1, 1'b0);
            sample_after("pslverr", {7'd0, pslverr}, 1, 1'b0);
            sample_after("scan_out", scan_out, 8, 1'b1);
        end else begin
            sample_reset("cg_ready", cg_ready, 8);
            sample_reset("frame_valid", {7'd0, frame_valid}, 1);
            sample_reset("pready", {7'd0, pready}, 1);
            sample_reset("pslverr", {7'd0, pslverr}, 1);
            sample_reset("scan_out", scan_out, 8);
        end
    endtask

    initial begin
        failures = 0;

        // See the unknown start before the first clock edge
        #1ns;
        $display("reset: at start cg_ready %b, frame_valid %b, pready %b, pslverr %b", cg_ready, frame_valid, pready,
                 pslverr);
        if (!$isunknown({cg_ready, frame_valid, pready, pslverr})) begin
            $display("RESET FAIL: the control outputs are known before reset, so the run did not start from X");
            $fatal(1, "reset: no unknown start");
        end

        // Assert both resets with the clocks running
        rst_n = 1'b0;
        presetn = 1'b0;
        $display("reset: both resets asserted for %0d pclk cycles (%0d clk cycles)", RESET_CYCLES,
                 RESET_CYCLES * 4);
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge clk);
        sample_all(1'b0);

        // Release both away from either clock edge
        @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        $display("reset: released at %0.1f ns, quiet inputs for %0d pclk cycles", $realtime / 1ns, SETTLE_CYCLES);
        repeat (SETTLE_CYCLES) @(posedge pclk);

        // Sample the outputs between clk edges
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            sample_all(1'b1);
        end
        $display("reset: control outputs must be 0 in reset and known in the last %0d clk cycles", CHECK_CYCLES);
        report("cg_ready", cg_ready, 8, "");
        report("frame_valid", {7'd0, frame_valid}, 1, "");
        report("pready", {7'd0, pready}, 1, "");
        report("pslverr", {7'd0, pslverr}, 1, "");
        report("scan_out", scan_out, 8, "also 0 after reset, since scan_en is 0");

        // Data outputs are read only beside their valid or ready, so X is legal there
        $display("reset: %s %h  not checked, read only while frame_valid is 1", padded("frame_data", 11), frame_data);
        $display("reset: %s %h  not checked, read only while pready is 1 in an access", padded("prdata", 11), prdata);

        if (failures != 0) begin
            $display("RESET FAIL: %0d control outputs", failures);
            $fatal(1, "reset: %0d control outputs failed", failures);
        end
        $display("RESET PASS: every control output 0 in reset and known after it");
        $finish;
    end

endmodule
