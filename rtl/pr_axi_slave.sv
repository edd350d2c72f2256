// AXI4-Lite slave that forwards one transfer at a time to the core.
module pr_axi_slave (
    input  logic        axi_aclk,
    input  logic        axi_aresetn,
    input  logic        scan_en,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [18:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [18:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        core_resetting,     // core in reset now or within the next axi_aclk cycle
    input  logic        core_busy,
    input  logic        response_valid,
    input  logic [1:0]  response_code,
    input  logic [31:0] response_data,
    output logic        request_valid,
    output logic        request_write,
    output logic [18:0] request_address,
    output logic [31:0] request_wdata,
    output logic        request_strobe_full
);

    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

    // RESET ENTRY

    // The transfer state and the responses are reset at every edge that
    // samples axi_aresetn low and at the two edges after the last of them, so
    // bvalid and rvalid are low after the first edge that samples it low,
    // whatever the length of the pulse.
    logic axi_reset_meta;
    logic axi_reset_n;
    logic axi_resetting;

    always_ff @(posedge axi_aclk) begin
        axi_reset_meta <= axi_aresetn;
        axi_reset_n <= axi_reset_meta;
    end

    assign axi_resetting = !axi_aresetn | !axi_reset_meta | !axi_reset_n;

    // TRANSFER STATE

    logic write_ready;
    logic read_ready;
    logic write_waiting;
    logic read_waiting;

    logic write_accept;
    logic read_accept;
    logic write_release;
    logic read_release;
    logic write_busy;
    logic read_busy;
    logic write_busy_next;
    logic read_busy_next;

    assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
    assign read_accept = read_ready & s_axi_arvalid;
    assign write_release = s_axi_bvalid & s_axi_bready;
    assign read_release = s_axi_rvalid & s_axi_rready;

    assign write_busy = write_waiting | (request_valid & request_write) | s_axi_bvalid;
    assign read_busy = read_waiting | (request_valid & !request_write) | s_axi_rvalid;
    assign write_busy_next = (write_busy & !write_release) | write_accept;
    assign read_busy_next = (read_busy & !read_release) | read_accept;

    // FORWARDING

    // A core reset ends every transfer the slave holds, forwarded or not, with SLVERR.
    logic forward;
    logic take;
    logic write_answer;
    logic read_answer;

    assign forward = !request_valid & !core_busy & !core_resetting & (write_waiting | read_waiting);
    assign take = request_valid & response_valid & !core_resetting;

    assign write_answer = core_resetting
                        ? write_waiting | write_accept | (request_valid & request_write)
                        : take & request_write;
    assign read_answer = core_resetting
                       ? read_waiting | read_accept | (request_valid & !request_write)
                       : take & !request_write;

    always_ff @(posedge axi_aclk) begin
        if (axi_resetting) begin
            write_waiting <= 1'b0;
            read_waiting <= 1'b0;
            request_valid <= 1'b0;
            request_write <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            if (core_resetting || (forward && write_waiting)) begin
                write_waiting <= 1'b0;
            end else if (write_accept) begin
                write_waiting <= 1'b1;
            end

            if (core_resetting || (forward && !write_waiting)) begin
                read_waiting <= 1'b0;
            end else if (read_accept) begin
                read_waiting <= 1'b1;
            end

            if (core_resetting || take) begin
                request_valid <= 1'b0;
            end else if (forward) begin
                request_valid <= 1'b1;
            end

            // Writes go first, so a read of the same address sees the new value.
            if (forward) begin
                request_write <= write_waiting;
            end

            if (write_answer) begin
                s_axi_bvalid <= 1'b1;
            end else if (write_release) begin
                s_axi_bvalid <= 1'b0;
            end

            if (read_answer) begin
                s_axi_rvalid <= 1'b1;
            end else if (read_release) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    // READY

    // Ready looks one register ahead on both resets, so no transfer is taken
    // at an edge where the logic behind it is being reset by a reset sampled
    // before that edge; a transfer taken at an edge that samples axi_aresetn
    // low is dropped with the rest of the state. Both channels raise
    // ready the cycle after their valid, so a read and a write presented
    // together are taken together and the write reaches the core first.
    logic accept_allowed;

    assign accept_allowed = axi_aresetn & axi_reset_meta & !core_resetting;

    always_ff @(posedge axi_aclk) begin
        write_ready <= accept_allowed & !write_busy_next & s_axi_awvalid & s_axi_wvalid;
        read_ready <= accept_allowed & !read_busy_next & s_axi_arvalid;
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_arready = read_ready;

    // HELD REQUESTS

    logic        write_clock;
    logic        read_clock;
    logic [18:0] write_address;
    logic [18:0] read_address;

    pr_clock_gate u_write_gate (
        .clk       (axi_aclk),
        .enable    (write_accept),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_address <= s_axi_awaddr;
        request_wdata <= s_axi_wdata;
        request_strobe_full <= s_axi_wstrb == 4'b1111;
    end

    pr_clock_gate u_read_gate (
        .clk       (axi_aclk),
        .enable    (read_accept),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_address <= s_axi_araddr;
    end

    // Registered so the core decodes the address straight from a flop.
    logic request_clock;

    pr_clock_gate u_request_gate (
        .clk       (axi_aclk),
        .enable    (forward),
        .scan_en   (scan_en),
        .gated_clk (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_address <= write_waiting ? write_address : read_address;
    end

    // RESPONSES

    logic read_data_clock;

    always_ff @(posedge axi_aclk) begin
        if (axi_resetting) begin
            s_axi_bresp <= 2'b00;
            s_axi_rresp <= 2'b00;
        end else begin
            if (write_answer) begin
                s_axi_bresp <= core_resetting ? RESPONSE_SLVERR : response_code;
            end
            if (read_answer) begin
                s_axi_rresp <= core_resetting ? RESPONSE_SLVERR : response_code;
            end
        end
    end

    pr_clock_gate u_read_data_gate (
        .clk       (axi_aclk),
        .enable    (read_answer),
        .scan_en   (scan_en),
        .gated_clk (read_data_clock)
    );

    always_ff @(posedge read_data_clock) begin
        s_axi_rdata <= core_resetting ? 32'd0 : response_data;
    end

endmodule
