// Wrapper of one bitmap SRAM, both ports on the core clock.
module pr_sram_bitmap (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    // Enables are held off during scan shift.
    fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .ren_in    (read_enable & ~scan_en),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable & ~scan_en),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
