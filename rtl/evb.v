// Event builder top

module evb #(
    parameter FIFO_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bcr,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire [7:0]   cg_valid,
    input  wire [255:0] cg_data,
    output wire [7:0]   cg_ready,
    output wire [63:0]  frame_data,
    output wire         frame_valid,
    input  wire         frame_ready,
    input  wire         pclk,
    input  wire         presetn,
    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr
);

    genvar g;
    genvar i;

    // Resets
    wire         core_rst_n;
    wire         apb_rst_n;

    evb_reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    evb_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .arst_n    (presetn),
        .test_mode (test_mode),
        .rst_n     (apb_rst_n)
    );

    // Configuration and counters
    wire [7:0]   cfg_enable;
    wire [12:0]  cfg_limit;
    wire         cfg_loaded;
    wire [1:0]   count_stored;
    wire [1:0]   count_truncated;
    wire [1:0]   count_overflow;
    wire [3:0]   count_discarded;
    wire [3:0]   count_missing;
    wire         count_frame;
    wire [3:0]   count_check;

    evb_apb_regs u_apb_regs (
        .pclk            (pclk),
        .prst_n          (apb_rst_n),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .clk             (clk),
        .rst_n           (core_rst_n),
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

    wire [11:0]  bunch_count;

    evb_bunch_counter u_bunch_counter (
        .clk   (clk),
        .rst_n (core_rst_n),
        .bcr   (bcr),
        .count (bunch_count)
    );

    // Input FIFOs
    wire [7:0]   fifo_send;
    wire [255:0] fifo_word;
    wire [7:0]   fifo_credit;
    wire [7:0]   group_active;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_group
            evb_ingress #(
                .FIFO_DEPTH (FIFO_DEPTH)
            ) u_ingress (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .scan_en    (scan_en),
                .cfg_loaded (cfg_loaded),
                .cfg_enable (cfg_enable[g]),
                .cg_valid   (cg_valid[g]),
                .cg_data    (cg_data[32 * g +: 32]),
                .cg_ready   (cg_ready[g]),
                .send       (fifo_send[g]),
                .send_word  (fifo_word[32 * g +: 32]),
                .credit     (fifo_credit[g])
            );
        end
    endgenerate

    // Alignment and lane grants
    wire [1:0]   lane_valid;
    wire [9:0]   lane_slot;
    wire [59:0]  lane_hit;
    wire [5:0]   free_pointer;
    wire [47:0]  group_slot;
    wire [5:0]   open_slot;
    wire [4:0]   read_slot;
    wire [4:0]   header_slot;
    wire [11:0]  slot_bunch_id;
    wire [7:0]   slot_missing;
    wire         hold_hits;
    wire         slot_partial;

    evb_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fifo_send       (fifo_send),
        .fifo_word       (fifo_word),
        .cfg_enable      (cfg_enable),
        .hold_hits       (hold_hits),
        .credit          (fifo_credit),
        .lane_valid      (lane_valid),
        .lane_slot       (lane_slot),
        .lane_hit        (lane_hit),
        .free_slot       (free_pointer),
        .group_active    (group_active),
        .group_slot      (group_slot),
        .open_slot       (open_slot),
        .read_slot       (header_slot),
        .read_bunch_id   (slot_bunch_id),
        .read_missing    (slot_missing),
        .read_partial    (slot_partial),
        .count_discarded (count_discarded),
        .count_missing   (count_missing)
    );

    // Page allocation
    wire         free_slot_valid;
    wire [4:0]   free_slot;
    wire         free_page_valid;
    wire [6:0]   free_page;
    wire         entry_has_page;
    wire [6:0]   entry_head;
    wire [6:0]   entry_last;
    wire [1:0]   entry_started;
    wire [13:0]  entry_tail;
    wire [9:0]   entry_fill;
    wire [12:0]  entry_count;
    wire         entry_truncated;
    wire         entry_overflow;
    wire [6:0]   link_page;
    wire [6:0]   link_next;
    wire [7:0]   write_enable;
    wire [17:0]  write_address;
    wire [63:0]  write_data;
    wire         store_low;

    evb_alloc u_alloc (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_limit       (cfg_limit),
        .lane_valid      (lane_valid),
        .lane_slot       (lane_slot),
        .lane_hit        (lane_hit),
        .free_slot_valid (free_slot_valid),
        .free_slot       (free_slot),
        .free_page_valid (free_page_valid),
        .free_page       (free_page),
        .read_slot       (read_slot),
        .read_has_page   (entry_has_page),
        .read_head       (entry_head),
        .read_last       (entry_last),
        .read_started    (entry_started),
        .read_tail       (entry_tail),
        .read_fill       (entry_fill),
        .read_count      (entry_count),
        .read_truncated  (entry_truncated),
        .read_overflow   (entry_overflow),
        .link_page       (link_page),
        .link_next       (link_next),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .store_low       (store_low),
        .count_stored    (count_stored),
        .count_truncated (count_truncated),
        .count_overflow  (count_overflow)
    );

    // Completion
    wire [5:0]   done_slot;
    wire [11:0]  slot_bx;

    evb_join u_join (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .group_active (group_active),
        .group_slot   (group_slot),
        .open_slot    (open_slot),
        .bunch_count  (bunch_count),
        .read_slot    (header_slot),
        .read_bx      (slot_bx),
        .done_slot    (done_slot)
    );

    // Hold hits while the store runs low and the oldest slot not yet freed is complete.
    // The sequencer then frees pages without further words, so waiting cannot deadlock.
    // With the oldest slot incomplete its words may wait behind held hits, so hits go on
    // and may be dropped.
    reg          hold_register;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_register <= 1'b0;
        end else begin
            hold_register <= store_low & (done_slot != free_pointer);
        end
    end

    assign hold_hits = hold_register;

    // Page memories, even ones on lane 0 and odd ones on lane 1
    wire [7:0]   read_enable;
    wire [8:0]   read_address;
    wire [255:0] read_data;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_page
            evb_page_ram u_page_ram (
                .clk           (clk),
                .write_enable  (write_enable[i]),
                .write_address (write_address[9 * (i % 2) +: 9]),
                .write_data    (write_data[32 * (i % 2) +: 32]),
                .read_enable   (read_enable[i]),
                .read_address  (read_address),
                .read_data     (read_data[32 * i +: 32])
            );
        end
    endgenerate

    // Readout
    wire         seq_valid;
    wire         seq_ready;
    wire         seq_header;
    wire [63:0]  seq_header_word;
    wire [2:0]   seq_count;
    wire [87:0]  seq_hits;
    wire [43:0]  seq_base;
    wire         seq_last;

    evb_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .done_slot       (done_slot),
        .free_pointer    (free_pointer),
        .read_slot       (read_slot),
        .header_slot     (header_slot),
        .entry_has_page  (entry_has_page),
        .entry_head      (entry_head),
        .entry_last      (entry_last),
        .entry_started   (entry_started),
        .entry_tail      (entry_tail),
        .entry_fill      (entry_fill),
        .entry_count     (entry_count),
        .entry_truncated (entry_truncated),
        .entry_overflow  (entry_overflow),
        .entry_bunch_id  (slot_bunch_id),
        .entry_missing   (slot_missing),
        .entry_partial   (slot_partial),
        .entry_bx        (slot_bx),
        .link_page       (link_page),
        .link_next       (link_next),
        .free_slot_valid (free_slot_valid),
        .free_slot       (free_slot),
        .free_page_valid (free_page_valid),
        .free_page       (free_page),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .read_data       (read_data),
        .seq_valid       (seq_valid),
        .seq_ready       (seq_ready),
        .seq_header      (seq_header),
        .seq_header_word (seq_header_word),
        .seq_count       (seq_count),
        .seq_hits        (seq_hits),
        .seq_base        (seq_base),
        .seq_last        (seq_last),
        .count_check     (count_check)
    );

    evb_compressor u_compressor (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .seq_valid       (seq_valid),
        .seq_ready       (seq_ready),
        .seq_header      (seq_header),
        .seq_header_word (seq_header_word),
        .seq_count       (seq_count),
        .seq_hits        (seq_hits),
        .seq_base        (seq_base),
        .seq_last        (seq_last),
        .frame_data      (frame_data),
        .frame_valid     (frame_valid),
        .frame_ready     (frame_ready),
        .frame_sent      (count_frame)
    );

    // Scan chains are stitched after placement
    wire [7:0]   unused_scan_in = scan_in;

    assign scan_out = 8'd0;

endmodule
