// Shift testbench for the scan chains of either level's netlist.
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = `CHAINS;
    localparam int CYCLES = `CYCLES;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    integer seed = 1;
    logic [31:0] draw;

    // Both clock ports run the 100 MHz shift clock in phase.
    always #5 clk = ~clk;

    // Functional inputs are left open, since every flop takes SI while scan_en is high.
`ifdef ENGINE
    pr_engine dut (.clk(clk), .axi_aclk(clk), .rst_n(1'b1), .axi_aresetn(1'b1),
                   .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`else
    pr_bank dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`endif

    // One line a cycle: the outputs sampled before the edge, then the bits shifted in at it.
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++)
            begin
                draw = $random(seed);
                scan_in[chain] = draw[16];
            end
            $display("SHIFT %b %b", scan_out, scan_in);
        end
        $display("SHIFT END");
        $finish;
    end

endmodule
