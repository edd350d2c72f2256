// Behavioural model of the 128 x 64 two-port bitmap SRAM with bit mask.
module fakeregfile_128x64 (
    rdata_out,
    wdata_in,
    raddr_in,
    waddr_in,
    wmask_in,
    wen_in,
    ren_in,
    wclk,
    rclk
);

    output reg [63:0] rdata_out;
    input      [63:0] wdata_in;
    input      [6:0]  raddr_in;
    input      [6:0]  waddr_in;
    input      [63:0] wmask_in;
    input             wen_in;
    input             ren_in;
    input             wclk;
    input             rclk;

    reg [63:0] memory [0:127];

    // READ PORT
    // With ren_in low the output keeps the last word read. A read of the
    // word written at the same edge returns the old contents.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
