// Index SRAMs of the eight layers with the slot gather and the load staging register.
module pr_bank_index #(
    parameter int SLOTS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // LOOKUP
    input  logic                  lookup_valid,
    input  logic [2:0]            lookup_layer,
    input  logic [7:0]            lookup_offset,
    output logic [SLOTS-1:0][15:0] slot_fields,   // gathered fields, registered by the slots

    // CONFIGURATION ACCESS
    input  logic                  access,
    input  logic                  access_write,
    input  logic [2:0]            access_layer,
    input  logic [7:0]            access_word,
    input  logic [1:0]            access_lane,
    input  logic [31:0]           access_data,
    output logic                  commit_refused,
    output logic [31:0]           readback_data   // one cycle after the read access
);

    // STAGING REGISTER
    logic [2:0]       lane_write;
    logic [2:0]       lane_clk;
    logic [2:0][31:0] staging;
    logic [2:0]       written;
    logic             commit_request;
    logic             commit;

    for (genvar j = 0; j < 3; j++) begin : g_lane
        logic [31:0] lane_data;

        assign lane_write[j] = access & access_write & (access_lane == 2'(j));

        pr_clock_gate u_lane_gate (
            .clk       (clk),
            .enable    (lane_write[j]),
            .scan_en   (scan_en),
            .gated_clk (lane_clk[j])
        );

        always_ff @(posedge lane_clk[j]) begin
            lane_data <= access_data;
        end

        assign staging[j] = lane_data;
    end

    assign commit_request = access & access_write & (access_lane == 2'd3);
    assign commit         = commit_request & (&written);
    assign commit_refused = commit_request & ~(&written);

    always_ff @(posedge clk) begin
        if (!rst_n || commit)
            written <= '0;
        else
            written <= written | lane_write;
    end

    // INDEX SRAMS
    // The top never forwards an index access while a hit is in flight, so the
    // address is switched to the access without arbitration.
    logic [7:0]        ram_enable;
    logic [7:0]        address;
    logic [127:0]      write_data;
    logic [7:0][127:0] ram_data;

    assign address    = access ? access_word : lookup_offset;
    assign write_data = {access_data, staging[2], staging[1], staging[0]};

    for (genvar l = 0; l < 8; l++) begin : g_layer
        assign ram_enable[l] = (lookup_valid & (lookup_layer == 3'(l)))
                             | (access & (access_layer == 3'(l)) & (~access_write | commit));

        pr_sram_index u_index (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (ram_enable[l]),
            .write      (commit),
            .address    (address),
            .write_data (write_data),
            .read_data  (ram_data[l])
        );
    end

    // GATHER
    logic [7:0]   read_select;   // layer whose word is on the SRAM outputs
    logic [1:0]   readback_lane;
    logic [127:0] gathered;

    always_ff @(posedge clk) begin
        read_select   <= commit ? 8'b0 : ram_enable;
        readback_lane <= access_lane;
    end

    always_comb begin
        gathered = '0;
        for (int l = 0; l < 8; l++) begin
            gathered = gathered | (ram_data[l] & {128{read_select[l]}});
        end
    end

    for (genvar k = 0; k < SLOTS; k++) begin : g_field
        assign slot_fields[k] = gathered[16*k +: 16];
    end

    // READ-BACK
    assign readback_data = gathered[32*readback_lane +: 32];

endmodule
