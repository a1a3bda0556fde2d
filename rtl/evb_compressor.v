// Frame compressor

module evb_compressor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        seq_valid,
    output wire        seq_ready,
    input  wire        seq_header,
    input  wire [63:0] seq_header_word,
    input  wire [2:0]  seq_count,
    input  wire [87:0] seq_hits,
    input  wire [43:0] seq_base,
    input  wire        seq_last,
    output wire [63:0] frame_data,
    output wire        frame_valid,
    input  wire        frame_ready,
    output wire        frame_sent
);

    // Run the CRC bit by bit over data[width-1:0]
    function [15:0] crc_serial;
        input [15:0] crc_in;
        input [63:0] data;
        input integer width;
        integer i;
        reg [15:0] crc;
        reg feedback;
        begin
            crc = crc_in;
            for (i = width - 1; i >= 0; i = i - 1) begin
                feedback = crc[15] ^ data[i];
                crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
            crc_serial = crc;
        end
    endfunction

    // Tell whether x is below y by indexing a thermometer code of y with x. Written as a
    // borrow chain, the compare is mapped onto full adders, which are slow here.
    function below;
        input [2:0] x;
        input [2:0] y;
        integer v;
        reg [7:0] above;
        begin
            for (v = 0; v < 8; v = v + 1) begin
                above[v] = (y > v);
            end
            below = above[x];
        end
    endfunction

    // Tell whether x is y + 1: x and y agree above some bit k that is set in x and clear
    // in y, and below k x is all zeros and y all ones. Bit 6 is clear in both operands,
    // so no wrap to zero has to be covered.
    function follows;
        input [6:0] x;
        input [6:0] y;
        integer k;
        integer m;
        reg term;
        begin
            follows = 1'b0;
            for (k = 0; k < 7; k = k + 1) begin
                term = x[k] & ~y[k];
                for (m = 0; m < k; m = m + 1) begin
                    term = term & ~x[m] & y[m];
                end
                for (m = k + 1; m < 7; m = m + 1) begin
                    term = term & ~(x[m] ^ y[m]);
                end
                follows = follows | term;
            end
        end
    endfunction

    // Subtract four bits with each borrow taken from a compare of the bits below
    function [3:0] step;
        input [3:0] x;
        input [3:0] y;
        begin
            step[0] = x[0] ^ y[0];
            step[1] = x[1] ^ y[1] ^ (~x[0] & y[0]);
            step[2] = x[2] ^ y[2] ^ below({1'b0, x[1:0]}, {1'b0, y[1:0]});
            step[3] = x[3] ^ y[3] ^ below(x[2:0], y[2:0]);
        end
    endfunction

    // Add two bit counts with every carry as a flat sum of products, so that the
    // synthesis does not map a chain of full adders
    function [7:0] count_sum;
        input [6:0] a;
        input [6:0] b;
        integer k;
        integer m;
        reg [6:0] both;
        reg [6:0] either;
        reg [7:0] carry;
        begin
            both = a & b;
            either = a ^ b;
            carry = 8'd0;
            for (k = 1; k < 8; k = k + 1) begin
                for (m = 0; m < k; m = m + 1) begin
                    carry[k] = carry[k] | (both[m] & (&(either | ~(7'h7F << (m + 1)) | (7'h7F << k))));
                end
            end
            count_sum = {carry[7], either ^ carry[6:0]};
        end
    endfunction

    // Find the data taps of each CRC bit
    function [1023:0] data_masks;
        input integer width;
        integer i;
        integer k;
        reg [15:0] column;
        begin
            data_masks = {1024{1'b0}};
            for (i = 0; i < width; i = i + 1) begin
                column = crc_serial(16'h0000, {63'd0, 1'b1} << i, width);
                for (k = 0; k < 16; k = k + 1) begin
                    data_masks[64 * k + i] = column[k];
                end
            end
        end
    endfunction

    // Find the state taps of each CRC bit
    function [255:0] state_masks;
        input integer width;
        integer j;
        integer k;
        reg [15:0] column;
        begin
            state_masks = {256{1'b0}};
            for (j = 0; j < 16; j = j + 1) begin
                column = crc_serial({15'd0, 1'b1} << j, 64'd0, width);
                for (k = 0; k < 16; k = k + 1) begin
                    state_masks[16 * k + j] = column[k];
                end
            end
        end
    endfunction

    localparam [1023:0] WORD_DATA_MASKS = data_masks(62);
    localparam [255:0]  WORD_STATE_MASKS = state_masks(62);
    localparam [1023:0] TAIL_DATA_MASKS = data_masks(46);
    localparam [255:0]  TAIL_STATE_MASKS = state_masks(46);

    integer h;
    integer j;
    integer b;
    integer g;
    integer u;
    genvar n;

    // Previous hit per group
    reg  [71:0] prev_rows;
    reg  [47:0] prev_columns;
    reg  [7:0]  prev_valid;

    // Skid entry, coded transfer and packed transfer
    reg         skid_valid;
    reg         skid_header;
    reg         skid_last;
    reg  [91:0] skid_vec;
    reg  [3:0]  skid_near;
    reg  [3:0]  skid_used;
    reg         code_valid;
    reg         code_header;
    reg         code_last;
    reg  [91:0] code_vec;
    reg  [3:0]  code_near;
    reg  [3:0]  code_used;
    reg         coded_valid;
    reg         coded_header;
    reg         coded_last;
    reg  [91:0] coded_vec;
    reg  [6:0]  coded_bits;

    // Packing state
    reg  [91:0] rest;
    reg  [6:0]  rest_bits;
    reg         ending;
    reg  [15:0] crc;

    // Output register
    reg  [63:0] out_data;
    reg         out_valid;
    reg         out_last;
    reg         sent;

    wire        accept = seq_valid && !skid_valid;

    // Split the hits
    wire [3:0]  hit_valid;
    wire [11:0] hit_groups;
    wire [35:0] hit_rows;
    wire [23:0] hit_columns;
    wire [15:0] hit_tots;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_field
            assign hit_valid[n] = (seq_count > n);
            assign hit_groups[3 * n +: 3] = seq_hits[22 * n + 19 +: 3];
            assign hit_rows[9 * n +: 9] = seq_hits[22 * n + 10 +: 9];
            assign hit_columns[6 * n +: 6] = seq_hits[22 * n + 4 +: 6];
            assign hit_tots[4 * n +: 4] = seq_hits[22 * n +: 4];
        end
    endgenerate

    // Look up each previous hit by its one-hot base select
    reg  [35:0] base_rows;
    reg  [23:0] base_columns;
    reg  [3:0]  base_valid;

    always @* begin
        for (h = 0; h < 4; h = h + 1) begin
            base_rows[9 * h +: 9] = 9'd0;
            base_columns[6 * h +: 6] = 6'd0;
            base_valid[h] = 1'b0;
            for (g = 0; g < 8; g = g + 1) begin
                if (seq_base[11 * h + g]) begin
                    base_rows[9 * h +: 9] = base_rows[9 * h +: 9] | prev_rows[9 * g +: 9];
                    base_columns[6 * h +: 6] = base_columns[6 * h +: 6] | prev_columns[6 * g +: 6];
                    base_valid[h] = base_valid[h] | prev_valid[g];
                end
            end
            for (j = 0; j < 3; j = j + 1) begin
                if (seq_base[11 * h + 8 + j]) begin
                    base_rows[9 * h +: 9] = base_rows[9 * h +: 9] | hit_rows[9 * j +: 9];
                    base_columns[6 * h +: 6] = base_columns[6 * h +: 6] | hit_columns[6 * j +: 6];
                    base_valid[h] = 1'b1;
                end
            end
        end
    end

    // Code each hit, left-aligned
    wire [3:0]  near;
    wire [91:0] codes;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_code
            wire [2:0] group = hit_groups[3 * n +: 3];
            wire [8:0] row = hit_rows[9 * n +: 9];
            wire [5:0] column = hit_columns[6 * n +: 6];
            wire [3:0] tot = hit_tots[4 * n +: 4];
            wire [8:0] base_row = base_rows[9 * n +: 9];
            wire [5:0] base_column = base_columns[6 * n +: 6];
            wire [3:0] row_step = step(row[3:0], base_row[3:0]);
            wire [3:0] column_step = step(column[3:0], base_column[3:0]);

            // Test the step range on the bits above the low three and their borrow, so
            // that no full-width subtraction lies on the path
            wire row_borrow = below(row[2:0], base_row[2:0]);
            wire column_borrow = below(column[2:0], base_column[2:0]);
            wire [6:0] row_high = {1'b0, row[8:3]};
            wire [6:0] base_row_high = {1'b0, base_row[8:3]};
            wire [6:0] column_high = {4'd0, column[5:3]};
            wire [6:0] base_column_high = {4'd0, base_column[5:3]};
            wire row_fits = (row_high == base_row_high) ||
                (row_borrow ? follows(row_high, base_row_high) : follows(base_row_high, row_high));
            wire column_fits = (column_high == base_column_high) ||
                (column_borrow ? follows(column_high, base_column_high) : follows(base_column_high, column_high));
            wire [22:0] near_code = {1'b1, group, row_step, column_step, tot, 7'd0};
            wire [22:0] far_code = {1'b0, group, row, column, tot};

            assign near[n] = hit_valid[n] && base_valid[n] && row_fits && column_fits;
            assign codes[23 * (3 - n) +: 23] = !hit_valid[n] ? 23'd0 : near[n] ? near_code : far_code;
        end
    endgenerate

    // Pass a header as a 62-bit code
    wire [91:0] input_vec = seq_header ? {seq_header_word[63:2], 30'd0} : codes;

    // Pack the coded transfer
    wire [22:0] code0 = code_vec[91:69];
    wire [22:0] code1 = code_vec[68:46];
    wire [22:0] code2 = code_vec[45:23];
    wire [22:0] code3 = code_vec[22:0];
    wire [1:0]  near_ahead2 = {1'b0, code_near[0]} + {1'b0, code_near[1]};
    wire [1:0]  near_ahead3 = near_ahead2 + {1'b0, code_near[2]};
    reg  [91:0] place1;
    reg  [91:0] place2;
    reg  [91:0] place3;

    always @* begin
        place1 = code_near[0] ? {16'd0, code1, 53'd0} : {23'd0, code1, 46'd0};
        case (near_ahead2)
            2'd2: place2 = {32'd0, code2, 37'd0};
            2'd1: place2 = {39'd0, code2, 30'd0};
            default: place2 = {46'd0, code2, 23'd0};
        endcase
        case (near_ahead3)
            2'd3: place3 = {48'd0, code3, 21'd0};
            2'd2: place3 = {55'd0, code3, 14'd0};
            2'd1: place3 = {62'd0, code3, 7'd0};
            default: place3 = {69'd0, code3};
        endcase
    end

    // Count the code bits
    reg  [6:0]  hit_bits;

    always @* begin
        hit_bits = 7'd0;
        for (b = 0; b < 4; b = b + 1) begin
            if (code_used[b]) begin
                hit_bits = hit_bits + (code_near[b] ? 7'd16 : 7'd23);
            end
        end
    end

    wire [91:0] packed_vec = code_header ? code_vec : ({code0, 69'd0} | place1 | place2 | place3);
    wire [6:0]  packed_bits = code_header ? 7'd62 : hit_bits;

    // Find each group's latest hit
    reg  [71:0] next_rows;
    reg  [47:0] next_columns;
    reg  [7:0]  next_valid;

    always @* begin
        next_rows = prev_rows;
        next_columns = prev_columns;
        next_valid = prev_valid;
        for (g = 0; g < 8; g = g + 1) begin
            for (u = 0; u < 4; u = u + 1) begin
                if (hit_valid[u] && hit_groups[3 * u +: 3] == g[2:0]) begin
                    next_rows[9 * g +: 9] = hit_rows[9 * u +: 9];
                    next_columns[6 * g +: 6] = hit_columns[6 * u +: 6];
                    next_valid[g] = 1'b1;
                end
            end
        end
    end

    // Update the previous hits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_rows <= 72'd0;
            prev_columns <= 48'd0;
            prev_valid <= 8'd0;
        end else if (accept) begin
            if (seq_header) begin
                prev_valid <= 8'd0;
            end else begin
                prev_rows <= next_rows;
                prev_columns <= next_columns;
                prev_valid <= next_valid;
            end
        end
    end

    // Merge the pending bits with the coded transfer
    // rest_bits counts the two type bits of the word being filled with the pending
    // data bits, so it never falls below 2 and a word is full at 64, which keeps the
    // emit decision on bit 6 of the count. A transfer waits while a word is full,
    // which bounds the merge at 153 data bits.
    // Park an emitted word while the link stalls, so that frame_ready steers only the
    // output register and the merge runs on a registered condition
    reg  [63:0] hold_data;
    reg         hold_valid;
    reg         hold_last;
    wire        out_free = !out_valid || frame_ready;
    wire        advance = !hold_valid;
    wire        take = coded_valid && !ending && !rest_bits[6];
    wire [155:0] shifted = {coded_vec, 64'd0} >> rest_bits[5:0];
    wire [153:0] incoming = shifted[153:0];
    wire [153:0] merged = {rest, 62'd0} | (take ? incoming : 154'd0);
    wire [7:0]  merged_bits = count_sum(rest_bits, take ? coded_bits : 7'd0);
    wire        closing = ending || (take && coded_last);
    wire        final_word = closing && (merged_bits <= 8'd48);
    wire        emit = closing || merged_bits[7:6] != 2'b00;
    wire [61:0] word = merged[153:92];
    wire [6:0]  rest_left = merged_bits[6:0] - 7'd62;

    // Restart the CRC at a header, which is emitted in the cycle it is taken
    wire        header_word = take && coded_header;
    wire [15:0] crc_base = header_word ? 16'hFFFF : crc;
    wire [15:0] crc_word;
    wire [15:0] crc_tail;

    generate
        for (n = 0; n < 16; n = n + 1) begin : g_crc
            assign crc_word[n] = (^(word & WORD_DATA_MASKS[64 * n +: 62])) ^ (^(crc_base & WORD_STATE_MASKS[16 * n +: 16]));
            assign crc_tail[n] = (^(word[61:16] & TAIL_DATA_MASKS[64 * n +: 46])) ^ (^(crc_base & TAIL_STATE_MASKS[16 * n +: 16]));
        end
    endgenerate

    // Register the two stage enables from the next state of the flags they are made of,
    // because each reaches some hundred flops spread along the middle band
    reg         coded_free;
    reg         code_free;
    wire        coded_valid_next = coded_free ? code_valid : coded_valid;
    wire        code_valid_next = code_free ? (skid_valid || accept) : code_valid;
    wire        hold_valid_next = hold_valid ? !out_free : (emit && !out_free);
    wire        ending_next = advance ? (closing && !final_word) : ending;
    wire        rest_full_next = !advance ? rest_bits[6] : (!emit ? merged_bits[6] : ((merged_bits[7:6] != 2'b00) && rest_left[6]));
    wire        coded_free_next = !coded_valid_next || (!hold_valid_next && !ending_next && !rest_full_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coded_free <= 1'b1;
            code_free <= 1'b1;
        end else begin
            coded_free <= coded_free_next;
            code_free <= !code_valid_next || coded_free_next;
        end
    end

    // Park a transfer in the skid entry
    // seq_ready comes from a register, so a transfer taken while the code register
    // stalls waits here.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (code_free) begin
                skid_valid <= 1'b0;
            end
        end else if (accept && !code_free) begin
            skid_valid <= 1'b1;
        end
    end

    // Load the empty skid entry in every cycle, so that its enable waits on no handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_header <= 1'b0;
            skid_last <= 1'b0;
            skid_vec <= 92'd0;
            skid_near <= 4'd0;
            skid_used <= 4'd0;
        end else if (!skid_valid) begin
            skid_header <= seq_header;
            skid_last <= seq_last;
            skid_vec <= input_vec;
            skid_near <= near;
            skid_used <= hit_valid;
        end
    end

    // Load the code register. The data are loaded also when nothing is accepted, because
    // they are not read while code_valid is 0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
        end else if (code_free) begin
            code_valid <= skid_valid || accept;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_header <= 1'b0;
            code_last <= 1'b0;
            code_vec <= 92'd0;
            code_near <= 4'd0;
            code_used <= 4'd0;
        end else if (code_free) begin
            if (skid_valid) begin
                code_header <= skid_header;
                code_last <= skid_last;
                code_vec <= skid_vec;
                code_near <= skid_near;
                code_used <= skid_used;
            end else begin
                code_header <= seq_header;
                code_last <= seq_last;
                code_vec <= input_vec;
                code_near <= near;
                code_used <= hit_valid;
            end
        end
    end

    // Load the packed transfer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coded_valid <= 1'b0;
            coded_header <= 1'b0;
            coded_last <= 1'b0;
            coded_vec <= 92'd0;
            coded_bits <= 7'd0;
        end else if (coded_free) begin
            coded_valid <= code_valid;
            if (code_valid) begin
                coded_header <= code_header;
                coded_last <= code_last;
                coded_vec <= packed_vec;
                coded_bits <= packed_bits;
            end
        end
    end

    // Emit words with their type and place the CRC
    wire [1:0]  word_type = {!final_word, header_word || final_word};
    wire [63:0] emit_data = {word_type, final_word ? {word[61:16], crc_tail} : word};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest <= 92'd0;
            rest_bits <= 7'd2;
            ending <= 1'b0;
            crc <= 16'hFFFF;
        end else if (advance) begin
            ending <= closing && !final_word;
            if (emit) begin
                rest <= merged[91:0];
                rest_bits <= (merged_bits[7:6] != 2'b00) ? rest_left : 7'd2;
                crc <= crc_word;
            end else begin
                rest <= merged[153:62];
                rest_bits <= merged_bits[6:0];
            end
        end
    end

    // Load the output register from the parked word first. The data are loaded whether
    // or not a word is emitted, because frame_data is not read while frame_valid is 0
    // and the emit decision then stays off the enable of 64 flops.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 64'd0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
            hold_data <= 64'd0;
            hold_valid <= 1'b0;
            hold_last <= 1'b0;
        end else begin
            if (out_free) begin
                if (hold_valid) begin
                    out_valid <= 1'b1;
                    out_data <= hold_data;
                    out_last <= hold_last;
                end else begin
                    out_valid <= emit;
                    out_data <= emit_data;
                    out_last <= final_word;
                end
            end
            if (hold_valid) begin
                if (out_free) begin
                    hold_valid <= 1'b0;
                end
            end else if (emit && !out_free) begin
                hold_valid <= 1'b1;
                hold_data <= emit_data;
                hold_last <= final_word;
            end
        end
    end

    // Flag the last word a cycle late
    // The register keeps frame_ready off the path to the frame counter.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent <= 1'b0;
        end else begin
            sent <= out_valid && frame_ready && out_last;
        end
    end

    assign seq_ready = !skid_valid;
    assign frame_data = out_data;
    assign frame_valid = out_valid;
    assign frame_sent = sent;

endmodule
