// Spine midpoint registers that broadcast the hit word to every bank.
module pr_spine_hit (
    input  logic       clk,
    input  logic       reset_n,

    input  logic       filter_valid,
    input  logic [2:0] filter_layer,
    input  logic [7:0] filter_offset,
    input  logic       filter_eoe,
    input  logic [7:0] filter_event,
    input  logic       close_valid,
    input  logic [7:0] close_event,

    output logic       hit_valid,
    output logic [2:0] hit_layer,
    output logic [7:0] hit_offset,
    output logic       hit_eoe,
    output logic [7:0] hit_event,
    output logic       hit_close,
    output logic [7:0] hit_close_event,
    output logic       spine_empty
);

    // BROADCAST WORD

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            hit_valid <= 1'b0;
            hit_eoe <= 1'b0;
            hit_close <= 1'b0;
        end else begin
            hit_valid <= filter_valid;
            hit_eoe <= filter_eoe;
            hit_close <= close_valid;
        end
    end

    always_ff @(posedge clk) begin
        hit_layer <= filter_layer;
        hit_offset <= filter_offset;
        hit_event <= filter_event;
        hit_close_event <= close_event;
    end

    // RECENT ACTIVITY

    // The bank's registered idle output drops one cycle after its input
    // register loads, so a word is still counted for the cycle after it leaves.
    logic word_present;
    logic word_left;

    assign word_present = hit_valid | hit_eoe | hit_close;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_left <= 1'b0;
        end else begin
            word_left <= word_present;
        end
    end

    assign spine_empty = !word_present & !word_left;

endmodule
