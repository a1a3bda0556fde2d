// Column group input FIFO

module evb_ingress #(
    parameter FIFO_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_loaded,
    input  wire        cfg_enable,
    // column group port
    input  wire        cg_valid,
    input  wire [31:0] cg_data,
    output wire        cg_ready,
    // head towards the arbiter
    input  wire        pop,
    output wire        head_valid,
    output wire [31:0] head_word,
    output wire        active,
    output wire        drop
);

    function integer bits_for;
        input integer count;
        begin
            bits_for = 1;
            while ((1 << bits_for) < count) begin
                bits_for = bits_for + 1;
            end
        end
    endfunction

    localparam INDEX_BITS = bits_for(FIFO_DEPTH);
    localparam COUNT_BITS = bits_for(FIFO_DEPTH + 1);

    localparam [INDEX_BITS-1:0] LAST_INDEX = FIFO_DEPTH[INDEX_BITS-1:0] - 1'b1;
    localparam [COUNT_BITS-1:0] FULL_COUNT = FIFO_DEPTH[COUNT_BITS-1:0];

    genvar e;

    reg  [INDEX_BITS-1:0] write_index;
    reg  [INDEX_BITS-1:0] read_index;
    reg  [COUNT_BITS-1:0] fill;
    reg                   ready;
    reg                   enabled;

    wire                  push = cg_valid & ready;
    wire                  not_empty = (fill != {COUNT_BITS{1'b0}});

    // Drain the FIFO one word a cycle while the group is disabled
    wire                  take = not_empty & (enabled ? pop : 1'b1);
    wire [COUNT_BITS-1:0] fill_next = fill + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
            read_index <= {INDEX_BITS{1'b0}};
            fill <= {COUNT_BITS{1'b0}};
            ready <= 1'b0;
            enabled <= 1'b0;
        end else begin
            if (push) begin
                write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
            end
            if (take) begin
                read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
            end
            fill <= fill_next;
            enabled <= cfg_enable;

            // Stay ready while disabled, because the drain frees a place every cycle
            ready <= cfg_loaded & (~cfg_enable | (fill_next != FULL_COUNT));
        end
    end

    // Entries, each half behind its own clock gate
    wire [32*FIFO_DEPTH-1:0] entries;

    generate
        for (e = 0; e < FIFO_DEPTH; e = e + 1) begin : g_entry
            localparam [INDEX_BITS-1:0] INDEX = e;
            wire       write_here = push & (write_index == INDEX);
            wire       low_clock;
            wire       high_clock;
            reg [15:0] low_half;
            reg [15:0] high_half;

            evb_clock_gate u_gate_low (
                .clk     (clk),
                .enable  (write_here),
                .scan_en (scan_en),
                .gclk    (low_clock)
            );

            evb_clock_gate u_gate_high (
                .clk     (clk),
                .enable  (write_here),
                .scan_en (scan_en),
                .gclk    (high_clock)
            );

            always @(posedge low_clock) begin
                low_half <= cg_data[15:0];
            end

            always @(posedge high_clock) begin
                high_half <= cg_data[31:16];
            end

            assign entries[32 * e +: 32] = {high_half, low_half};
        end
    endgenerate

    assign cg_ready = ready;
    assign head_valid = not_empty;
    assign head_word = entries[32 * read_index +: 32];
    assign active = enabled;
    assign drop = not_empty & ~enabled;

endmodule
