// Core-domain register file and configuration bus to the banks.
module pr_cfg_master (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         request_valid,
    input  logic         request_write,
    input  logic [18:0]  request_address,    // byte address
    input  logic [31:0]  request_wdata,
    input  logic         request_strobe_full,
    output logic         core_busy,
    output logic         response_valid,
    output logic [1:0]   response_code,
    output logic [31:0]  response_data,

    input  logic         engine_empty,
    input  logic [7:0]   event_number,
    input  logic         stopped,
    output logic         run,
    output logic [6:0]   close_delay,
    output logic [127:0] window_base,

    output logic [7:0]   cfg_valid,
    output logic         cfg_write,
    output logic [13:0]  cfg_addr,
    output logic [31:0]  cfg_wdata,
    input  logic [7:0]   cfg_ack,
    input  logic [7:0]   cfg_error,
    input  logic [255:0] cfg_rdata           // bank b in bits 32b+31:32b
);

    localparam logic [1:0] RESPONSE_OKAY = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
    localparam logic [1:0] RESPONSE_DECERR = 2'b11;

    localparam logic [6:0] CLOSE_DELAY_RESET = 7'd64;
    localparam logic [6:0] CLOSE_DELAY_MAX = 7'd96;

    // ADDRESS DECODE

    logic [16:0] word;
    logic        aligned;
    logic [9:0]  top_offset;
    logic        top_space;
    logic        bank_space;
    logic        index_space;
    logic [2:0]  target_bank;

    assign word = request_address[18:2];
    assign aligned = request_address[1:0] == 2'b00;
    assign top_offset = word[9:0];
    assign top_space = aligned && word[16:10] == 7'd0;
    assign bank_space = aligned
                     && word[16:10] == 7'd1
                     && !word[9]
                     && word[5:1] == 5'd0;
    assign index_space = aligned && word[16];
    assign target_bank = word[16] ? word[15:13] : word[8:6];

    logic       select_control;
    logic       select_status;
    logic       select_close_delay;
    logic       select_event;
    logic       select_forced;                  // FORCED_CLOSES, read as 0
    logic       select_window;
    logic [2:0] window_layer;
    logic       top_register;

    assign select_control = top_space && top_offset == 10'd0;
    assign select_status = top_space && top_offset == 10'd1;
    assign select_close_delay = top_space && top_offset == 10'd2;
    assign select_event = top_space && top_offset == 10'd3;
    assign select_forced = top_space && top_offset == 10'd4;
    assign select_window = top_space && top_offset[9:3] == 7'd2;
    assign window_layer = top_offset[2:0];

    assign top_register = select_control
                       | select_status
                       | select_close_delay
                       | select_event
                       | select_forced
                       | select_window;

    // REQUEST CHECKS

    logic idle;
    logic decode_error;
    logic strobe_error;
    logic busy_error;

    assign decode_error = !(top_register | bank_space | index_space);
    assign strobe_error = request_write & !request_strobe_full;
    assign busy_error = index_space & !idle;

    // SEQUENCER

    logic state_bank;
    logic state_done;
    logic start;
    logic to_bank;
    logic bank_done;
    logic top_write;
    logic [7:0] bank_select;

    assign start = request_valid & !state_bank & !state_done;
    assign to_bank = start & !decode_error & !strobe_error & !top_register & !busy_error;
    assign bank_done = state_bank & ((cfg_ack & bank_select) != 8'd0);
    assign top_write = start & !decode_error & !strobe_error & top_register & request_write;

    assign core_busy = state_bank | state_done;
    assign response_valid = state_done;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state_bank <= 1'b0;
            state_done <= 1'b0;
            cfg_valid <= 8'd0;
        end else begin
            if (to_bank) begin
                state_bank <= 1'b1;
            end else if (bank_done) begin
                state_bank <= 1'b0;
            end

            if ((start && !to_bank) || bank_done) begin
                state_done <= 1'b1;
            end else if (!request_valid) begin
                state_done <= 1'b0;
            end

            cfg_valid <= to_bank ? 8'd1 << target_bank : 8'd0;
        end
    end

    // BANK REQUEST

    // The bank samples these only with its cfg_valid strobe, so they load every cycle.
    always_ff @(posedge clk) begin
        cfg_write <= request_write;
        cfg_addr <= word[16] ? {1'b1, word[12:0]} : {13'd0, word[0]};
        cfg_wdata <= request_wdata;
    end

    always_ff @(posedge clk) begin
        if (to_bank) begin
            bank_select <= 8'd1 << target_bank;
        end
    end

    // TOP REGISTERS

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            run <= 1'b0;
        end else if (top_write && select_control) begin
            run <= request_wdata[0];
        end
    end

    logic       close_delay_enable;
    logic       close_delay_clock;
    logic       close_delay_over;

    assign close_delay_enable = !reset_n | (top_write & select_close_delay);

    pr_clock_gate u_close_delay_gate (
        .clk       (clk),
        .enable    (close_delay_enable),
        .scan_en   (scan_en),
        .gated_clk (close_delay_clock)
    );

    // A larger value stores the largest delay the close timers hold.
    assign close_delay_over = request_wdata[31:7] != 25'd0 || request_wdata[6:0] > CLOSE_DELAY_MAX;

    always_ff @(posedge close_delay_clock) begin
        if (!reset_n) begin
            close_delay <= CLOSE_DELAY_RESET;
        end else if (close_delay_over) begin
            close_delay <= CLOSE_DELAY_MAX;
        end else begin
            close_delay <= request_wdata[6:0];
        end
    end

    for (genvar layer = 0; layer < 8; layer++) begin : gen_window
        logic window_enable;
        logic window_clock;
        logic [15:0] stored;

        assign window_enable = !reset_n | (top_write & select_window & window_layer == layer);

        pr_clock_gate u_gate (
            .clk       (clk),
            .enable    (window_enable),
            .scan_en   (scan_en),
            .gated_clk (window_clock)
        );

        always_ff @(posedge window_clock) begin
            if (!reset_n) begin
                stored <= 16'd0;
            end else begin
                stored <= request_wdata[15:0];
            end
        end

        assign window_base[16 * layer +: 16] = stored;
    end

    // IDLE STATUS

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            idle <= 1'b1;
        end else begin
            idle <= stopped & engine_empty;
        end
    end

    // RESPONSE

    logic [31:0] register_data;
    logic [31:0] bank_data;
    logic        bank_error;

    always_comb begin
        register_data = 32'd0;
        if (select_control) begin
            register_data = {31'd0, run};
        end
        if (select_status) begin
            register_data = {31'd0, idle};
        end
        if (select_close_delay) begin
            register_data = {25'd0, close_delay};
        end
        if (select_event) begin
            register_data = {24'd0, event_number};
        end
        if (select_window) begin
            register_data = {16'd0, window_base[16 * window_layer +: 16]};
        end
    end

    always_comb begin
        bank_data = 32'd0;
        for (int b = 0; b < 8; b++) begin
            if (bank_select[b]) begin
                bank_data = bank_data | cfg_rdata[32 * b +: 32];
            end
        end
    end

    assign bank_error = (cfg_error & bank_select) != 8'd0;

    always_ff @(posedge clk) begin
        if (bank_done) begin
            response_code <= bank_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            response_data <= bank_error ? 32'd0 : bank_data;
        end else if (start && !to_bank) begin
            if (decode_error) begin
                response_code <= RESPONSE_DECERR;
                response_data <= 32'd0;
            end else if (strobe_error) begin
                response_code <= RESPONSE_SLVERR;
                response_data <= 32'd0;
            end else if (top_register) begin
                response_code <= RESPONSE_OKAY;
                response_data <= request_write ? 32'd0 : register_data;
            end else begin
                response_code <= RESPONSE_SLVERR;
                response_data <= 32'd0;
            end
        end
    end

endmodule
