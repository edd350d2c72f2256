// Pattern bank partition: index lookup, slot bitmaps and road merge.
module pr_bank #(
    parameter int SLOTS = 8   // 6 to 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // HITS
    input  logic        hit_valid,
    input  logic [2:0]  hit_layer,
    input  logic [7:0]  hit_offset,
    input  logic        hit_eoe,
    input  logic [7:0]  hit_event,
    input  logic        hit_close,
    input  logic [7:0]  hit_close_event,

    // ROADS
    output logic        road_valid,
    output logic [7:0]  road_event,
    output logic [12:0] road_pattern,
    input  logic        road_credit,

    // DROP REPORTS
    output logic        end_valid,
    output logic [7:0]  end_event,
    output logic [13:0] end_count,
    output logic        drop_valid,
    output logic [7:0]  drop_event,
    output logic [8:0]  drop_count,

    // CONFIGURATION
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [13:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic        cfg_error,
    output logic [31:0] cfg_rdata,
    output logic        cfg_idle,

    // SCAN
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,    // connected by scan insertion
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // RESET
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // INPUT REGISTER
    logic       input_valid;
    logic [2:0] input_layer;
    logic [7:0] input_offset;
    logic       input_eoe;
    logic [7:0] input_event;
    logic       input_close;
    logic [7:0] input_close_event;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            input_eoe   <= 1'b0;
            input_close <= 1'b0;
        end else begin
            input_valid <= hit_valid;
            input_eoe   <= hit_eoe;
            input_close <= hit_close;
        end
        input_layer       <= hit_layer;
        input_offset      <= hit_offset;
        input_event       <= hit_event;
        input_close_event <= hit_close_event;
    end

    // HIT PIPELINE
    // Valid, end-of-event and close travel in step with the lookup, shared by
    // all slots.
    logic       index_valid;
    logic [2:0] index_layer;
    logic       index_eoe;
    logic [7:0] index_event;
    logic       index_close;
    logic [7:0] index_close_event;

    logic       gather_valid;
    logic [2:0] gather_layer;
    logic       gather_eoe;
    logic [7:0] gather_event;
    logic       gather_close;
    logic [7:0] gather_close_event;

    logic       bitmap_valid;
    logic [2:0] bitmap_layer;
    logic       bitmap_eoe;
    logic [7:0] bitmap_event;
    logic       bitmap_close;
    logic [7:0] bitmap_close_event;

    logic       update_valid;
    logic [2:0] update_layer;
    logic       update_eoe;
    logic [7:0] update_event;
    logic       update_close;
    logic [7:0] update_close_event;

    logic       queue_eoe;
    logic [7:0] queue_event;
    logic       queue_close;
    logic [7:0] queue_close_event;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            index_valid  <= 1'b0;
            index_eoe    <= 1'b0;
            index_close  <= 1'b0;
            gather_valid <= 1'b0;
            gather_eoe   <= 1'b0;
            gather_close <= 1'b0;
            bitmap_valid <= 1'b0;
            bitmap_eoe   <= 1'b0;
            bitmap_close <= 1'b0;
            update_valid <= 1'b0;
            update_eoe   <= 1'b0;
            update_close <= 1'b0;
            queue_eoe    <= 1'b0;
            queue_close  <= 1'b0;
        end else begin
            index_valid  <= input_valid;
            index_eoe    <= input_eoe;
            index_close  <= input_close;
            gather_valid <= index_valid;
            gather_eoe   <= index_eoe;
            gather_close <= index_close;
            bitmap_valid <= gather_valid;
            bitmap_eoe   <= gather_eoe;
            bitmap_close <= gather_close;
            update_valid <= bitmap_valid;
            update_eoe   <= bitmap_eoe;
            update_close <= bitmap_close;
            queue_eoe    <= update_eoe;
            queue_close  <= update_close;
        end
        index_layer        <= input_layer;
        index_event        <= input_event;
        index_close_event  <= input_close_event;
        gather_layer       <= index_layer;
        gather_event       <= index_event;
        gather_close_event <= index_close_event;
        bitmap_layer       <= gather_layer;
        bitmap_event       <= gather_event;
        bitmap_close_event <= gather_close_event;
        update_layer       <= bitmap_layer;
        update_event       <= bitmap_event;
        update_close_event <= bitmap_close_event;
        queue_event        <= update_event;
        queue_close_event  <= update_close_event;
    end

    // CONFIGURATION TARGET
    logic [3:0]             quorum;
    logic [SLOTS-1:0]       parity_error;
    logic                   access;
    logic                   access_write;
    logic [2:0]             access_layer;
    logic [7:0]             access_word;
    logic [1:0]             access_lane;
    logic [31:0]            access_data;
    logic                   commit_refused;
    logic [31:0]            readback_data;

    pr_bank_cfg #(
        .SLOTS (SLOTS)
    ) u_cfg (
        .clk            (clk),
        .rst_n          (reset_n),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_error      (cfg_error),
        .cfg_rdata      (cfg_rdata),
        .quorum         (quorum),
        .parity_error   (parity_error),
        .access         (access),
        .access_write   (access_write),
        .access_layer   (access_layer),
        .access_word    (access_word),
        .access_lane    (access_lane),
        .access_data    (access_data),
        .commit_refused (commit_refused),
        .readback_data  (readback_data)
    );

    // QUORUM IN USE
    // A QUORUM write is taken into use only at an event boundary of the update
    // stage, so that every hit of an event is matched against one quorum.
    logic [3:0] quorum_active;
    logic       update_open;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            update_open   <= 1'b0;
            quorum_active <= 4'd7;
        end else begin
            update_open <= ~update_eoe & (update_valid | update_open);
            if (update_eoe || !(update_valid || update_open))
                quorum_active <= quorum;
        end
    end

    // INDEX
    logic [SLOTS-1:0][15:0] slot_fields;

    pr_bank_index #(
        .SLOTS (SLOTS)
    ) u_index (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .lookup_valid   (input_valid),
        .lookup_layer   (input_layer),
        .lookup_offset  (input_offset),
        .slot_fields    (slot_fields),
        .access         (access),
        .access_write   (access_write),
        .access_layer   (access_layer),
        .access_word    (access_word),
        .access_lane    (access_lane),
        .access_data    (access_data),
        .commit_refused (commit_refused),
        .readback_data  (readback_data)
    );

    // SLOTS
    logic [SLOTS-1:0]      take;
    logic [SLOTS-1:0]      request;
    logic [SLOTS-1:0][7:0] head_event;
    logic [SLOTS-1:0][6:0] head_word;
    logic [SLOTS-1:0][2:0] head_pattern;
    logic [SLOTS-1:0][3:0] full_count;
    logic [SLOTS-1:0][5:0] discard_count;
    logic [SLOTS-1:0]      discard_taken;
    logic [SLOTS-1:0]      slot_busy;

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        pr_bank_slot u_slot (
            .clk                (clk),
            .rst_n              (reset_n),
            .scan_en            (scan_en),
            .quorum             (quorum_active),
            .gather_valid       (gather_valid),
            .gather_field       (slot_fields[k]),
            .bitmap_layer       (bitmap_layer),
            .bitmap_tag         (bitmap_event[2:0]),
            .bitmap_eoe         (bitmap_eoe),
            .update_layer       (update_layer),
            .update_event       (update_event),
            .update_close       (update_close),
            .update_close_event (update_close_event),
            .queue_tag          (queue_event[2:0]),
            .take               (take[k]),
            .request            (request[k]),
            .head_event         (head_event[k]),
            .head_word          (head_word[k]),
            .head_pattern       (head_pattern[k]),
            .full_count         (full_count[k]),
            .discard_count      (discard_count[k]),
            .discard_taken      (discard_taken[k]),
            .parity_error       (parity_error[k]),
            .busy               (slot_busy[k])
        );
    end

    // MERGE
    logic merge_busy;

    pr_bank_merge #(
        .SLOTS (SLOTS)
    ) u_merge (
        .clk               (clk),
        .rst_n             (reset_n),
        .request           (request),
        .head_event        (head_event),
        .head_word         (head_word),
        .head_pattern      (head_pattern),
        .take              (take),
        .full_count        (full_count),
        .discard_count     (discard_count),
        .discard_taken     (discard_taken),
        .queue_event       (queue_event),
        .queue_eoe         (queue_eoe),
        .queue_close       (queue_close),
        .queue_close_event (queue_close_event),
        .road_credit       (road_credit),
        .road_valid        (road_valid),
        .road_event        (road_event),
        .road_pattern      (road_pattern),
        .end_valid         (end_valid),
        .end_event         (end_event),
        .end_count         (end_count),
        .drop_valid        (drop_valid),
        .drop_event        (drop_event),
        .drop_count        (drop_count),
        .busy              (merge_busy)
    );

    // IDLE
    // Registered at the pin, so a word loaded into the input register at
    // edge n clears cfg_idle from edge n+1.
    logic pipeline_busy;

    assign pipeline_busy = input_valid | input_eoe | input_close
                         | index_valid | index_eoe | index_close
                         | gather_valid | gather_eoe | gather_close
                         | bitmap_valid | bitmap_eoe | bitmap_close
                         | update_valid | update_eoe | update_close
                         | queue_eoe | queue_close;

    always_ff @(posedge clk) begin
        if (!reset_n)
            cfg_idle <= 1'b1;
        else
            cfg_idle <= ~pipeline_busy & ~(|slot_busy) & ~merge_busy;
    end

    assign scan_out = '0;

endmodule
