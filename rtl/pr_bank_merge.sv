// Bank road merge with its credits and the per-event drop reports.
module pr_bank_merge #(
    parameter int SLOTS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // SLOT QUEUES
    input  logic [SLOTS-1:0]      request,
    input  logic [SLOTS-1:0][7:0] head_event,
    input  logic [SLOTS-1:0][6:0] head_word,
    input  logic [SLOTS-1:0][2:0] head_pattern,
    output logic [SLOTS-1:0]      take,
    input  logic [SLOTS-1:0][3:0] full_count,
    input  logic [SLOTS-1:0][5:0] discard_count,
    input  logic [SLOTS-1:0]      discard_taken,
    input  logic [7:0]            queue_event,
    input  logic                  queue_eoe,          // marker that has just passed the queues
    input  logic                  queue_close,        // close that has just passed the queues
    input  logic [7:0]            queue_close_event,

    // ROAD PORTS
    input  logic                  road_credit,
    output logic                  road_valid,
    output logic [7:0]            road_event,
    output logic [12:0]           road_pattern,

    // REPORT PORTS
    output logic                  end_valid,
    output logic [7:0]            end_event,
    output logic [13:0]           end_count,
    output logic                  drop_valid,
    output logic [7:0]            drop_event,
    output logic [8:0]            drop_count,

    output logic                  busy
);

    // CREDITS
    // A credit sampled at the pin can be spent by the road registered at the
    // next edge, which keeps a one-bank burst at one road per cycle.
    logic       credit_returned;
    logic [2:0] credits;
    logic       send_allowed;
    logic       send;

    assign send_allowed = (credits != 3'd0) | credit_returned;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_returned <= 1'b0;
            credits         <= 3'd4;
        end else begin
            credit_returned <= road_credit;
            credits         <= credits + {2'b0, credit_returned} - {2'b0, send};
        end
    end

    // ROUND ROBIN
    logic [SLOTS-1:0] priority_mask;   // slots after the last one served
    logic [SLOTS-1:0] above;
    logic [SLOTS-1:0] candidates;
    logic [SLOTS-1:0] grant;

    assign above      = request & priority_mask;
    assign candidates = (|above) ? above : request;
    assign grant      = candidates & (~candidates + 1'b1);
    assign take       = send_allowed ? grant : '0;
    assign send       = |take;

    always_ff @(posedge clk) begin
        if (!rst_n)
            priority_mask <= '0;
        else if (send)
            priority_mask <= ~((take << 1) - 1'b1);
    end

    // ROAD OUTPUT
    logic [2:0] slot_index;
    logic [7:0] selected_event;
    logic [6:0] selected_word;
    logic [2:0] selected_pattern;

    always_comb begin
        slot_index       = '0;
        selected_event   = '0;
        selected_word    = '0;
        selected_pattern = '0;
        for (int k = 0; k < SLOTS; k++) begin
            slot_index       = slot_index | (k[2:0] & {3{take[k]}});
            selected_event   = selected_event | (head_event[k] & {8{take[k]}});
            selected_word    = selected_word | (head_word[k] & {7{take[k]}});
            selected_pattern = selected_pattern | (head_pattern[k] & {3{take[k]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            road_valid <= 1'b0;
        else
            road_valid <= send;
        road_event   <= selected_event;
        road_pattern <= {slot_index, selected_word, selected_pattern};
    end

    // END REPORT
    // Roads lost at a full queue are summed per event as its hits pass, and
    // reported with its end-of-event marker.
    logic [6:0]  full_sum;
    logic [13:0] full_dropped;
    logic [14:0] full_total;
    logic [13:0] full_saturated;

    always_comb begin
        full_sum = '0;
        for (int k = 0; k < SLOTS; k++) begin
            full_sum = full_sum + {3'b0, full_count[k]};
        end
    end

    assign full_total     = {1'b0, full_dropped} + {8'b0, full_sum};
    assign full_saturated = full_total[14] ? 14'h3FFF : full_total[13:0];

    always_ff @(posedge clk) begin
        if (!rst_n || queue_eoe)
            full_dropped <= '0;
        else
            full_dropped <= full_saturated;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            end_valid <= 1'b0;
        else
            end_valid <= queue_eoe;
        end_event <= queue_event;
        end_count <= full_saturated;
    end

    // CLOSE REPORT
    // Held two cycles behind the queues, so the end-of-event word keeps its
    // place on the lane.
    logic [8:0] discard_sum;
    logic       closing_valid;
    logic [7:0] closing_event;
    logic [8:0] closing_count;
    logic       closed_valid;
    logic [7:0] closed_event;
    logic [8:0] closed_count;

    always_comb begin
        discard_sum = '0;
        for (int k = 0; k < SLOTS; k++) begin
            discard_sum = discard_sum + {3'b0, discard_count[k]} - {8'b0, discard_taken[k]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            closing_valid <= 1'b0;
            closed_valid  <= 1'b0;
            drop_valid    <= 1'b0;
        end else begin
            closing_valid <= queue_close;
            closed_valid  <= closing_valid;
            drop_valid    <= closed_valid;
        end
        closing_event <= queue_close_event;
        closing_count <= discard_sum;
        closed_event  <= closing_event;
        closed_count  <= closing_count;
        drop_event    <= closed_event;
        drop_count    <= closed_count;
    end

    assign busy = closing_valid | closed_valid | road_valid | drop_valid | end_valid;

endmodule
