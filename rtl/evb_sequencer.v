// Readout sequencer

module evb_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    // completed and freed slots
    input  wire [5:0]   done_slot,
    output wire [5:0]   free_pointer,
    // entry of the slot being read, from the allocator and from the slot tables
    output wire [4:0]   read_slot,
    output wire [4:0]   header_slot,
    input  wire         entry_has_page,
    input  wire [6:0]   entry_head,
    input  wire [6:0]   entry_last,
    input  wire [1:0]   entry_started,
    input  wire [13:0]  entry_tail,
    input  wire [9:0]   entry_fill,
    input  wire [12:0]  entry_count,
    input  wire         entry_truncated,
    input  wire         entry_overflow,
    input  wire [11:0]  entry_bunch_id,
    input  wire [7:0]   entry_missing,
    input  wire         entry_partial,
    input  wire [11:0]  entry_bx,
    output wire [6:0]   link_page,
    input  wire [6:0]   link_next,
    // releases to the allocator
    output wire         free_slot_valid,
    output wire [4:0]   free_slot,
    output wire         free_page_valid,
    output wire [6:0]   free_page,
    // page memory reads
    output wire [7:0]   read_enable,
    output wire [8:0]   read_address,
    input  wire [255:0] read_data,
    // frame stream to the compressor
    output wire         seq_valid,
    input  wire         seq_ready,
    output wire         seq_header,
    output wire [63:0]  seq_header_word,
    output wire [2:0]   seq_count,
    output wire [87:0]  seq_hits,
    output wire [43:0]  seq_base,
    output wire         seq_last,
    // counter increment
    output wire [3:0]   count_check
);

    localparam [3:0] QUEUE_BEATS = 4'd8;

    integer i;
    integer h;
    integer j;

    // Valid hits of a beat half with count hits
    function [3:0] count_mask;
        input [2:0] count;
        begin
            case (count)
                3'd0: count_mask = 4'b0000;
                3'd1: count_mask = 4'b0001;
                3'd2: count_mask = 4'b0011;
                3'd3: count_mask = 4'b0111;
                default: count_mask = 4'b1111;
            endcase
        end
    endfunction

    // Walk state
    reg  [5:0]   slot_pointer;
    reg          busy;
    reg  [6:0]   page;
    reg  [1:0]   beat;
    reg  [1:0]   passed;
    reg  [3:0]   reserved;
    reg  [2:0]   header_count;

    wire         waiting = (slot_pointer != done_slot);
    wire         start = ~busy & waiting & ~header_count[2];

    // Copy the entry in every idle cycle and walk from the copy, so that neither the
    // slot read through the allocator nor the completion compare reaches the issue path
    reg          walk_has_page;
    reg  [6:0]   walk_last;
    reg  [13:0]  walk_tail;
    reg  [9:0]   walk_fill;

    always @(posedge clk) begin
        if (!busy) begin
            walk_has_page <= entry_has_page;
            walk_last <= entry_last;
            walk_tail <= entry_tail;
            walk_fill <= entry_fill;
        end
    end

    wire [4:0]   base = {1'b0, beat, 2'b00};
    wire [1:0]   tail_here;
    wire [4:0]   words [0:1];
    wire [2:0]   beat_count [0:1];

    genvar k;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_half
            wire [4:0] left = words[k] - base;
            assign tail_here[k] = (page == walk_tail[7 * k +: 7]);
            assign words[k] = passed[k] ? 5'd0 : (tail_here[k] ? walk_fill[5 * k +: 5] : 5'd16);
            assign beat_count[k] = (words[k] <= base) ? 3'd0 : ((left >= 5'd4) ? 3'd4 : left[2:0]);
        end
    endgenerate

    wire         has_hits = (beat_count[0] != 3'd0) | (beat_count[1] != 3'd0);
    wire [4:0]   beat_end = base + 5'd4;
    wire         page_done = (words[0] <= beat_end) & (words[1] <= beat_end);
    wire         bunch_done = page_done & (page == walk_last);
    wire         walking = busy & walk_has_page;

    // Read from the cycle after the start; the link read uses the page register. The
    // queue room is compared with constants, so that no adder lies in front of the issue.
    wire         room = ~has_hits | (reserved <= QUEUE_BEATS - 4'd1);
    wire         issue = walking & room;
    wire         finish = busy & (~walk_has_page | (issue & bunch_done));

    // Keep two more copies of the slot pointer, one for the entry read through the
    // allocator and one for the slot tables, because each read fans out to hundreds of
    // multiplexer inputs
    reg  [4:0]   entry_pointer;
    reg  [4:0]   table_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_pointer <= 6'd0;
            entry_pointer <= 5'd0;
            table_pointer <= 5'd0;
            busy <= 1'b0;
        end else begin
            if (finish) begin
                slot_pointer <= slot_pointer + 6'd1;
                entry_pointer <= entry_pointer + 5'd1;
                table_pointer <= table_pointer + 5'd1;
            end
            busy <= start | (busy & ~finish);
        end
    end

    always @(posedge clk) begin
        if (!busy) begin
            page <= entry_head;
            beat <= 2'd0;
            passed <= ~entry_started;
        end else if (issue & page_done) begin
            page <= link_next;
            beat <= 2'd0;
            passed <= passed | tail_here;
        end else if (issue) begin
            beat <= beat + 2'd1;
        end
    end

    // Release pages and slots in the cycle after their last read is issued
    reg          slot_release;
    reg  [4:0]   slot_released;
    reg          page_release;
    reg  [6:0]   page_released;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_release <= 1'b0;
            page_release <= 1'b0;
        end else begin
            slot_release <= finish;
            page_release <= issue & page_done;
        end
    end

    always @(posedge clk) begin
        slot_released <= slot_pointer[4:0];
        page_released <= page;
    end

    // Register the read command for all eight memories
    wire [3:0]   mask_issue0 = count_mask(beat_count[0]);
    wire [3:0]   mask_issue1 = count_mask(beat_count[1]);
    reg  [7:0]   enable_command;
    reg  [8:0]   address_command;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_command <= 8'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                enable_command[2 * i] <= issue & mask_issue0[i];
                enable_command[2 * i + 1] <= issue & mask_issue1[i];
            end
        end
    end

    always @(posedge clk) begin
        address_command <= {page, beat};
    end

    // Carry beat tags along the read through the memory and its capture flops
    reg  [2:0]   tag_valid;
    reg  [2:0]   tag_count0 [0:2];
    reg  [2:0]   tag_count1 [0:2];
    reg  [1:0]   tag_last [0:2];
    reg  [7:0]   tag_bunch [0:2];

    wire [1:0]   last_flags = bunch_done ? ((beat_count[1] != 3'd0) ? 2'b10 : 2'b01) : 2'b00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue};
        end
    end

    always @(posedge clk) begin
        tag_count0[0] <= beat_count[0];
        tag_count1[0] <= beat_count[1];
        tag_last[0] <= last_flags;
        tag_bunch[0] <= entry_bunch_id[7:0];
        for (i = 1; i < 3; i = i + 1) begin
            tag_count0[i] <= tag_count0[i - 1];
            tag_count1[i] <= tag_count1[i - 1];
            tag_last[i] <= tag_last[i - 1];
            tag_bunch[i] <= tag_bunch[i - 1];
        end
    end

    // Split the captured beat into two items and check each stored word
    reg  [87:0]  item_hits [0:1];
    reg  [7:0]   word_error;
    wire [3:0]   mask_arrive0 = count_mask(tag_count0[2]);
    wire [3:0]   mask_arrive1 = count_mask(tag_count1[2]);

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            item_hits[0][22 * i +: 22] = mask_arrive0[i] ? read_data[64 * i +: 22] : 22'd0;
            item_hits[1][22 * i +: 22] = mask_arrive1[i] ? read_data[64 * i + 32 +: 22] : 22'd0;
            word_error[2 * i] = mask_arrive0[i] & ((^read_data[64 * i +: 32]) | (read_data[64 * i + 22 +: 8] != tag_bunch[2]));
            word_error[2 * i + 1] = mask_arrive1[i] & ((^read_data[64 * i + 32 +: 32]) | (read_data[64 * i + 54 +: 8] != tag_bunch[2]));
        end
    end

    // Count the failed checks a cycle later, because the read data come from all over the die
    reg  [7:0]   error_flags;
    reg  [3:0]   error_sum;
    reg  [3:0]   error_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flags <= 8'd0;
        end else begin
            error_flags <= tag_valid[2] ? word_error : 8'd0;
        end
    end

    always @* begin
        error_sum = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            error_sum = error_sum + {3'd0, error_flags[i]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_count <= 4'd0;
        end else begin
            error_count <= error_sum;
        end
    end

    // Queue each beat with hits as {last, count, hits}, its two halves packed
    // together, so that the stream can cut transfers of four hits across items
    reg  [180:0] queue [0:7];
    reg  [2:0]   queue_write;
    reg  [2:0]   queue_read;
    reg  [3:0]   queue_count;
    reg  [175:0] beat_hits;

    wire [2:0]   arrive_count0 = tag_count0[2];
    wire [2:0]   arrive_count1 = tag_count1[2];
    wire [3:0]   arrive_count = {1'b0, arrive_count0} + {1'b0, arrive_count1};
    wire         arrive = tag_valid[2] & (arrive_count != 4'd0);

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            beat_hits[22 * i +: 22] = 22'd0;
            if (i < arrive_count0) begin
                beat_hits[22 * i +: 22] = item_hits[0][22 * (i % 4) +: 22];
            end
            for (j = 0; j < 4; j = j + 1) begin
                if (i == arrive_count0 + j) begin
                    beat_hits[22 * i +: 22] = item_hits[1][22 * j +: 22];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (arrive) begin
            queue[queue_write] <= {|tag_last[2], arrive_count, beat_hits};
        end
    end

    // Queue headers with a flag for a frame without hits
    reg  [48:0]  headers [0:3];
    reg  [1:0]   header_write;
    reg  [1:0]   header_read;

    // Write the free header place in every idle cycle; only a start moves header_write
    always @(posedge clk) begin
        if (!busy && !header_count[2]) begin
            headers[header_write] <= {~entry_has_page, entry_bunch_id, entry_bx, entry_count, entry_missing, entry_truncated, entry_overflow, entry_partial};
        end
    end

    // Cut the queued hits into transfers of four
    // Every transfer but a frame's last carries four hits, so that it codes to at
    // least 64 bits and the compressor emits a word in every cycle. A window of
    // four reaches at most into the next beat, because every beat but a frame's
    // last holds four hits or more.
    reg  [2:0]   offset;
    wire [180:0] queue_head = queue[queue_read];
    wire [180:0] queue_next = queue[queue_read + 3'd1];
    wire         head_last = queue_head[180];
    wire [3:0]   head_count = queue_head[179:176];
    wire         next_last = queue_next[180];
    wire [3:0]   next_count = queue_next[179:176];
    wire [3:0]   remain = head_count - {1'b0, offset};
    wire [3:0]   missing_hits = 4'd4 - remain;
    wire         head_present = (queue_count != 4'd0);
    wire         next_present = (queue_count >= 4'd2);
    wire         from_head = (remain >= 4'd4) | head_last;
    wire         whole_next = (next_count <= missing_hits);
    wire         window_ready = head_present & (from_head | next_present);
    wire         window_last = from_head ? (head_last & (remain <= 4'd4)) : (whole_next & next_last);
    wire [2:0]   window_count = from_head ? ((remain >= 4'd4) ? 3'd4 : remain[2:0]) :
                                (whole_next ? remain[2:0] + next_count[2:0] : 3'd4);
    wire [1:0]   window_pop = from_head ? {1'b0, remain <= 4'd4} : (whole_next ? 2'd2 : 2'd1);
    wire [2:0]   offset_next = from_head ? ((remain <= 4'd4) ? 3'd0 : offset + 3'd4) :
                               (whole_next ? 3'd0 : missing_hits[2:0]);
    reg  [87:0]  window_hits;
    reg  [3:0]   place;
    reg  [1:0]   next_place;

    always @* begin
        for (h = 0; h < 4; h = h + 1) begin
            place = {1'b0, offset} + h[3:0];
            next_place = place[1:0] - head_count[1:0];
            window_hits[22 * h +: 22] = 22'd0;
            if (h < window_count) begin
                if (place < head_count) begin
                    window_hits[22 * h +: 22] = queue_head[22 * place[2:0] +: 22];
                end else begin
                    window_hits[22 * h +: 22] = queue_next[22 * next_place +: 22];
                end
            end
        end
    end

    // Send a header, then the frame's transfers up to the one marked last
    reg          header_phase;
    reg          header_waiting;
    wire [48:0]  header_head = headers[header_read];
    wire         stream_valid = header_phase ? header_waiting : window_ready;
    reg          out_valid;
    wire         out_free = ~out_valid | seq_ready;
    wire         transfer = stream_valid & out_free;
    wire         take_header = transfer & header_phase;
    wire         take_item = transfer & ~header_phase;
    wire [1:0]   pop_count = take_item ? window_pop : 2'd0;
    wire         frame_end = header_phase ? header_head[48] : window_last;
    wire [2:0]   header_count_next = header_count + {2'd0, start} - {2'd0, take_header};
    wire [3:0]   queue_count_next = queue_count + {3'd0, arrive} - {2'd0, pop_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_phase <= 1'b1;
            header_count <= 3'd0;
            header_waiting <= 1'b0;
            header_write <= 2'd0;
            header_read <= 2'd0;
            queue_count <= 4'd0;
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            offset <= 3'd0;
            reserved <= 4'd0;
        end else begin
            if (transfer) begin
                header_phase <= frame_end;
            end
            header_count <= header_count_next;
            header_waiting <= (header_count_next != 3'd0);
            header_write <= header_write + {1'b0, start};
            header_read <= header_read + {1'b0, take_header};
            queue_count <= queue_count_next;
            queue_write <= queue_write + {2'd0, arrive};
            queue_read <= queue_read + {1'b0, pop_count};
            if (take_item) begin
                offset <= offset_next;
            end
            reserved <= reserved + {3'd0, issue & has_hits} - {2'd0, pop_count};
        end
    end

    // Choose the base of each hit's code ahead of the register: one-hot, either the
    // previous hit of its group (bits 7:0) or the latest earlier hit of this transfer
    // with the same group (bits 10:8)
    reg  [43:0]  base_select;

    always @* begin
        for (h = 0; h < 4; h = h + 1) begin
            base_select[11 * h +: 11] = {3'd0, 8'd1 << window_hits[22 * h + 19 +: 3]};
            for (j = 0; j < h; j = j + 1) begin
                if (window_hits[22 * j + 19 +: 3] == window_hits[22 * h + 19 +: 3]) begin
                    base_select[11 * h +: 11] = 11'd256 << j;
                end
            end
        end
    end

    // Register the stream towards the compressor; a header shares the hit field
    reg          out_header;
    reg          out_last;
    reg  [2:0]   out_count;
    reg  [87:0]  out_payload;
    reg  [43:0]  out_base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= stream_valid;
        end
    end

    // Load the data whenever the register is free, also without a transfer, because the
    // compressor reads them only while seq_valid is asserted. The enable of some
    // 180 flops then waits on no count.
    always @(posedge clk) begin
        if (out_free) begin
            out_header <= header_phase;
            out_last <= frame_end;
            out_count <= window_count;
            out_payload <= header_phase ? {40'd0, header_head[47:0]} : window_hits;
            out_base <= base_select;
        end
    end

    assign free_pointer = slot_pointer;
    assign read_slot = entry_pointer;
    assign header_slot = table_pointer;
    assign link_page = page;
    assign free_slot_valid = slot_release;
    assign free_slot = slot_released;
    assign free_page_valid = page_release;
    assign free_page = page_released;
    assign read_enable = enable_command;
    assign read_address = address_command;
    assign seq_valid = out_valid;
    assign seq_header = out_header;
    assign seq_header_word = {out_payload[47:0], 16'd0};
    assign seq_count = out_count;
    assign seq_hits = out_payload;
    assign seq_base = out_base;
    assign seq_last = out_last;
    assign count_check = error_count;

endmodule
