// Wrapper of one index SRAM.
module pr_sram_index (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // Scan shift toggles every flop that drives these pins, so both enables
    // are held off while scan_en is high to keep the index contents.
    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (enable & ~scan_en),
        .we_in   (write & ~scan_en),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
