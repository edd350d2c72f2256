// Configuration target of the bank: quorum, parity error count and index access.
module pr_bank_cfg #(
    parameter int SLOTS = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    // CONFIGURATION PORTS
    input  logic             cfg_valid,
    input  logic             cfg_write,
    input  logic [13:0]      cfg_addr,
    input  logic [31:0]      cfg_wdata,
    output logic             cfg_ack,
    output logic             cfg_error,
    output logic [31:0]      cfg_rdata,

    // BANK REGISTERS
    output logic [3:0]       quorum,
    input  logic [SLOTS-1:0] parity_error,

    // INDEX ACCESS
    output logic             access,
    output logic             access_write,
    output logic [2:0]       access_layer,
    output logic [7:0]       access_word,
    output logic [1:0]       access_lane,
    output logic [31:0]      access_data,
    input  logic             commit_refused,
    input  logic [31:0]      readback_data
);

    // REQUEST REGISTER
    logic        request_valid;
    logic        request_write;
    logic [13:0] request_address;
    logic [31:0] request_data;

    always_ff @(posedge clk) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else
            request_valid <= cfg_valid;
        request_write   <= cfg_write;
        request_address <= cfg_addr;
        request_data    <= cfg_wdata;
    end

    // DECODE
    logic register_access;
    logic quorum_selected;
    logic parity_selected;
    logic readback_pending;

    assign access          = request_valid & request_address[13];
    assign access_write    = request_write;
    assign access_layer    = request_address[12:10];
    assign access_word     = request_address[9:2];
    assign access_lane     = request_address[1:0];
    assign access_data     = request_data;
    assign register_access = request_valid & ~request_address[13];
    assign quorum_selected = request_address[12:0] == 13'd0;
    assign parity_selected = request_address[12:0] == 13'd1;

    // QUORUM
    // Bits 7:4 are spare in this revision and are not stored.
    always_ff @(posedge clk) begin
        if (!rst_n)
            quorum <= 4'd7;
        else if (register_access && request_write && quorum_selected)
            quorum <= request_data[3:0];
    end

    // PARITY ERRORS
    logic [3:0]  parity_new;
    logic [15:0] parity_errors;
    logic [16:0] parity_sum;

    always_comb begin
        parity_new = '0;
        for (int k = 0; k < SLOTS; k++) begin
            parity_new = parity_new + {3'b0, parity_error[k]};
        end
    end

    assign parity_sum = {1'b0, parity_errors} + {13'b0, parity_new};

    always_ff @(posedge clk) begin
        if (!rst_n)
            parity_errors <= '0;
        else
            parity_errors <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
    end

    // RESPONSE
    // Index reads answer one cycle later than everything else, after the SRAM
    // read. The top sends the next request only after the acknowledge.
    logic [31:0] register_data;

    always_comb begin
        register_data = '0;
        if (quorum_selected)
            register_data = {28'b0, quorum};
        else if (parity_selected)
            register_data = {16'b0, parity_errors};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            readback_pending <= 1'b0;
            cfg_ack          <= 1'b0;
            cfg_error        <= 1'b0;
        end else begin
            readback_pending <= access & ~request_write;
            cfg_ack          <= register_access | (access & request_write) | readback_pending;
            cfg_error        <= (register_access & ~quorum_selected & ~parity_selected)
                              | (access & commit_refused);
        end
        if (readback_pending)
            cfg_rdata <= readback_data;
        else if (register_access && !request_write)
            cfg_rdata <= register_data;
        else
            cfg_rdata <= '0;
    end

endmodule
