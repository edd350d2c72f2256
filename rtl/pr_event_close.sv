// Event numbering, open-event timers and the close field of the broadcast word.
module pr_event_close (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        event_end,          // end-of-event hit in the input stage
    input  logic        marker_end,         // the same hit in the filter stage
    input  logic [15:0] close_delay,

    output logic [7:0]  event_number,
    output logic        close_valid,
    output logic [2:0]  close_tag,
    output logic [7:0]  next_close_event,
    output logic [15:0] forced_closes,
    output logic        open_empty
);

    localparam int OPEN_LIMIT = 4;

    // OPEN EVENT LIST

    // Entry 0 is the oldest open event, which is always next_close_event.
    logic [15:0] deadline [OPEN_LIMIT];
    logic        expired [OPEN_LIMIT];
    logic [2:0]  open_count;

    // CLOSE DECISION

    logic head_expired;
    logic list_full;
    logic close_head;
    logic close_now;
    logic forced;
    logic insert;

    assign head_expired = open_count != 3'd0 && expired[0];
    assign list_full = open_count == 3'(OPEN_LIMIT);
    assign close_head = head_expired | (marker_end & list_full);
    assign forced = marker_end & list_full & !head_expired;

    // With an empty list and a zero delay the ending event closes in its own word.
    assign close_now = marker_end && open_count == 3'd0 && close_delay == 16'd0;
    assign insert = marker_end & !close_now;

    assign close_valid = close_head | close_now;
    assign close_tag = next_close_event[2:0];
    assign open_empty = open_count == 3'd0;

    // TIMERS

    // A delay of 0 or 1 is already due when the entry is made.
    logic [15:0] cycle_count;
    logic [2:0]  insert_position;
    logic [15:0] insert_deadline;
    logic        insert_expired;
    logic        due [OPEN_LIMIT];

    assign insert_position = open_count - {2'b00, close_head};
    assign insert_deadline = cycle_count + close_delay - 16'd1;
    assign insert_expired = close_delay[15:1] == 15'd0;

    always_comb begin
        for (int i = 0; i < OPEN_LIMIT; i++) begin
            due[i] = expired[i] | (cycle_count == deadline[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int i = 0; i < OPEN_LIMIT; i++) begin
                deadline[i] <= 16'd0;
                expired[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < OPEN_LIMIT; i++) begin
                if (insert && insert_position == 3'(i)) begin
                    deadline[i] <= insert_deadline;
                    expired[i] <= insert_expired;
                end else if (close_head && i < OPEN_LIMIT - 1) begin
                    deadline[i] <= deadline[i + 1];
                    expired[i] <= due[i + 1];
                end else begin
                    expired[i] <= due[i];
                end
            end
        end
    end

    // COUNTERS

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            open_count <= 3'd0;
            event_number <= 8'd0;
            next_close_event <= 8'd0;
            forced_closes <= 16'd0;
        end else begin
            open_count <= open_count - {2'b00, close_head} + {2'b00, insert};
            event_number <= event_number + {7'd0, event_end};
            next_close_event <= next_close_event + {7'd0, close_valid};
            if (forced && forced_closes != 16'hFFFF) begin
                forced_closes <= forced_closes + 16'd1;
            end
        end
    end

endmodule
