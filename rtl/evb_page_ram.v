// Page memory macro wrapper

module evb_page_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    input  wire [7:0]  read_tag,
    output wire [21:0] read_hits,
    output wire        read_error
);

    wire [31:0] read_word;
    wire [31:0] unused_dout0;
    reg  [7:0]  check_tag;
    reg         check_valid;
    reg  [21:0] capture_hits;
    reg         capture_error;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (unused_dout0),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_word)
    );

    // Keep the bunch tag and the enable of the read under way beside the memory
    always @(posedge clk) begin
        check_tag <= read_tag;
        check_valid <= read_enable;
    end

    // Check parity and bunch tag of the word and mask a word not read in the half
    // cycle after the falling-edge read, so that 23 bits leave the memory, not 32
    wire        word_bad = (^read_word) | (read_word[29:22] != check_tag);

    always @(posedge clk) begin
        capture_hits <= check_valid ? read_word[21:0] : 22'd0;
        capture_error <= check_valid & word_bad;
    end

    // Check that a read and a write taken at one edge never share an address
    always @(posedge clk) begin
        if (write_enable && read_enable) begin
            assert (write_address != read_address);
        end
    end

    assign read_hits = capture_hits;
    assign read_error = capture_error;

endmodule
