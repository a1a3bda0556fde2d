// Read command of one memory stack

module evb_read_port (
    input  wire       clk,
    input  wire [8:0] address_next,
    input  wire [7:0] tag_next,
    input  wire [1:0] mask_next,
    output wire [8:0] address,
    output wire [7:0] tag,
    output wire [1:0] mask
);

    // Each stack keeps its own copy of the command, so that the wires to the
    // memories stay beside them and only the copy's inputs cross the die
    reg  [8:0]  address_copy;
    reg  [7:0]  tag_copy;
    reg  [1:0]  mask_copy;

    always @(posedge clk) begin
        address_copy <= address_next;
        tag_copy <= tag_next;
        mask_copy <= mask_next;
    end

    assign address = address_copy;
    assign tag = tag_copy;
    assign mask = mask_copy;

endmodule
