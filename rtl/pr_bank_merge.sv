// Bank road merge with its credits and the per-event drop reports.
module pr_bank_merge #(
    parameter int SLOTS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // SLOT QUEUES
    input  logic [SLOTS-1:0]      request,
    input  logic [SLOTS-1:0][2:0] head_tag,
    input  logic [SLOTS-1:0][6:0] head_word,
    input  logic [SLOTS-1:0][2:0] head_pattern,
    output logic [SLOTS-1:0]      take,
    input  logic [SLOTS-1:0][3:0] fired_count,
    input  logic [2:0]            queue_tag,
    input  logic                  queue_close,        // close that has just passed the queues
    input  logic [2:0]            queue_close_tag,

    // ROAD PORTS
    input  logic                  road_credit,
    output logic                  road_valid,
    output logic [2:0]            road_tag,
    output logic [12:0]           road_pattern,

    // DROP PORTS
    output logic                  drop_valid,
    output logic [2:0]            drop_tag,
    output logic [13:0]           drop_count,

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
    logic [2:0] selected_tag;
    logic [6:0] selected_word;
    logic [2:0] selected_pattern;

    always_comb begin
        slot_index       = '0;
        selected_tag     = '0;
        selected_word    = '0;
        selected_pattern = '0;
        for (int k = 0; k < SLOTS; k++) begin
            slot_index       = slot_index | (k[2:0] & {3{take[k]}});
            selected_tag     = selected_tag | (head_tag[k] & {3{take[k]}});
            selected_word    = selected_word | (head_word[k] & {7{take[k]}});
            selected_pattern = selected_pattern | (head_pattern[k] & {3{take[k]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            road_valid <= 1'b0;
        else
            road_valid <= send;
        road_tag     <= selected_tag;
        road_pattern <= {slot_index, selected_word, selected_pattern};
    end

    // FIRED ROADS
    logic [6:0] fired_total;
    logic [2:0] fired_tag;
    logic [6:0] fired_sum;

    always_comb begin
        fired_sum = '0;
        for (int k = 0; k < SLOTS; k++) begin
            fired_sum = fired_sum + {3'b0, fired_count[k]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            fired_total <= '0;
        else
            fired_total <= fired_sum;
        fired_tag <= queue_tag;
    end

    // OUTSTANDING ROADS PER TAG
    // Each tag counts roads fired minus roads sent. Roads dropped at a full
    // queue or discarded at the close are never sent, so once the close has
    // passed and the last fires and sends are in, the count is the drop count.
    // A tag comes back only after three more events have ended behind the
    // close, so the report clears its count before the next user can add to it.
    logic [7:0][13:0] outstanding;
    logic             closing_valid;
    logic [2:0]       closing_tag;
    logic             closed_valid;
    logic [2:0]       closed_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            closing_valid <= 1'b0;
            closed_valid  <= 1'b0;
        end else begin
            closing_valid <= queue_close;
            closed_valid  <= closing_valid;
        end
        closing_tag <= queue_close_tag;
        closed_tag  <= closing_tag;
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            if (!rst_n || (closed_valid && closed_tag == t[2:0]))
                outstanding[t] <= '0;
            else
                outstanding[t] <= outstanding[t]
                                + ((fired_tag == t[2:0]) ? {7'b0, fired_total} : 14'd0)
                                - {13'b0, road_valid & (road_tag == t[2:0])};
        end
    end

    // DROP REPORT
    always_ff @(posedge clk) begin
        if (!rst_n)
            drop_valid <= 1'b0;
        else
            drop_valid <= closed_valid;
        drop_tag   <= closed_tag;
        drop_count <= outstanding[closed_tag];
    end

    assign busy = closing_valid | closed_valid | road_valid | drop_valid;

endmodule
