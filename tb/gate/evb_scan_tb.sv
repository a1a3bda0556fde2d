// Scan shift testbench

module evb_scan_tb;

    localparam int CHAINS = 8;
    localparam int DOMAINS = 2;
    localparam realtime HALF_PERIOD = 6.25ns;

    // Ports of the netlist
    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         presetn = 1'b1;
    logic         bcr = 1'b0;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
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

    // Chain table: length, clock domain and polarity of each chain
    logic [31:0] chain_table [0:3 * CHAINS - 1];
    int          length [CHAINS];
    int          domain [CHAINS];
    bit          inverted [CHAINS];
    string       domain_name [DOMAINS] = '{"clk", "pclk"};

    // Pattern state
    bit          pattern [CHAINS][$];
    bit [31:0]   state [CHAINS];
    int          compared [CHAINS];
    int          mismatches [CHAINS];
    int          first_bit [CHAINS];
    logic        first_value [CHAINS];
    bit          first_expected [CHAINS];

    function automatic bit next_bit(int chain);
        bit [31:0] value = state[chain];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        state[chain] = value;
        return value[0];
    endfunction

    task automatic pulse(int clock);
        #(HALF_PERIOD);
        if (clock == 0) begin
            clk = 1'b1;
        end else begin
            pclk = 1'b1;
        end
        #(HALF_PERIOD);
        if (clock == 0) begin
            clk = 1'b0;
        end else begin
            pclk = 1'b0;
        end
    endtask

    // Shift every chain of one clock domain at once
    task automatic shift_domain(int clock, int margin);
        int cycles = 0;
        int chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (domain[chain] == clock) begin
                pattern[chain].delete();
                for (int position = 0; position < length[chain] + margin; position++) begin
                    pattern[chain].push_back(next_bit(chain));
                end
                if (2 * length[chain] + margin > cycles) begin
                    cycles = 2 * length[chain] + margin;
                end
                chains++;
            end
        end
        $display("scan: shifting %0d chains on %s for %0d cycles", chains, domain_name[clock], cycles);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (domain[chain] != clock) begin
                    continue;
                end

                // Compare the bit that entered length cycles ago
                if (cycle >= length[chain] && cycle - length[chain] < pattern[chain].size()) begin
                    bit expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_bit[chain] = cycle - length[chain];
                            first_value[chain] = scan_out[chain];
                            first_expected[chain] = expected;
                        end
                        mismatches[chain]++;
                    end
                end

                // Drive the next bit, then filler after the pattern
                if (cycle < pattern[chain].size()) begin
                    scan_in[chain] = pattern[chain][cycle];
                end else begin
                    scan_in[chain] = next_bit(chain);
                end
            end
            pulse(clock);
            if (cycle % 1000 == 999) begin
                $display("scan: %s cycle %0d of %0d", domain_name[clock], cycle + 1, cycles);
            end
        end
    endtask

    initial begin
        string table_file;
        int seed;
        int margin;
        int failed;

        seed = 1;
        margin = 64;
        failed = 0;

        if (!$value$plusargs("chains=%s", table_file)) begin
            $fatal(1, "scan: no chain table given (+chains=FILE)");
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("margin=%d", margin));

        // Read the chain table
        for (int index = 0; index < 3 * CHAINS; index++) begin
            chain_table[index] = 32'hFFFF_FFFF;
        end
        $readmemh(table_file, chain_table);
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = chain_table[3 * chain];
            domain[chain] = chain_table[3 * chain + 1];
            inverted[chain] = chain_table[3 * chain + 2][0];
            if (length[chain] <= 0 || length[chain] > 100000 || domain[chain] < 0 || domain[chain] >= DOMAINS) begin
                $fatal(1, "scan: chain %0d has no valid entry in %s", chain, table_file);
            end
            state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain + 1);
            first_bit[chain] = -1;
        end
        $display("scan: chain table %s, seed %0d, margin %0d", table_file, seed, margin);

        // Hold the resets inactive; test mode bypasses their synchronizers
        #(HALF_PERIOD);
        for (int clock = 0; clock < DOMAINS; clock++) begin
            shift_domain(clock, margin);
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && compared[chain] == length[chain] + margin) begin
                $display("scan: chain %0d %4s length %5d  PASS  %0d bits compared", chain, domain_name[domain[chain]],
                         length[chain], compared[chain]);
            end else begin
                failed++;
                $display("scan: chain %0d %4s length %5d  FAIL  %0d of %0d bits differ, first at bit %0d: %b, expected %b",
                         chain, domain_name[domain[chain]], length[chain], mismatches[chain], compared[chain],
                         first_bit[chain], first_value[chain], first_expected[chain]);
            end
        end
        if (failed != 0) begin
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1, "scan: %0d chains failed", failed);
        end
        $display("SCAN PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
