// Bank road buffers, lane merge and end-of-event words.
module pr_road_merge (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic [7:0]   bank_road_valid,
    input  logic [63:0]  bank_road_event,     // bank b in bits 8b+7:8b
    input  logic [103:0] bank_road_pattern,   // bank b in bits 13b+12:13b
    output logic [7:0]   bank_road_credit,

    // Every bank reports the same event in the same cycle, so the event
    // numbers of bank 0 stand for all eight.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   bank_end_valid,
    input  logic [63:0]  bank_end_event,
    input  logic [111:0] bank_end_count,      // bank b in bits 14b+13:14b
    input  logic [7:0]   bank_drop_valid,
    input  logic [63:0]  bank_drop_event,
    input  logic [71:0]  bank_drop_count,     // bank b in bits 9b+8:9b
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         road_valid,
    output logic [31:0]  road_data,

    output logic         merge_empty
);

    localparam int BANKS = 8;
    localparam int DEPTH = 4;
    localparam int EVENTS = 128;

    // ROAD BUFFERS

    // One-hot positions keep the grant-to-request loop short.
    logic [20:0]      entry [BANKS][DEPTH];      // {event, pattern}
    logic [DEPTH-1:0] live [BANKS];
    logic [DEPTH-1:0] write_position [BANKS];
    logic [DEPTH-1:0] head_position [BANKS];
    logic [DEPTH-1:0] occupied [BANKS];         // thermometer of the entry count
    logic [BANKS-1:0] empty;

    for (genvar b = 0; b < BANKS; b++) begin : gen_buffer
        for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
            logic entry_write;
            logic entry_clock;

            assign entry_write = bank_road_valid[b] & write_position[b][i];

            pr_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_write),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            logic [20:0] stored;

            always_ff @(posedge entry_clock) begin
                stored <= {bank_road_event[8 * b +: 8], bank_road_pattern[13 * b +: 13]};
            end

            assign entry[b][i] = stored;
        end
    end

    // BUFFER HEADS

    logic             purge_active;
    logic [DEPTH-1:0] purge_match [BANKS];     // entry holds a road of the event being purged

    logic [BANKS-1:0] request;
    logic [BANKS-1:0] hole;
    logic [20:0]      selected [BANKS];

    // A head of the event being purged is held back, so it is either sent
    // before the purge cycle or counted as dropped, never both.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic [20:0] head;
            logic        head_live;
            head = 21'd0;
            for (int i = 0; i < DEPTH; i++) begin
                head = head | (entry[b][i] & {21{head_position[b][i]}});
            end
            head_live = (live[b] & head_position[b]) != '0;
            empty[b] = !occupied[b][0];
            hole[b] = !empty[b] && !head_live;
            if (empty[b]) begin
                selected[b] = {bank_road_event[8 * b +: 8], bank_road_pattern[13 * b +: 13]};
                request[b] = bank_road_valid[b];
            end else begin
                selected[b] = head;
                request[b] = head_live && !(purge_active && (purge_match[b] & head_position[b]) != '0);
            end
        end
    end

    // ROUND ROBIN

    logic             eoe_valid;
    logic [BANKS-1:0] above_last;               // banks after the last grant
    logic [BANKS-1:0] masked;
    logic [BANKS-1:0] candidate;
    logic [BANKS-1:0] grant;
    logic [BANKS-1:0] advance;

    // Bit i is set when any bit below i is set.
    function automatic logic [BANKS-1:0] any_below(input logic [BANKS-1:0] bits);
        logic [BANKS-1:0] result;
        result[0] = 1'b0;
        for (int i = 1; i < BANKS; i++) begin
            result[i] = result[i - 1] | bits[i - 1];
        end
        return result;
    endfunction

    assign masked = request & above_last;
    assign candidate = masked != '0 ? masked & ~any_below(masked) : request & ~any_below(request);
    assign grant = eoe_valid ? '0 : candidate;
    assign advance = grant | hole;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            above_last <= '0;
        end else if (grant != '0) begin
            above_last <= any_below(grant);
        end
    end

    // POSITIONS AND CREDITS

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int b = 0; b < BANKS; b++) begin
                write_position[b] <= 4'b0001;
                head_position[b] <= 4'b0001;
                occupied[b] <= '0;
                live[b] <= '0;
            end
            bank_road_credit <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                if (bank_road_valid[b]) begin
                    write_position[b] <= {write_position[b][DEPTH-2:0], write_position[b][DEPTH-1]};
                end
                if (advance[b]) begin
                    head_position[b] <= {head_position[b][DEPTH-2:0], head_position[b][DEPTH-1]};
                end
                if (bank_road_valid[b] && !advance[b]) begin
                    occupied[b] <= {occupied[b][DEPTH-2:0], 1'b1};
                end else if (!bank_road_valid[b] && advance[b]) begin
                    occupied[b] <= {1'b0, occupied[b][DEPTH-1:1]};
                end
                for (int i = 0; i < DEPTH; i++) begin
                    if (advance[b] && head_position[b][i]) begin
                        live[b][i] <= 1'b0;
                    end else if (bank_road_valid[b] && write_position[b][i]) begin
                        live[b][i] <= 1'b1;
                    end else if (purge_active && purge_match[b][i]) begin
                        live[b][i] <= 1'b0;
                    end
                end
            end
            bank_road_credit <= advance;
        end
    end

    // ROAD WORD

    logic [31:0] road_word;

    always_comb begin
        road_word = 32'd0;
        for (int b = 0; b < BANKS; b++) begin
            if (grant[b]) begin
                road_word = road_word | {2'b01, 6'd0, selected[b][20:13], 3'(b), selected[b][12:0]};
            end
        end
    end

    // END REPORTS

    logic        end_valid;
    logic [6:0]  end_index;
    logic [13:0] end_count [BANKS];
    logic        end_clock;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            end_valid <= 1'b0;
        end else begin
            end_valid <= bank_end_valid[0];
        end
        end_index <= bank_end_event[6:0];
    end

    pr_clock_gate u_end_gate (
        .clk       (clk),
        .enable    (bank_end_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (end_clock)
    );

    always_ff @(posedge end_clock) begin
        for (int b = 0; b < BANKS; b++) begin
            end_count[b] <= bank_end_count[14 * b +: 14];
        end
    end

    logic [16:0] end_sum;
    logic [15:0] end_total;

    always_comb begin
        end_sum = 17'd0;
        for (int b = 0; b < BANKS; b++) begin
            end_sum = end_sum + {3'b000, end_count[b]};
        end
    end

    assign end_total = end_sum[16] ? 16'hFFFF : end_sum[15:0];

    // The sum is registered before it fans out to the 128 entries.
    logic        write_valid;
    logic [6:0]  write_index;
    logic [15:0] write_total;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= end_valid;
        end
        write_index <= end_index;
        write_total <= end_total;
    end

    // END REPORT TABLE

    // Indexed by the low seven bits of the event number. An entry is written
    // as many cycles before its close report is used as the close delay, at
    // most 96, and event e + 128 writes it at least 128 cycles after event e.
    logic [15:0] table_entry [EVENTS];

    for (genvar e = 0; e < EVENTS; e++) begin : gen_table
        logic table_write;
        logic table_clock;
        logic [15:0] stored;

        assign table_write = write_valid && write_index == 7'(e);

        pr_clock_gate u_gate (
            .clk       (clk),
            .enable    (table_write),
            .scan_en   (scan_en),
            .gated_clk (table_clock)
        );

        always_ff @(posedge table_clock) begin
            stored <= write_total;
        end

        assign table_entry[e] = stored;
    end

    // TABLE READ

    // Close reports come in event order, so the entry of the next report is
    // known ahead and read in two registered steps: one entry of every group
    // of eight, then the group. An entry written in the cycle before its use
    // is taken from the last write instead, which happens only at a close
    // delay of 1.
    logic [6:0]  report_next;                   // event of the next close report
    logic [6:0]  fetch_index;
    logic [15:0] group_entry [EVENTS / 8];
    logic        last_valid;
    logic [6:0]  last_index;
    logic [15:0] last_total;
    logic [15:0] fetched;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            report_next <= 7'd0;
            last_valid <= 1'b0;
        end else begin
            report_next <= report_next + {6'd0, bank_drop_valid[0]};
            last_valid <= last_valid | write_valid;
        end
        fetch_index <= report_next;
        for (int g = 0; g < EVENTS / 8; g++) begin
            group_entry[g] <= table_entry[{4'(g), report_next[2:0]}];
        end
        if (write_valid) begin
            last_index <= write_index;
            last_total <= write_total;
        end
    end

    assign fetched = last_valid && last_index == fetch_index ? last_total : group_entry[fetch_index[6:3]];

    // CLOSE REPORTS

    logic        report_valid;
    logic [7:0]  report_event;
    logic [8:0]  report_count [BANKS];
    logic        report_clock;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= bank_drop_valid[0];
        end
        report_event <= bank_drop_event[7:0];
    end

    pr_clock_gate u_report_gate (
        .clk       (clk),
        .enable    (bank_drop_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (report_clock)
    );

    always_ff @(posedge report_clock) begin
        for (int b = 0; b < BANKS; b++) begin
            report_count[b] <= bank_drop_count[9 * b +: 9];
        end
    end

    logic [14:0] pair_sum [BANKS / 2];

    always_comb begin
        for (int k = 0; k < BANKS / 2; k++) begin
            pair_sum[k] = {6'd0, report_count[2 * k]} + {6'd0, report_count[2 * k + 1]};
        end
    end

    // PURGE

    logic [7:0]  purge_event;
    logic [14:0] purge_pair_sum [BANKS / 2];
    logic [15:0] purge_full;                    // roads lost at full slot queues

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            purge_active <= 1'b0;
        end else begin
            purge_active <= report_valid;
        end
    end

    // The event compare is made a cycle early against the event about to be
    // purged, for stored entries and for the road being written.
    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < DEPTH; i++) begin
                if (bank_road_valid[b] && write_position[b][i]) begin
                    purge_match[b][i] <= bank_road_event[8 * b +: 8] == report_event;
                end else begin
                    purge_match[b][i] <= entry[b][i][20:13] == report_event;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        purge_event <= report_event;
        purge_pair_sum <= pair_sum;
        purge_full <= fetched;
    end

    // PURGED ROAD COUNT

    // Counting, adding up and adding to the drop counts take a cycle each.
    logic [2:0] bank_purged [BANKS];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_purged[b] = 3'd0;
            for (int i = 0; i < DEPTH; i++) begin
                bank_purged[b] = bank_purged[b] + {2'b00, live[b][i] && purge_match[b][i]};
            end
        end
    end

    logic        count_valid;
    logic [7:0]  count_event;
    logic [17:0] count_bank_sum;
    logic [2:0]  count_purged [BANKS];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= purge_active;
        end
    end

    always_ff @(posedge clk) begin
        count_event <= purge_event;
        count_bank_sum <= {3'b000, purge_pair_sum[0]}
                        + {3'b000, purge_pair_sum[1]}
                        + {3'b000, purge_pair_sum[2]}
                        + {3'b000, purge_pair_sum[3]}
                        + {2'b00, purge_full};
        count_purged <= bank_purged;
    end

    // END OF EVENT

    logic [3:0] purged_pair [BANKS / 2];
    logic [5:0] purged_total;

    always_comb begin
        for (int k = 0; k < BANKS / 2; k++) begin
            purged_pair[k] = {1'b0, count_purged[2 * k]} + {1'b0, count_purged[2 * k + 1]};
        end
        purged_total = {2'b00, purged_pair[0]}
                     + {2'b00, purged_pair[1]}
                     + {2'b00, purged_pair[2]}
                     + {2'b00, purged_pair[3]};
    end

    logic        sum_valid;
    logic [7:0]  sum_event;
    logic [17:0] sum_bank;
    logic [5:0]  sum_purged;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= count_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_event <= count_event;
        sum_bank <= count_bank_sum;
        sum_purged <= purged_total;
    end

    logic [18:0] total;
    logic [7:0]  eoe_event;
    logic [15:0] eoe_dropped;

    assign total = {1'b0, sum_bank} + {13'd0, sum_purged};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            eoe_valid <= 1'b0;
        end else begin
            eoe_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        eoe_event <= sum_event;
        eoe_dropped <= total[18:16] != 3'd0 ? 16'hFFFF : total[15:0];
    end

    // LANE

    logic        arbiter_valid;
    logic [31:0] arbiter_data;
    logic        transport_valid;
    logic [31:0] transport_data;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            arbiter_valid <= 1'b0;
            transport_valid <= 1'b0;
            road_valid <= 1'b0;
        end else begin
            arbiter_valid <= eoe_valid | (grant != 8'd0);
            transport_valid <= arbiter_valid;
            road_valid <= transport_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (eoe_valid) begin
            arbiter_data <= {2'b10, 6'd0, eoe_event, eoe_dropped};
        end else begin
            arbiter_data <= road_word;
        end
        transport_data <= arbiter_data;
        road_data <= transport_data;
    end

    // EMPTY STATUS

    // A road or report at a bank's pins always comes with that bank's cfg_idle
    // low, so the pins are left out here. Their wires across the die made this
    // term the top's worst path.
    assign merge_empty = empty == 8'hFF
                      && !end_valid
                      && !report_valid
                      && !purge_active
                      && !count_valid
                      && !sum_valid
                      && !eoe_valid
                      && !arbiter_valid
                      && !transport_valid
                      && !road_valid;

endmodule
