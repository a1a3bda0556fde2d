// Bunch completion

module evb_join (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   group_active,
    input  wire [47:0]  group_slot,
    input  wire [5:0]   open_slot,
    input  wire [11:0]  bunch_count,
    input  wire [4:0]   read_slot,
    output wire [11:0]  read_bx,
    output wire [5:0]   done_slot
);

    integer g;
    integer slot;

    // Copy the groups' positions, one register along the token path
    reg  [7:0]   active_copy;
    reg  [47:0]  slot_copy;
    reg  [5:0]   open_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_copy <= 8'd0;
            slot_copy <= 48'd0;
            open_copy <= 6'd0;
        end else begin
            active_copy <= group_active;
            slot_copy <= group_slot;
            open_copy <= open_slot;
        end
    end

    // Complete the oldest open slot once every active group has passed it
    reg  [5:0]   done;
    reg          waiting;

    always @* begin
        waiting = 1'b0;
        for (g = 0; g < 8; g = g + 1) begin
            if (active_copy[g] && slot_copy[6 * g +: 6] == done) begin
                waiting = 1'b1;
            end
        end
    end

    wire         open_waiting = (done != open_copy);
    wire         complete = open_waiting & ~waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 6'd0;
        end else if (complete) begin
            done <= done + 6'd1;
        end
    end

    // Keep the bunch counter at completion for the header. The oldest open slot takes the
    // counter in every cycle, so the last write is the one of its completing cycle and the
    // write enable does not wait for the group compare.
    reg  [383:0] bx_table;

    always @(posedge clk) begin
        for (slot = 0; slot < 32; slot = slot + 1) begin
            if (open_waiting && done[4:0] == slot[4:0]) begin
                bx_table[12 * slot +: 12] <= bunch_count;
            end
        end
    end

    assign read_bx = bx_table[12 * read_slot +: 12];
    assign done_slot = done;

endmodule
