// Page memory macro wrapper

module evb_page_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data
);

    wire [31:0] read_word;
    wire [31:0] unused_dout0;
    reg  [31:0] capture;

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

    // Capture the read word at the rising edge after the falling-edge read
    always @(posedge clk) begin
        capture <= read_word;
    end

    // Check that a read and a write taken at one edge never share an address
    always @(posedge clk) begin
        if (write_enable && read_enable) begin
            assert (write_address != read_address);
        end
    end

    assign read_data = capture;

endmodule
