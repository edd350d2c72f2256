// Behavioural model of the 256 x 128 single-port index SRAM.
module fakeram_256x128 (
    rd_out,
    wd_in,
    addr_in,
    we_in,
    ce_in,
    clk
);

    output reg [127:0] rd_out;
    input      [127:0] wd_in;
    input      [7:0]   addr_in;
    input              we_in;
    input              ce_in;
    input              clk;

    reg [127:0] memory [0:255];

    // A write replaces the whole word and leaves rd_out as it was.
    // With ce_in low the output keeps the last word read.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule
