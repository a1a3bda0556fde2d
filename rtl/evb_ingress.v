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
    // words towards the head buffer beside the arbiter
    output wire        send,
    output wire [31:0] send_word,
    input  wire        credit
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

    // The head buffer holds two words of the group, so the entries here only ever hold
    // FIFO_DEPTH - 2 words while the group is enabled and three while it drains disabled
    localparam STORE_DEPTH = FIFO_DEPTH - 1;
    localparam INDEX_BITS = bits_for(STORE_DEPTH);
    localparam COUNT_BITS = bits_for(FIFO_DEPTH + 3);

    localparam [INDEX_BITS-1:0] LAST_INDEX = STORE_DEPTH[INDEX_BITS-1:0] - 1'b1;
    localparam [COUNT_BITS-1:0] FULL_COUNT = FIFO_DEPTH[COUNT_BITS-1:0];

    genvar e;

    reg  [INDEX_BITS-1:0] write_index;
    reg  [INDEX_BITS-1:0] read_index;
    reg  [COUNT_BITS-1:0] fill;
    reg  [1:0]            owed;
    reg                   ready;

    wire                  push = cg_valid & ready;
    wire                  not_empty = (fill != {COUNT_BITS{1'b0}});

    // Send while the head buffer has room, counting the credit returned in this cycle
    wire                  send_now = not_empty & (~owed[1] | credit);
    wire [COUNT_BITS-1:0] fill_next = fill + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, send_now};
    wire [1:0]            owed_next = owed + {1'b0, send_now} - {1'b0, credit};
    wire [COUNT_BITS-1:0] held_next = fill_next + {{(COUNT_BITS-2){1'b0}}, owed_next};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
            read_index <= {INDEX_BITS{1'b0}};
            fill <= {COUNT_BITS{1'b0}};
            owed <= 2'd0;
            ready <= 1'b0;
        end else begin
            if (push) begin
                write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
            end
            if (send_now) begin
                read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
            end
            fill <= fill_next;
            owed <= owed_next;

            // Stay ready while disabled, because the head buffer drops a word every cycle
            ready <= cfg_loaded & (~cfg_enable | (held_next < FULL_COUNT));
        end
    end

    // Entries, each half behind its own clock gate, and zeros past the last one
    wire [32*(1<<INDEX_BITS)-1:0] entries;

    generate
        if (STORE_DEPTH < (1 << INDEX_BITS)) begin : g_pad
            assign entries[32*(1<<INDEX_BITS)-1:32*STORE_DEPTH] = {(32*((1<<INDEX_BITS)-STORE_DEPTH)){1'b0}};
        end
    endgenerate

    generate
        for (e = 0; e < STORE_DEPTH; e = e + 1) begin : g_entry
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
    assign send = send_now;
    assign send_word = entries[32 * read_index +: 32];

endmodule
