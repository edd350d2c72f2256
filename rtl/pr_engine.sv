// Pattern-recognition engine top with its eight bank partitions.
module pr_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_aclk,
    input  logic        axi_aresetn,

    input  logic        hit_valid,
    input  logic [15:0] hit_superstrip,
    input  logic [2:0]  hit_layer,
    input  logic        hit_eoe,

    output logic        road_valid,
    output logic [31:0] road_data,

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

    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0] scan_in,            // chain 16 is stitched only by scan insertion
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0] scan_out
);

    // CORE RESET

    // The core reset is stretched to two cycles after a one-cycle pulse, so
    // the axi_aclk side always samples it.
    logic reset_meta;
    logic reset_sync;
    logic reset_held;
    logic core_reset_n;
    logic core_resetting;

    always_ff @(posedge clk) begin
        reset_meta <= rst_n;
        reset_sync <= reset_meta;
        reset_held <= reset_sync;
        core_reset_n <= reset_meta & (reset_sync | !reset_held);
    end

    // Taken into the axi_aclk domain with the rst_n pin itself, because a low
    // first sampled at an axi_aclk edge resets the core at the next one.
    assign core_resetting = !core_reset_n | !reset_meta | !rst_n;

    // WEST INPUT AND FILTER

    logic         run;
    logic [127:0] window_base;
    logic [7:0]   event_number;
    logic         event_end;
    logic         filter_valid;
    logic [2:0]   filter_layer;
    logic [7:0]   filter_offset;
    logic         filter_eoe;
    logic [7:0]   filter_event;
    logic         filter_empty;
    logic         stopped;

    pr_hit_filter u_hit_filter (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .hit_valid      (hit_valid),
        .hit_superstrip (hit_superstrip),
        .hit_layer      (hit_layer),
        .hit_eoe        (hit_eoe),
        .run            (run),
        .window_base    (window_base),
        .event_number   (event_number),
        .event_end      (event_end),
        .filter_valid   (filter_valid),
        .filter_layer   (filter_layer),
        .filter_offset  (filter_offset),
        .filter_eoe     (filter_eoe),
        .filter_event   (filter_event),
        .filter_empty   (filter_empty),
        .stopped        (stopped)
    );

    // EVENT CLOSE

    logic [6:0] close_delay;
    logic       close_valid;
    logic [7:0] next_close_event;
    logic       open_empty;

    pr_event_close u_event_close (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .event_end        (event_end),
        .marker_end       (filter_eoe),
        .close_delay      (close_delay),
        .event_number     (event_number),
        .close_valid      (close_valid),
        .next_close_event (next_close_event),
        .open_empty       (open_empty)
    );

    // SPINE BROADCAST

    logic       spine_valid;
    logic [2:0] spine_layer;
    logic [7:0] spine_offset;
    logic       spine_eoe;
    logic [7:0] spine_event;
    logic       spine_close;
    logic [7:0] spine_close_event;
    logic       spine_empty;

    pr_spine_hit u_spine_hit (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .filter_valid    (filter_valid),
        .filter_layer    (filter_layer),
        .filter_offset   (filter_offset),
        .filter_eoe      (filter_eoe),
        .filter_event    (filter_event),
        .close_valid     (close_valid),
        .close_event     (next_close_event),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .spine_empty     (spine_empty)
    );

    // ROAD MERGE

    logic [7:0]   bank_road_valid;
    logic [63:0]  bank_road_event;
    logic [103:0] bank_road_pattern;
    logic [7:0]   bank_road_credit;
    logic [7:0]   bank_end_valid;
    logic [63:0]  bank_end_event;
    logic [111:0] bank_end_count;
    logic [7:0]   bank_drop_valid;
    logic [63:0]  bank_drop_event;
    logic [71:0]  bank_drop_count;
    logic         merge_empty;

    pr_road_merge u_road_merge (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .bank_road_valid   (bank_road_valid),
        .bank_road_event   (bank_road_event),
        .bank_road_pattern (bank_road_pattern),
        .bank_road_credit  (bank_road_credit),
        .bank_end_valid    (bank_end_valid),
        .bank_end_event    (bank_end_event),
        .bank_end_count    (bank_end_count),
        .bank_drop_valid   (bank_drop_valid),
        .bank_drop_event   (bank_drop_event),
        .bank_drop_count   (bank_drop_count),
        .road_valid        (road_valid),
        .road_data         (road_data),
        .merge_empty       (merge_empty)
    );

    // AXI SLAVE

    logic        request_valid;
    logic        request_write;
    logic [18:0] request_address;
    logic [31:0] request_wdata;
    logic        request_strobe_full;
    logic        core_busy;
    logic        response_valid;
    logic [1:0]  response_code;
    logic [31:0] response_data;

    pr_axi_slave u_axi_slave (
        .axi_aclk            (axi_aclk),
        .axi_aresetn         (axi_aresetn),
        .scan_en             (scan_en),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .core_resetting      (core_resetting),
        .core_busy           (core_busy),
        .response_valid      (response_valid),
        .response_code       (response_code),
        .response_data       (response_data),
        .request_valid       (request_valid),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_wdata       (request_wdata),
        .request_strobe_full (request_strobe_full)
    );

    // REGISTER FILE AND CONFIGURATION BUS

    logic [7:0]   cfg_valid;
    logic         cfg_write;
    logic [13:0]  cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [7:0]   cfg_ack;
    logic [7:0]   cfg_error;
    logic [255:0] cfg_rdata;
    logic [7:0]   bank_idle;
    logic         engine_empty;

    assign engine_empty = filter_empty
                       && spine_empty
                       && open_empty
                       && merge_empty
                       && bank_idle == 8'hFF;

    pr_cfg_master u_cfg_master (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .request_valid       (request_valid),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_wdata       (request_wdata),
        .request_strobe_full (request_strobe_full),
        .core_busy           (core_busy),
        .response_valid      (response_valid),
        .response_code       (response_code),
        .response_data       (response_data),
        .engine_empty        (engine_empty),
        .event_number        (event_number),
        .stopped             (stopped),
        .run                 (run),
        .close_delay         (close_delay),
        .window_base         (window_base),
        .cfg_valid           (cfg_valid),
        .cfg_write           (cfg_write),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .cfg_ack             (cfg_ack),
        .cfg_error           (cfg_error),
        .cfg_rdata           (cfg_rdata)
    );

    // BANKS

    // Top chain 2b passes through chains 0 and 1 of bank b, top chain 2b+1
    // through its chains 2 and 3.
    logic [3:0] bank_scan_out [8];

    pr_bank u_bank0 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[0]),
        .road_event      (bank_road_event[7:0]),
        .road_pattern    (bank_road_pattern[12:0]),
        .road_credit     (bank_road_credit[0]),
        .end_valid       (bank_end_valid[0]),
        .end_event       (bank_end_event[7:0]),
        .end_count       (bank_end_count[13:0]),
        .drop_valid      (bank_drop_valid[0]),
        .drop_event      (bank_drop_event[7:0]),
        .drop_count      (bank_drop_count[8:0]),
        .cfg_valid       (cfg_valid[0]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[0]),
        .cfg_error       (cfg_error[0]),
        .cfg_rdata       (cfg_rdata[31:0]),
        .cfg_idle        (bank_idle[0]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[0][2], scan_in[1], bank_scan_out[0][0], scan_in[0]}),
        .scan_out        (bank_scan_out[0])
    );

    pr_bank u_bank1 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[1]),
        .road_event      (bank_road_event[15:8]),
        .road_pattern    (bank_road_pattern[25:13]),
        .road_credit     (bank_road_credit[1]),
        .end_valid       (bank_end_valid[1]),
        .end_event       (bank_end_event[15:8]),
        .end_count       (bank_end_count[27:14]),
        .drop_valid      (bank_drop_valid[1]),
        .drop_event      (bank_drop_event[15:8]),
        .drop_count      (bank_drop_count[17:9]),
        .cfg_valid       (cfg_valid[1]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[1]),
        .cfg_error       (cfg_error[1]),
        .cfg_rdata       (cfg_rdata[63:32]),
        .cfg_idle        (bank_idle[1]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[1][2], scan_in[3], bank_scan_out[1][0], scan_in[2]}),
        .scan_out        (bank_scan_out[1])
    );

    pr_bank u_bank2 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[2]),
        .road_event      (bank_road_event[23:16]),
        .road_pattern    (bank_road_pattern[38:26]),
        .road_credit     (bank_road_credit[2]),
        .end_valid       (bank_end_valid[2]),
        .end_event       (bank_end_event[23:16]),
        .end_count       (bank_end_count[41:28]),
        .drop_valid      (bank_drop_valid[2]),
        .drop_event      (bank_drop_event[23:16]),
        .drop_count      (bank_drop_count[26:18]),
        .cfg_valid       (cfg_valid[2]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[2]),
        .cfg_error       (cfg_error[2]),
        .cfg_rdata       (cfg_rdata[95:64]),
        .cfg_idle        (bank_idle[2]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[2][2], scan_in[5], bank_scan_out[2][0], scan_in[4]}),
        .scan_out        (bank_scan_out[2])
    );

    pr_bank u_bank3 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[3]),
        .road_event      (bank_road_event[31:24]),
        .road_pattern    (bank_road_pattern[51:39]),
        .road_credit     (bank_road_credit[3]),
        .end_valid       (bank_end_valid[3]),
        .end_event       (bank_end_event[31:24]),
        .end_count       (bank_end_count[55:42]),
        .drop_valid      (bank_drop_valid[3]),
        .drop_event      (bank_drop_event[31:24]),
        .drop_count      (bank_drop_count[35:27]),
        .cfg_valid       (cfg_valid[3]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[3]),
        .cfg_error       (cfg_error[3]),
        .cfg_rdata       (cfg_rdata[127:96]),
        .cfg_idle        (bank_idle[3]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[3][2], scan_in[7], bank_scan_out[3][0], scan_in[6]}),
        .scan_out        (bank_scan_out[3])
    );

    pr_bank u_bank4 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[4]),
        .road_event      (bank_road_event[39:32]),
        .road_pattern    (bank_road_pattern[64:52]),
        .road_credit     (bank_road_credit[4]),
        .end_valid       (bank_end_valid[4]),
        .end_event       (bank_end_event[39:32]),
        .end_count       (bank_end_count[69:56]),
        .drop_valid      (bank_drop_valid[4]),
        .drop_event      (bank_drop_event[39:32]),
        .drop_count      (bank_drop_count[44:36]),
        .cfg_valid       (cfg_valid[4]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[4]),
        .cfg_error       (cfg_error[4]),
        .cfg_rdata       (cfg_rdata[159:128]),
        .cfg_idle        (bank_idle[4]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[4][2], scan_in[9], bank_scan_out[4][0], scan_in[8]}),
        .scan_out        (bank_scan_out[4])
    );

    pr_bank u_bank5 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[5]),
        .road_event      (bank_road_event[47:40]),
        .road_pattern    (bank_road_pattern[77:65]),
        .road_credit     (bank_road_credit[5]),
        .end_valid       (bank_end_valid[5]),
        .end_event       (bank_end_event[47:40]),
        .end_count       (bank_end_count[83:70]),
        .drop_valid      (bank_drop_valid[5]),
        .drop_event      (bank_drop_event[47:40]),
        .drop_count      (bank_drop_count[53:45]),
        .cfg_valid       (cfg_valid[5]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[5]),
        .cfg_error       (cfg_error[5]),
        .cfg_rdata       (cfg_rdata[191:160]),
        .cfg_idle        (bank_idle[5]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[5][2], scan_in[11], bank_scan_out[5][0], scan_in[10]}),
        .scan_out        (bank_scan_out[5])
    );

    pr_bank u_bank6 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[6]),
        .road_event      (bank_road_event[55:48]),
        .road_pattern    (bank_road_pattern[90:78]),
        .road_credit     (bank_road_credit[6]),
        .end_valid       (bank_end_valid[6]),
        .end_event       (bank_end_event[55:48]),
        .end_count       (bank_end_count[97:84]),
        .drop_valid      (bank_drop_valid[6]),
        .drop_event      (bank_drop_event[55:48]),
        .drop_count      (bank_drop_count[62:54]),
        .cfg_valid       (cfg_valid[6]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[6]),
        .cfg_error       (cfg_error[6]),
        .cfg_rdata       (cfg_rdata[223:192]),
        .cfg_idle        (bank_idle[6]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[6][2], scan_in[13], bank_scan_out[6][0], scan_in[12]}),
        .scan_out        (bank_scan_out[6])
    );

    pr_bank u_bank7 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hit_valid       (spine_valid),
        .hit_layer       (spine_layer),
        .hit_offset      (spine_offset),
        .hit_eoe         (spine_eoe),
        .hit_event       (spine_event),
        .hit_close       (spine_close),
        .hit_close_event (spine_close_event),
        .road_valid      (bank_road_valid[7]),
        .road_event      (bank_road_event[63:56]),
        .road_pattern    (bank_road_pattern[103:91]),
        .road_credit     (bank_road_credit[7]),
        .end_valid       (bank_end_valid[7]),
        .end_event       (bank_end_event[63:56]),
        .end_count       (bank_end_count[111:98]),
        .drop_valid      (bank_drop_valid[7]),
        .drop_event      (bank_drop_event[63:56]),
        .drop_count      (bank_drop_count[71:63]),
        .cfg_valid       (cfg_valid[7]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[7]),
        .cfg_error       (cfg_error[7]),
        .cfg_rdata       (cfg_rdata[255:224]),
        .cfg_idle        (bank_idle[7]),
        .scan_en         (scan_en),
        .scan_in         ({bank_scan_out[7][2], scan_in[15], bank_scan_out[7][0], scan_in[14]}),
        .scan_out        (bank_scan_out[7])
    );

    // SCAN OUTPUTS

    assign scan_out[0] = bank_scan_out[0][1];
    assign scan_out[1] = bank_scan_out[0][3];
    assign scan_out[2] = bank_scan_out[1][1];
    assign scan_out[3] = bank_scan_out[1][3];
    assign scan_out[4] = bank_scan_out[2][1];
    assign scan_out[5] = bank_scan_out[2][3];
    assign scan_out[6] = bank_scan_out[3][1];
    assign scan_out[7] = bank_scan_out[3][3];
    assign scan_out[8] = bank_scan_out[4][1];
    assign scan_out[9] = bank_scan_out[4][3];
    assign scan_out[10] = bank_scan_out[5][1];
    assign scan_out[11] = bank_scan_out[5][3];
    assign scan_out[12] = bank_scan_out[6][1];
    assign scan_out[13] = bank_scan_out[6][3];
    assign scan_out[14] = bank_scan_out[7][1];
    assign scan_out[15] = bank_scan_out[7][3];
    assign scan_out[16] = 1'b0;

endmodule
